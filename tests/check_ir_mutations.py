#!/usr/bin/env python3
"""IR check on broken layouts"""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_ir.py"
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/conversano/base"
KEY = "ir_func_vdd"
WINDOW_KEY = "ir_window_vdd"


def run_check(arguments, log, key=KEY):
    command = [sys.executable, str(CHECK), *map(str, arguments)]
    with open(log, "w") as stream:
        code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = Path(log).read_text()
    verdicts = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) (\w+):", text, re.M)}
    return code, verdicts, run_check_figure(text, key), text


def run_check_figure(text, key):
    """The item's drop, or the start of its message when it has none"""
    found = re.search(rf"^(?:PASS|FAIL) {key}: (.*)$", text, re.M)
    if not found:
        return "no figure"
    figure = re.match(r"[0-9.]+ mV = [0-9.]+%", found.group(1))
    return figure.group(0) if figure else found.group(1)[:120]


def frames_copy(source, folder, broken, text):
    """The frame runs of a bench folder, linked, with one SAIF replaced by the given text"""
    folder.mkdir(parents=True, exist_ok=True)
    for path in sorted(source.glob("frames_*.*")):
        target = folder / path.name
        target.unlink(missing_ok=True)
        if path.name == broken:
            target.write_text(text)
        else:
            target.symlink_to(path)
    return folder


def cut_ring_sides(text, rail):
    """The layout without the upright sides of the rail's core ring"""
    lines = text.split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(rf"\s*- {rail} \( PIN {rail} \)", line)), None)
    if start is None:
        return None, 0
    end = next(i for i in range(start + 1, len(lines)) if re.match(r"\s*- ", lines[i]))
    upright = re.compile(r"\s*NEW \w+ [1-9]\d* \+ SHAPE RING \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)\s*$")
    kept = []
    removed = 0
    for index, line in enumerate(lines):
        found = upright.match(line) if start < index < end else None
        if found and found.group(1) == found.group(2):
            removed += 1
            continue
        kept.append(line)
    return "\n".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, default=RESULTS, help="layout results folder")
    parser.add_argument("--def", dest="layout", type=Path, help="layout DEF (default RESULTS/6_final.def)")
    parser.add_argument("--chains", type=Path, help="chain order file (default RESULTS/scan_chains.txt)")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="technology, cell, pad and memory LEFs")
    parser.add_argument("--work", type=Path, default=ROOT / "build/ir_mutations", help="folder for the runs")
    parser.add_argument("--power-from", type=Path, help="power files of an earlier IR check to reuse")
    args = parser.parse_args()

    started = time.time()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    layout = args.layout or args.results / "6_final.def"

    def check_of(checked):
        arguments = ["--results", args.results, "--def", checked, "--lef", *args.lef, "--modes", "func",
                     "--rails", "VDD"]
        return arguments + (["--chains", args.chains] if args.chains else [])

    # Check the real layout, whose power files the broken ones reuse
    real = work / "real"
    print(f"check_ir_mutations: functional mode on VDD of {layout}", flush=True)
    arguments = [*check_of(layout), "--work", real] + (["--power-from", args.power_from] if args.power_from else [])
    code, verdicts, figure, text = run_check(arguments, work / "real.log")
    window_figure = run_check_figure(text, WINDOW_KEY)
    print(f"check_ir_mutations: real layout {verdicts.get(KEY)} ({figure}), worst window "
          f"{verdicts.get(WINDOW_KEY)} ({window_figure}), exit {code}", flush=True)
    for key, found in ((KEY, figure), (WINDOW_KEY, window_figure)):
        if verdicts.get(key) not in ("PASS", "FAIL") or not re.match(r"[0-9.]+ mV = [0-9.]+%", found):
            print(text[-3000:])
            print(f"FAIL real layout: no {key} figure")
            return 1
    power = args.power_from or real

    # Judge a layout that already misses against a limit just above its own drop, so that
    # the mutations still have to raise it
    limit = []
    if "FAIL" in (verdicts[KEY], verdicts[WINDOW_KEY]):
        real_percent = max(float(re.search(r"= ([0-9.]+)%", found).group(1)) for found in (figure, window_figure))
        limit = ["--limit", f"{1.2 * real_percent:.3f}"]
        print(f"check_ir_mutations: the real layout misses the limit, so the mutations are judged at "
              f"{1.2 * real_percent:.3f}%", flush=True)

    # Judge the broken layouts and powers at 5% above the real layout's own functional drop.
    # Against the 2% limit alone a layout far under it can lose a pad or its ring sides and
    # still pass, so the check would show nothing of the fault.
    real_func = float(re.search(r"= ([0-9.]+)%", figure).group(1))
    layout_limit = ["--limit", f"{1.05 * real_func:.3f}"]
    print(f"check_ir_mutations: broken layouts and powers are judged at {1.05 * real_func:.3f}%, 5% above the real "
          f"layout's {real_func:.3f}%", flush=True)

    # Pick the supply pad farthest along the pad ring from a strap to the core ring
    gaps = re.search(r"^check_ir: VDD pads reach the core ring .*?strap: (.*)$", text, re.M)
    pads = re.findall(r"(\S+) ([0-9]+) um", gaps.group(1)) if gaps else []
    if not pads:
        print("FAIL mutation one_pad: the real run named no VDD supply pads")
        return 1
    lone_pad = max(pads, key=lambda pad: int(pad[1]))[0]

    # Cut the upright sides of the VDD ring
    cut, removed = cut_ring_sides(Path(layout).read_text(), "VDD")
    if not removed:
        print("FAIL mutation ring_sides: no upright VDD ring side found in the layout")
        return 1
    cut_layout = work / "ring_sides.def"
    cut_layout.write_text(cut)

    # Break one frame run of the real check: cut its SAIF short, or give it the activity
    # of the run one frame shorter, so that its window has none
    frames = (args.power_from or real) / "bench"
    middle = frames / "frames_10.saif"
    if not middle.is_file() or not (frames / "frames_9.saif").is_file():
        print(f"FAIL mutations window_*: no frame runs in {frames}")
        return 1
    whole = middle.read_text()
    cut_frames = frames_copy(frames, work / "window_cut_frames", middle.name, whole[:len(whole) // 2])
    duration = re.search(r"^\(DURATION \d+\)$", whole, re.M).group(0)
    silent = re.sub(r"^\(DURATION \d+\)$", duration, (frames / "frames_9.saif").read_text(), flags=re.M)
    silent_frames = frames_copy(frames, work / "window_silent_frames", middle.name, silent)

    mutations = [
        ("one_pad", f"VDD fed from {lone_pad} alone",
         [*check_of(layout), *layout_limit, "--power-from", power, "--feed", lone_pad], KEY),
        ("ring_sides", f"{removed} upright sides of the VDD ring removed",
         [*check_of(cut_layout), *layout_limit, "--power-from", power], KEY),
        ("tenfold", "ten times the power", [*check_of(layout), *layout_limit, "--power-from", power, "--scale", "12.5"], KEY),
        ("window_cut", "the SAIF of the run over 10 frames cut in half",
         [*check_of(layout), *limit, "--power-from", power, "--windows-from", cut_frames], WINDOW_KEY),
        ("window_silent", "the run over 10 frames with the activity of the run over 9, so window 9 has none",
         [*check_of(layout), *limit, "--power-from", power, "--windows-from", silent_frames], WINDOW_KEY),
    ]
    for name, what, _, _ in mutations:
        print(f"check_ir_mutations: {name}: {what}", flush=True)

    # Two at a time, since each solve takes two threads
    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = {name: pool.submit(run_check, [*mutated, "--work", work / name], work / f"{name}.log", key)
                for name, _, mutated, key in mutations}
    failed = 0
    for name, what, _, key in mutations:
        code, verdicts, figure, text = runs[name].result()
        ok = verdicts.get(key) == "FAIL" and code != 0
        if not ok:
            failed += 1
            print(text[-3000:])
        print(f"{'PASS' if ok else 'FAIL'} mutation {name}: {what}; {key} {verdicts.get(key)} ({figure}), exit {code}",
              flush=True)
    print(f"{len(mutations) - failed} passed, {failed} failed ({time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Memory BIST on the RTL, on a copy of the RTL and on broken copies

The BIST check (scripts/gate_sim.py bist --rtl) runs the chip with a clean BIST and with one
stuck cell in each memory, and judges what reaches the ports: STATUS over SPI and the time to
irq. Each mutant below is a one-line change of the RTL that the check must fail on, for the
reason given; the unchanged copy must pass, so that a failure comes from the mutant and not
from the copy.
"""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/gate_sim.py"
FILE_LIST = ROOT / "rtl/files.f"

# name, file, line as it stands, line as mutated, text that the check's output must hold
MUTANTS = [
    ("unchanged", None, None, None, ["gate_sim: bist PASSED"]),
    # The March elements step down from 0 to 7, 6 and 5: w0, r0 w0, r0 w0, r0. No 1 is ever
    # written, so a cell stuck at 0 passes, and the BIST ends after 3,077 cycles.
    ("element_steps_down", "rtl/mbist.sv",
     "          element <= element + 3'd1;", "          element <= element - 3'd1;",
     ["stuck at 0 failed: STATUS 00000049: bist_fail 0, expected 1",
      "bist failed: bist_busy for 3077 cycles and irq after 3080, expected 5125 and 5128",
      "gate_sim: bist FAILED"]),
    # One more drain cycle: every fault is still found, only the length shows it
    ("drain_one_more", "rtl/mbist.sv",
     "  localparam logic [2:0] DRAIN_CYCLES = 3'd5;", "  localparam logic [2:0] DRAIN_CYCLES = 3'd6;",
     ["bist failed: bist_busy for 5126 cycles and irq after 5129, expected 5125 and 5128",
      "gate_sim: bist FAILED"]),
]


def rtl_entries():
    entries = []
    for line in FILE_LIST.read_text().splitlines():
        entry = line.split("#")[0].split("//")[0].strip()
        if entry:
            entries.append(entry)
    if not entries:
        raise SystemExit(f"bist mutations: no files in {FILE_LIST}")
    return entries


def make_copy(folder, entries, file, old, new):
    """A copy of the RTL with one line changed, and its file list of absolute paths"""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    listed = []
    for entry in entries:
        source = ROOT / entry
        if not source.is_file():
            raise SystemExit(f"bist mutations: no RTL file {source}")
        target = folder / entry
        target.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        if entry == file:
            lines = text.split("\n")
            found = [index for index, line in enumerate(lines) if line == old]
            if len(found) != 1:
                raise SystemExit(f"bist mutations: {file} holds the line to mutate {len(found)} times, not once: {old!r}")
            lines[found[0]] = new
            text = "\n".join(lines)
        target.write_text(text)
        listed.append(str(target.resolve()))
    if file is not None and file not in entries:
        raise SystemExit(f"bist mutations: {file} is not in {FILE_LIST}")
    file_list = folder / "files.f"
    file_list.write_text("\n".join(listed) + "\n")
    return file_list


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--work", default=str(ROOT / "build/bist_mutations"), help="work folder")
    parser.add_argument("--timeout", type=float, default=900.0, help="wall seconds a run of the check")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    entries = rtl_entries()
    outcomes = []
    for name, file, old, new, expected in MUTANTS:
        folder = work / name
        file_list = make_copy(folder / "rtl_copy", entries, file, old, new)
        started = time.time()
        try:
            finished = subprocess.run([sys.executable, str(SCRIPT), "bist", "--rtl", str(file_list),
                                       "--out", str(folder / "out")],
                                      capture_output=True, text=True, timeout=args.timeout)
            output = finished.stdout + finished.stderr
            code = finished.returncode
        except subprocess.TimeoutExpired:
            output, code = "", None
        (folder / "check.log").write_text(output)
        missing = [text for text in expected if text not in output]
        if code is None:
            verdict = f"FAIL: the check ran out of its {args.timeout:.0f} s"
        elif name == "unchanged" and code != 0:
            verdict = f"FAIL: the unchanged copy failed the check (exit {code})"
        elif name != "unchanged" and code == 0:
            verdict = "FAIL: the mutant passed the check"
        elif missing:
            verdict = f"FAIL: the output lacks {missing[0]!r}"
        else:
            verdict = "passed" if name == "unchanged" else "killed"
        outcomes.append(verdict in ("passed", "killed"))
        print(f"bist mutations: {name}: exit {code}, {verdict}, {time.time() - started:.0f} s", flush=True)
        if verdict not in ("passed", "killed"):
            for line in output.splitlines()[-20:]:
                print(f"  | {line}", flush=True)
    print(f"bist mutations: {sum(outcomes)} of {len(outcomes)} as expected", flush=True)
    return 0 if all(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Final layout check on mutated layouts."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent / "scripts"
sys.path.insert(0, str(SCRIPTS))
from check_layout import RESULTS, TM2_GDS_LAYER, Netlist, read_lef, read_netlist  # noqa: E402
import klayout.db as kdb  # noqa: E402

CHECK = SCRIPTS / "check_layout.py"
DELAY_CELL = "sg13g2_dlygate4sd3_1"
PARASITIC_FACTOR = 100


def say(text):
    print(f"check_layout_mutations: {text}", flush=True)


def run_check(args, *options):
    command = [sys.executable, str(CHECK), "--results", args.results, "--lef", *args.lef,
               "--openroad", args.openroad, "--jobs", str(args.jobs), *options]
    run = subprocess.run(command, capture_output=True, text=True)
    items = {name: (verdict, detail) for verdict, name, detail
             in re.findall(r"^(PASS|FAIL) (\w+): (.*)$", run.stdout, re.M)}
    return run.returncode, items, run.stdout


def statement(text, instance):
    """Span of an instance's statement in a netlist, found by its escaped or plain name."""
    for token in (f"\\{instance} ", f" {instance} "):
        start = text.find(token)
        if start >= 0:
            return text.rfind("\n", 0, start) + 1, text.index(";", start) + 1
    raise KeyError(instance)


def connection(text, instance, pin):
    begin, end = statement(text, instance)
    match = re.search(rf"\.{pin}\((.*?)\)", text[begin:end])
    return match.group(1)


def reconnect(text, instance, pin, net):
    begin, end = statement(text, instance)
    changed, count = re.subn(rf"\.{pin}\((.*?)\)", lambda _: f".{pin}({net})", text[begin:end], count=1)
    if count != 1:
        raise KeyError(f"{instance}/{pin}")
    return text[:begin] + changed + text[end:]


def pad_of(text, port):
    match = re.search(rf"^\s*\w+\s+(\S+)\s*\((?:[^;]*?)\.pad\({re.escape(port)}\)", text, re.M)
    return match.group(1).lstrip("\\")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"in": words[7], "out": words[9], "flops": []})
        elif words and words[0] == "flop":
            chains[-1]["flops"].append(words[1])
    return chains


def with_components(text, lines):
    """A DEF with extra component lines, and its count raised to match."""
    head = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = text.index("\nEND COMPONENTS")
    count = int(head.group(1)) + len(lines)
    return (text[:head.start()] + f"COMPONENTS {count} ;" + text[head.end():end] + "\n"
            + "\n".join(lines) + text[end:])


def scale_parasitics(source, target, nets, factor):
    """Copy a SPEF with the capacitors and resistors of the named nets scaled; returns how many
    nets were scaled."""
    chosen = set()
    section = None
    inside = False
    scaled = 0
    with open(source) as lines, open(target, "w") as output:
        for line in lines:
            words = line.split()
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and words and not words[0][1:].isdigit():
                section = None
            elif section == "map" and len(words) == 2:
                if words[1].replace("\\", "") in nets:
                    chosen.add(words[0])
            elif line.startswith("*D_NET "):
                inside = words[1] in chosen
                scaled += inside
                section = "net"
            elif words and words[0] in ("*CAP", "*RES"):
                section = "values"
            elif words and words[0].startswith("*"):
                section = "net"
            elif section == "values" and inside and len(words) in (3, 4):
                line = " ".join(words[:-1] + [f"{float(words[-1]) * factor:g}"]) + "\n"
            output.write(line)
    return scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default=str(RESULTS))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True, help="folder for the mutated files and the timing sessions")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    results = Path(args.results)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    final_def = (results / "6_final.def").read_text()
    netlist_text = (results / "6_final.v").read_text()
    chains = read_chains(results / "scan_chains.txt")
    mutations = []

    # Lower the core of the placed layout by 20 rows, away from the outline frozen with the RTL
    placed = (results / "3_place.def").read_text()
    heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", placed, re.M)})
    dropped = set(heights[-20:])
    lowered = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n",
                     lambda m: "" if int(m.group(1)) in dropped else m.group(0), placed, flags=re.M)
    path = work / "3_place_lowered.def"
    path.write_text(lowered)
    mutations.append(("core 20 rows lower", ["utilization"],
                      ["--only", "utilization", "--placed", str(path)], len(heights) > 20))

    # Cut chain 0 short and hand its tail to chain 1
    first, second = chains[0], chains[1]
    cut = int(0.7 * len(first["flops"]))
    spliced = reconnect(netlist_text, first["flops"][cut], "SCD",
                        connection(netlist_text, pad_of(netlist_text, second["in"]), "p2c"))
    spliced = reconnect(spliced, pad_of(spliced, first["out"]), "c2p",
                        connection(spliced, first["flops"][cut - 1], "Q"))
    spliced = reconnect(spliced, second["flops"][0], "SCD", connection(spliced, first["flops"][-1], "Q"))
    path = work / "6_final_spliced.v"
    path.write_text(spliced)
    mutations.append(("chain 0 cut at 70% and its tail moved to chain 1", ["chain_lengths", "chain_wiring"],
                      ["--only", "chains", "--netlist", str(path)], True))

    # Give chain 0's last flop the name of a synchronizer's first stage
    last = first["flops"][-1]
    begin, end = statement(netlist_text, last)
    renamed = (netlist_text[:begin] + netlist_text[begin:end].replace(
        last, "u_core.u_fifo.u_write_sync.meta[7]$_DFF_PN0_", 1) + netlist_text[end:])
    path = work / "6_final_sync_end.v"
    path.write_text(renamed)
    mutations.append(("chain 0 ending on a synchronizer first stage", ["chain_ends"],
                      ["--only", "chains", "--netlist", str(path)], True))

    # Bypass the first lockup latch, so that the chain passes from one clock mux to the other directly
    lines = (results / "scan_chains.txt").read_text().splitlines()
    lockup = next((index for index, line in enumerate(lines) if line.split()[:1] == ["lockup"]), None)
    if lockup is not None and lockup + 1 < len(lines) and lines[lockup + 1].split()[:1] == ["flop"]:
        latch = lines[lockup].split()[1]
        after = lines[lockup + 1].split()[1]
        bypassed = reconnect(netlist_text, after, "SCD", connection(netlist_text, latch, "D"))
        bypassed = reconnect(bypassed, latch, "D", "mutation_open")
        path = work / "6_final_no_lockup.v"
        path.write_text(bypassed)
        mutations.append((f"lockup latch {latch} bypassed", ["chain_lockups"],
                          ["--only", "chains", "--netlist", str(path)], True))
    else:
        mutations.append(("a lockup latch bypassed", ["chain_lockups"], [], False))

    # Add 20,000 hold buffers, a fifth of the cell count
    extra = [f"    - hold{9000000 + index} {DELAY_CELL} + SOURCE TIMING + PLACED ( 400000 400000 ) N ;"
             for index in range(20000)]
    path = work / "6_final_hold.def"
    path.write_text(with_components(final_def, extra))
    mutations.append(("20,000 more hold buffers", ["hold_buffers"],
                      ["--only", "hold_buffers", "--def", str(path)], True))

    # Run a narrow TopMetal2 line 2 um beside a strap for 100 um
    strap = re.search(r"^(\s*)NEW TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) \4 \)$", final_def, re.M)
    if strap:
        y = int(strap.group(4)) + int(strap.group(2)) // 2 + 2000 + 1500
        x = int(strap.group(3))
        line = f"{strap.group(1)}NEW TopMetal2 3000 + SHAPE STRIPE ( {x} {y} ) ( {x + 100000} {y} )"
        crowded = final_def[:strap.end()] + "\n" + line + final_def[strap.end():]
    else:
        crowded = final_def
    path = work / "6_final_topmetal2.def"
    path.write_text(crowded)
    mutations.append(("a TopMetal2 line 2 um beside a strap", ["topmetal2_spacing"],
                      ["--only", "topmetal2", "--def", str(path)], strap is not None))

    # Draw the same line into a copy of the GDS
    path = work / "6_final_topmetal2.gds"
    if strap:
        layout = kdb.Layout()
        layout.read(str(results / "6_final.gds"))
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", final_def).group(1))
        layer = layout.layer(*TM2_GDS_LAYER)
        layout.top_cell().shapes(layer).insert(kdb.DBox(x / units, (y - 1500) / units, (x + 100000) / units,
                                                        (y + 1500) / units))
        layout.write(str(path))
    mutations.append(("a TopMetal2 line 2 um beside a strap in the GDS", ["topmetal2_spacing"],
                      ["--only", "topmetal2", "--gds", str(path)], strap is not None))

    # Load lane 0's leaf clock nets with a hundred times their wire, leaving out every net on
    # the way to its memories' clock pins, so that the memories alone keep their arrival
    macros = read_lef(args.lef)
    netlist = Netlist(read_netlist(results / "6_final.v"), macros)
    memory_paths = set()
    nets = [net for name, instance in netlist.instances.items()
            if name.startswith("u_core.u_lane[0].") and netlist.master(name).get("class") == "BLOCK"
            for pin, net in instance["pins"].items() if pin.endswith("CLK") and net]
    while nets:
        net = nets.pop()
        if net in memory_paths:
            continue
        memory_paths.add(net)
        for driver, _ in netlist.drivers.get(net, []):
            if netlist.repeater(driver) is not None or netlist.is_gate(driver):
                nets.extend(net for pin, net in netlist.instances[driver]["pins"].items()
                            if net and net not in netlist.output_net(driver))
    leaves = set()
    for name, instance in netlist.instances.items():
        net = instance["pins"].get("CLK")
        if name.startswith("u_core.u_lane[0].") and net is not None and net not in memory_paths:
            leaves.add(net)
    path = work / "6_final_slow_lane0.spef"
    scaled = scale_parasitics(results / "6_final.spef", path, leaves, PARASITIC_FACTOR)
    mutations.append((f"{scaled} leaf clock nets of lane 0 with {PARASITIC_FACTOR} times their wire",
                      ["clock_insertion", "clock_skew", "group_skew", "memory_clock"],
                      ["--only", "clocks", "--spef", str(path), "--work", str(work / "slow_lane0")], scaled > 0))

    # Drop the shift clocks from a copy of the constraints
    constraints = Path(__file__).resolve().parent.parent / "constraints"
    unclocked = work / "constraints_no_shift_clocks"
    shutil.rmtree(unclocked, ignore_errors=True)
    shutil.copytree(constraints, unclocked)
    (unclocked / "shift_clocks.sdc").write_text("# Shift clocks left out\n")
    mutations.append(("no shift clocks in the constraints", ["clock_timing", "stagger_hold"],
                      ["--only", "clocks", "--constraints", str(unclocked), "--work", str(work / "no_shift")],
                      True))

    # Limit the clock-path slew to 1 ps in a copy of the constraints
    limited = work / "constraints_clock_slew"
    shutil.rmtree(limited, ignore_errors=True)
    shutil.copytree(constraints, limited)
    with open(limited / "margins.sdc", "a") as margins:
        margins.write("\n# Clock path slew\nset_max_transition 0.001 -clock_path [all_clocks]\n")
    mutations.append(("a 1 ps clock-path slew limit", ["clock_slew"],
                      ["--only", "clock_slew", "--constraints", str(limited), "--work", str(work / "slew")], True))
    say(f"{len(mutations)} mutations written to {work} in {time.time() - start:.0f} s")

    # Run the check on the real layout, then on each mutation
    say("checking the real layout")
    code, real, output = run_check(args, "--work", str(work / "real"))
    say(f"real layout: exit {code}, " + ", ".join(f"{name} {verdict}" for name, (verdict, _) in real.items()))
    passed = failed = 0
    for title, items, options, made in mutations:
        if not made:
            failed += 1
            print(f"FAIL mutation {title}: could not be made on this layout")
            continue
        say(f"checking with {title}")
        if "--work" not in options:
            options = [*options, "--work", str(work / "other")]
        mutated_code, mutated, mutated_output = run_check(args, *options)
        shown = False
        for item in items:
            verdict, detail = mutated.get(item, ("missing", ""))
            real_verdict, real_detail = real.get(item, ("missing", ""))
            ok = mutated_code != 0 and verdict == "FAIL" and (real_verdict == "PASS" or real_detail != detail)
            passed += ok
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} mutation {item} ({title}): real {real_verdict}, mutated "
                  f"{verdict}, exit {mutated_code}")
            print(f"  real: {real_detail}")
            print(f"  mutated: {detail}", flush=True)
            if not ok and not shown:
                print(mutated_output)
                shown = True
    say(f"done in {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

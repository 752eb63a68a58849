#!/usr/bin/env python3
"""Show the floorplan check failing on two mutations of a placed layout.

Each mutation is written next to the real DEF under --work, and the check must
then exit non-zero with the named item failing, while the same item passes on
the unchanged DEF:

- memory_orientation: the sample ring of lane 0 turned from MX to R0;
- corner_cells: the first placed standard cell moved into the reserved corner.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def run_check(script, results, placed, lefs, config):
    command = [sys.executable, str(script), "--results", str(results), "--def", str(placed),
               "--config", str(config), "--lef", *lefs]
    run = subprocess.run(command, capture_output=True, text=True)
    items = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) (\w+):", run.stdout, re.M)}
    return run.returncode, items, run.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--work", required=True, help="folder for the mutated DEFs")
    args = parser.parse_args()

    script = Path(__file__).resolve().parent.parent / "scripts" / "check_floorplan.py"
    results = Path(args.results)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = (results / "3_place.def").read_text()

    # Lane 0's sample ring turned to R0
    ring = re.compile(r"(- u_core\.u_lane\\\[0\\\]\S*u_ring\S* RM_IHPSG13_1P_512x32\S* \+ \w+ \( -?\d+ -?\d+ \) )FS( ;)")
    turned, count = ring.subn(r"\1N\2", text)
    if count != 1:
        print("FAIL mutation memory_orientation: lane 0 ring not found")
        return 1

    # A standard cell moved into the reserved corner
    rows = [tuple(map(int, m)) for m in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    right = max(x + count * step for x, y, count, step in rows)
    top = max(y for x, y, count, step in rows)
    cell = re.compile(r"(- \S+ sg13g2_(?!IO)\w+ \+ (?:SOURCE \w+ \+ )?PLACED \( )-?\d+ -?\d+( \) \w+ ;)")
    moved, count = cell.subn(rf"\g<1>{right - 100000} {top - 100000}\2", text, count=1)
    if count != 1:
        print("FAIL mutation corner_cells: no placed cell found")
        return 1

    code, items, _ = run_check(script, results, results / "3_place.def", args.lef, args.config)
    failed = 0
    for item, mutated in (("memory_orientation", turned), ("corner_cells", moved)):
        path = work / f"3_place_{item}.def"
        path.write_text(mutated)
        print(f"check_floorplan_mutations: {item} on {path}", flush=True)
        mutated_code, mutated_items, output = run_check(script, results, path, args.lef, args.config)
        ok = items.get(item) == "PASS" and mutated_items.get(item) == "FAIL" and mutated_code != 0
        if not ok:
            failed += 1
            print(output)
        print(f"{'PASS' if ok else 'FAIL'} mutation {item}: real {items.get(item)}, mutated "
              f"{mutated_items.get(item)}, exit {mutated_code}")
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

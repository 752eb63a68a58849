#!/usr/bin/env python3
# Mutation test of the front-end mask comparison

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

PROJECT = Path(__file__).resolve().parent.parent
COMPARE = PROJECT / "scripts/compare_masks.py"


def moved_cell(source, target):
    """One standard cell of the top moved by one placement site."""
    layout = kdb.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_") and "fill" not in instance.cell.name \
                and not instance.is_regular_array():
            name = instance.cell.name
            instance.transform(kdb.Trans(kdb.Vector(int(round(0.48 / layout.dbu)), 0)))
            layout.write(str(target))
            return f"{name} moved by 0.48 um"
    raise RuntimeError("no standard cell at the top of the base GDS")


def metal_only(source, target):
    """A Metal2 rectangle added, which the comparison must not see."""
    layout = kdb.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    box = top.bbox()
    centre = box.center()
    size = int(round(2.0 / layout.dbu))
    top.shapes(layout.layer(10, 0)).insert(kdb.Box(centre.x, centre.y, centre.x + size, centre.y + size))
    layout.write(str(target))
    return "a 2 um Metal2 square added"


def compare(base, eco):
    command = [sys.executable, str(COMPARE), "--base", str(base), "--eco", str(eco)]
    result = subprocess.run(command, capture_output=True, text=True)
    last = (result.stdout.strip().splitlines() or [""])[-1]
    return result.returncode, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="a final GDS to mutate")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    base = Path(args.gds)

    cases = [
        ("moved_cell", moved_cell, False),
        ("metal_only", metal_only, True),
        ("missing_file", None, False),
    ]
    failures = 0
    for name, mutate, should_pass in cases:
        target = work / f"{name}.gds"
        if mutate is None:
            target.unlink(missing_ok=True)
            what = "the changed GDS missing"
        else:
            print(f"mutation {name}: writing {target}", flush=True)
            what = mutate(base, target)
        code, last = compare(base, target)
        passed = code == 0
        good = passed == should_pass
        expected = "pass" if should_pass else "fail"
        print(f"mutation {name} ({what}): comparison {'passed' if passed else 'failed'}, "
              f"expected to {expected}: {'ok' if good else 'WRONG'} ({last})", flush=True)
        failures += not good

    print(f"{len(cases) - failures} of {len(cases)} mutations judged as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

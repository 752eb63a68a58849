#!/usr/bin/env python3
"""Show the floorplan check failing on mutations of a placed layout.

Each mutation is written next to the real DEF under --work, and the check must
then exit non-zero with the named item failing, while the same item passes on
the unchanged DEF:

- memory_orientation: the sample ring of lane 0 turned from MX to R0;
- corner_cells: the first placed standard cell moved into the reserved corner;
- spare_groups: every spare cell and spare net taken out;
- spare_cells: the XOR gate taken out of the first spare group;
- spare_keepout: an inverter of the first spare group moved into the reserved corner;
- spare_ties: two loads of the first group's last low tie moved to its first, which then drives 9;
- spare_flops: the first group's flop clocked from the net of a functional register's clock.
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


def rewrite(text, section, edit):
    """The DEF with each statement of a section passed through edit, which may drop it by returning None"""
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}\n", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    kept = []
    for statement in match.group(1).split(";"):
        if statement.strip():
            changed = edit(statement.strip())
            if changed is not None:
                kept.append(changed)
    body = "".join(f"    {statement} ;\n" for statement in kept)
    return text[:match.start()] + f"{section} {len(kept)} ;\n{body}END {section}\n" + text[match.end():]


def net_name(statement):
    return statement.split()[1]


def drop_pins(statement, instance):
    return re.sub(rf"\( {re.escape(instance)} \S+ \) ?", "", statement)


def spare_mutations(text, right, top):
    """The spare cell mutations by the check item that each must fail"""
    first = re.search(r"^\s*- (spare_\d+_\d+_)flop ", text, re.M)
    if not first:
        raise ValueError("no spare flop in the DEF")
    prefix = first.group(1)
    mutations = {}

    # No spares at all
    base = rewrite(text, "COMPONENTS", lambda s: None if s.split()[1].startswith("spare_") else s)
    mutations["spare_groups"] = rewrite(base, "NETS", lambda s: None if net_name(s).startswith("spare_") else s)

    # A group without its XOR gate
    xor = prefix + "xor2_1"
    missing = rewrite(text, "COMPONENTS", lambda s: None if s.split()[1] == xor else s)
    mutations["spare_cells"] = rewrite(missing, "NETS", lambda s: drop_pins(s, xor))

    # An inverter in the reserved corner
    inverter = re.compile(rf"(- {prefix}inv_1_1 sg13g2_inv_1 (?:\+ SOURCE \w+ )?\+ FIXED \( )-?\d+ -?\d+( \) \w+ ;)")
    moved, count = inverter.subn(rf"\g<1>{right - 100000} {top - 100000}\2", text)
    if count != 1:
        raise ValueError(f"no {prefix}inv_1_1")
    mutations["spare_keepout"] = moved

    # Nine loads on one tie: two loads of the last low tie moved to the first
    nets = {net_name(s): s for s in re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1).split(";")
            if s.strip()}
    lows = sorted(name for name in nets if re.fullmatch(rf"{prefix}tie_\d+", name))
    first_tie, last_tie = lows[0], lows[-1]
    loads = [pin for pin in re.findall(r"\( (\S+ \S+) \)", nets[last_tie]) if not pin.endswith(" L_LO")][:2]
    total = len(re.findall(r"\( \S+ \S+ \)", nets[first_tie])) - 1 + len(loads)
    if total != 9:
        raise ValueError(f"{first_tie} would drive {total} loads, not 9")

    def nine(statement):
        if net_name(statement) == first_tie:
            return statement.replace(" + USE", "".join(f" ( {pin} )" for pin in loads) + " + USE", 1)
        if net_name(statement) == last_tie:
            for pin in loads:
                statement = statement.replace(f"( {pin} )", "", 1)
        return statement
    mutations["spare_ties"] = rewrite(text, "NETS", nine)

    # The spare flop on a functional clock
    clock = next((name for name, s in nets.items() if not name.startswith("spare_")
                  and re.search(r"\( (?!spare_)\S+ CLK \)", s)), None)
    if clock is None:
        raise ValueError("no functional clock net")
    flop_clock = f"( {prefix}flop CLK )"

    def clocked(statement):
        if flop_clock in statement:
            return statement.replace(flop_clock, "", 1)
        if net_name(statement) == clock:
            return statement.replace(" + USE", f" {flop_clock} + USE", 1) if " + USE" in statement \
                else statement + f" {flop_clock}"
        return statement
    mutations["spare_flops"] = rewrite(text, "NETS", clocked)
    return mutations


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

    # A core 20 rows lower than the outline frozen with the RTL
    heights = sorted({y for x, y, count, step in rows})
    dropped = set(heights[-20:])
    row_line = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", re.M)
    lowered = row_line.sub(lambda m: "" if int(m.group(1)) in dropped else m.group(0), text)

    try:
        spares = spare_mutations(text, right, top)
    except ValueError as error:
        print(f"FAIL mutation spares: {error}")
        return 1

    code, items, _ = run_check(script, results, results / "3_place.def", args.lef, args.config)
    failed = 0
    mutations = [("memory_orientation", turned), ("corner_cells", moved), ("utilization", lowered),
                 *spares.items()]
    for item, mutated in mutations:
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
    print(f"{len(mutations) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Floorplan and scan check of the placed layout."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TARGET_UTILIZATION = 52.0
# Cells after scan plus memories of the netlist at the RTL freeze, which sized the core
FROZEN_USED = 2353535.0
CORNER = 250.0
CHAIN_SPREAD = 0.10
CHAINS = 8
GROUPS = 4
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Spare cell groups: one on each square of a grid of about this pitch over the rows, named
# spare_<column>_<row>_<cell>
SPARE_PITCH = 200.0
SPARE = re.compile(r"spare_(\d+)_(\d+)_\w+$")
SPARE_KIT = {"sg13g2_inv_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_and2_1": 1, "sg13g2_or2_1": 1,
             "sg13g2_xor2_1": 1, "sg13g2_xnor2_1": 1, "sg13g2_mux2_1": 1, "sg13g2_a21oi_1": 1,
             "sg13g2_o21ai_1": 1, "sg13g2_buf_4": 1, "sg13g2_dlygate4sd3_1": 1, "sg13g2_antennanp": 1,
             "sg13g2_sdfrbpq_1": 1}
SPARE_FLOP = "sg13g2_sdfrbpq_1"
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
TIE_LOADS = 8
SPARE_ROWS = 2

PORT_SIDES = {
    "west": ["adc_data", "adc_bclk", "adc_frame"],
    "north": ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "rst_n"],
    "east": ["tclk", "test_mode", "scan_en", "scan_in"],
    "south": ["clk", "scan_out"],
}
CORE_SUPPLIES = {"north": (2, 2), "east": (2, 1), "south": (1, 2), "west": (0, 0)}
PADS_PER_SIDE = 15

# DEF orientation to the transform of a unit square's edges
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Check:
    def __init__(self, listed=()):
        self.passed = 0
        self.failed = 0
        self.listed = set(listed)
        self.misses = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            if name in self.listed:
                self.misses += 1
                print(f"  {name} is a listed miss in the pending list", flush=True)

    def status(self):
        return 0 if self.failed == self.misses else 1


def pending_keys(path):
    """Keys of the project's own rows in a pending list: the first word of each line, without a colon"""
    keys = set()
    if path is None or not Path(path).is_file():
        return keys
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Macros by name: class, size, signal pin rectangles, and the direction of each signal pin."""
    macros = {}
    for path in paths:
        macro = pin = None
        use = ""
        direction = ""
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}, "directions": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
                direction = "INPUT"
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1]
            elif words[0] == "RECT" and pin is not None and use == "SIGNAL":
                macro["pins"].setdefault(pin, []).append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                if use == "SIGNAL":
                    macro["directions"][pin] = direction
                pin = None
    return macros


def sections(text):
    """The DEF's sections by keyword, each a list of statements without the ending ';'."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = [part.strip() for part in match.group(2).split(";") if part.strip()]
    return found


def read_def(path, macros):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", []):
        match = re.match(r"- (\S+) (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        name, master = match.groups()
        width, height = macros.get(master, {"size": (0.0, 0.0)})["size"]
        entry = {"master": master, "placed": place is not None, "status": place.group(1) if place else ""}
        if place:
            x, y = int(place.group(2)) / units, int(place.group(3)) / units
            orient = place.group(4)
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            entry.update(x=x, y=y, orient=orient, box=(x, y, x + width, y + height))
        components[plain(name)] = entry

    blockages = []
    for statement in parts.get("BLOCKAGES", []):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                         statement, re.S)
        if match:
            box = tuple(int(v) / units for v in match.groups()[2:])
            blockages.append((match.group(2) or "PLACEMENT", box))

    special = []
    pins_of_net = {}
    net_of_pin = {}
    for statement in parts.get("SPECIALNETS", []) + parts.get("NETS", []):
        match = re.match(r"- (\S+)", statement)
        if not match:
            continue
        net = plain(match.group(1))
        head = statement.split("+")[0]
        members = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        pins_of_net.setdefault(net, []).extend(members)
        for member in members:
            net_of_pin[member] = net

    for statement in parts.get("SPECIALNETS", []):
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)[^()]*((?:\( [^)]* \) ?)+)", statement):
            layer, width = match.group(1), int(match.group(2)) / units
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(3))
            if len(points) < 2:
                continue
            x0, y0 = int(points[0][0]) / units, int(points[0][1]) / units
            x1 = x0 if points[1][0] == "*" else int(points[1][0]) / units
            y1 = y0 if points[1][1] == "*" else int(points[1][1]) / units
            half = width / 2
            special.append((layer, (min(x0, x1) - half, min(y0, y1) - half,
                                    max(x0, x1) + half, max(y0, y1) + half)))

    ports = [plain(statement.split()[1]) for statement in parts.get("PINS", [])
             if statement.startswith("- ") and not re.search(r"USE (POWER|GROUND)", statement)]
    return {"units": units, "die": die, "rows": rows, "components": components, "ports": ports,
            "blockages": blockages, "special": special, "pins_of_net": pins_of_net,
            "net_of_pin": net_of_pin}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b):
    return a[0] <= b[0] + 1e-3 and a[1] <= b[1] + 1e-3 and a[2] >= b[2] - 1e-3 and a[3] >= b[3] - 1e-3


def core_box(layout):
    """Bounds of the rows: the core, whose top row is one row height high."""
    rows = layout["rows"]
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                          sorted(rows, key=lambda r: r[1])[1:])} - {0})
    if not rows or not heights:
        return None, 0.0
    height = heights[0]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height), height


def pin_edge(macro, orient):
    """Edge (bottom, top, left, right) of the placed macro that holds its signal pins."""
    width, height = macro["size"]
    edges = defaultdict(int)
    for rects in macro["pins"].values():
        for x0, y0, x1, y1 in rects:
            distance = {"bottom": y0, "top": height - y1, "left": x0, "right": width - x1}
            edges[min(distance, key=distance.get)] += 1
    if not edges:
        return None
    edge = max(edges, key=edges.get)
    turn = ORIENT.get(orient, orient)
    flip = {"R0": {}, "MX": {"bottom": "top", "top": "bottom"},
            "MY": {"left": "right", "right": "left"},
            "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"}}
    if turn not in flip:
        return f"turned {turn}"
    return flip[turn].get(edge, edge)


def spare_grid(core, keepouts):
    """Squares of the spare grid by (column, row), and those whose centre lies in no keep-out."""
    columns = max(1, round((core[2] - core[0]) / SPARE_PITCH))
    rows = max(1, round((core[3] - core[1]) / SPARE_PITCH))
    step_x = (core[2] - core[0]) / columns
    step_y = (core[3] - core[1]) / rows
    squares = {}
    expected = set()
    for row in range(rows):
        for column in range(columns):
            square = (core[0] + column * step_x, core[1] + row * step_y,
                      core[0] + (column + 1) * step_x, core[1] + (row + 1) * step_y)
            squares[(column, row)] = square
            x, y = (square[0] + square[2]) / 2, (square[1] + square[3]) / 2
            if not any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in keepouts):
                expected.add((column, row))
    return squares, expected, (columns, rows, step_x, step_y)


def check_spares(check, layout, macros, core, row_height, corner, halo_setting, chained):
    """Spare groups on their grid, each a full kit, tied, open and off the chains, clear of the
    corner and of every memory's halo."""
    components = layout["components"]
    try:
        halo = float(halo_setting)
    except (TypeError, ValueError):
        for item in ("spare_groups", "spare_cells", "spare_keepout", "spare_ties", "spare_flops"):
            check.item(item, False, f"no MEMORY_HALO in the flow's config ({halo_setting!r})")
        return
    memories = [entry["box"] for entry in components.values() if entry["placed"]
                and macros.get(entry["master"], {}).get("class") == "BLOCK"]
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in memories]
    squares, expected, (columns, rows, step_x, step_y) = spare_grid(core, keepouts + [corner])

    groups = defaultdict(dict)
    for name, entry in components.items():
        match = SPARE.match(name)
        if match:
            groups[(int(match.group(1)), int(match.group(2)))][name] = entry
    found = set(groups)
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    cells = sum(len(group) for group in groups.values())
    print(f"check_floorplan: {len(found)} spare groups of {cells} cells, {len(memories)} memories "
          f"with a {halo:g} um halo", flush=True)
    check.item("spare_groups", len(memories) > 0 and bool(expected) and not missing and not extra,
               f"{len(found)} groups on {len(expected)} of the {columns} x {rows} squares of "
               f"{step_x:.1f} x {step_y:.1f} um whose centre lies outside the memories' halos and the corner"
               + (f"; missing {', '.join(f'{c}_{r}' for c, r in missing[:6])}" if missing else "")
               + (f"; unexpected {', '.join(f'{c}_{r}' for c, r in extra[:6])}" if extra else "")
               + ("" if memories else "; no memory placed"))
    if not groups:
        for item in ("spare_cells", "spare_keepout", "spare_ties", "spare_flops"):
            check.item(item, False, "no spare group in the layout")
        return

    # Check each group's cell mix, placement and compactness
    faults = []
    areas = set()
    for key, members in sorted(groups.items()):
        label = f"group {key[0]}_{key[1]}"
        kit = defaultdict(int)
        ties = defaultdict(int)
        for name, entry in members.items():
            if entry["master"] in TIE_OUTPUTS:
                ties[entry["master"]] += 1
            else:
                kit[entry["master"]] += 1
        if dict(kit) != SPARE_KIT:
            wrong = sorted(set(kit) | set(SPARE_KIT))
            faults.append(f"{label} has " + ", ".join(f"{kit[m]} {m} (kit {SPARE_KIT.get(m, 0)})" for m in wrong
                                                      if kit[m] != SPARE_KIT.get(m, 0)))
        if not ties["sg13g2_tielo"] or not ties["sg13g2_tiehi"]:
            faults.append(f"{label} lacks a tielo or tiehi cell")
        unplaced = [name for name, entry in members.items() if entry["status"] != "FIXED"]
        if unplaced:
            faults.append(f"{unplaced[0]} is {components[unplaced[0]]['status'] or 'unplaced'}, not FIXED")
            continue
        boxes = [entry["box"] for entry in members.values()]
        bounds = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                  max(b[2] for b in boxes), max(b[3] for b in boxes))
        square = squares.get(key)
        if square is None or not covers(square, bounds):
            faults.append(f"{label} lies outside its grid square")
        if bounds[3] - bounds[1] > SPARE_ROWS * row_height + 1e-3:
            faults.append(f"{label} spans {(bounds[3] - bounds[1]) / row_height:.1f} rows")
        areas.add(round(sum(macros[e["master"]]["size"][0] * macros[e["master"]]["size"][1]
                            for e in members.values() if e["master"] in macros), 2))
    area = sum(macros[e["master"]]["size"][0] * macros[e["master"]]["size"][1]
               for group in groups.values() for e in group.values() if e["master"] in macros)
    check.item("spare_cells", not faults,
               f"{len(groups)} groups of {cells} cells, {area:.0f} um2 (per group "
               f"{', '.join(f'{a:.1f}' for a in sorted(areas))} um2), each the full kit and tie cells, FIXED "
               f"within its square on at most {SPARE_ROWS} rows" if not faults
               else "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))

    # Keep out of the corner, the memories' halos and the pad ring
    intruders = []
    for members in groups.values():
        for name, entry in members.items():
            box = entry.get("box")
            if box is None:
                continue
            if overlaps(box, corner):
                intruders.append(f"{name} in the corner")
            elif any(overlaps(box, keepout) for keepout in keepouts):
                intruders.append(f"{name} in a memory's halo")
            elif not covers(core, box):
                intruders.append(f"{name} outside the rows")
    check.item("spare_keepout", not intruders,
               f"no spare cell in the corner, in a memory's {halo:g} um halo or outside the rows"
               if not intruders else "; ".join(intruders[:4]) + (f" and {len(intruders) - 4} more"
                                                                 if len(intruders) > 4 else ""))

    # Check that every input hangs on a tie cell of its own group and every output is open
    pins_of_net = layout["pins_of_net"]
    net_of_pin = layout["net_of_pin"]
    faults = []
    loads_by_tie = {}
    for key, members in sorted(groups.items()):
        prefix = f"spare_{key[0]}_{key[1]}_"
        for name, entry in sorted(members.items()):
            macro = macros.get(entry["master"])
            if macro is None:
                faults.append(f"{name}: no LEF for {entry['master']}")
                continue
            if entry["master"] in TIE_OUTPUTS:
                output = (name, TIE_OUTPUTS[entry["master"]])
                net = net_of_pin.get(output)
                loads = [member for member in pins_of_net.get(net, []) if member != output]
                loads_by_tie[name] = len(loads)
                strangers = [f"{inst}/{pin}" for inst, pin in loads if not inst.startswith(prefix)]
                if net is None or not loads:
                    faults.append(f"{name} drives nothing")
                elif len(loads) > TIE_LOADS:
                    faults.append(f"{name} drives {len(loads)} loads")
                if strangers:
                    faults.append(f"{name} drives {strangers[0]}, outside its group")
                continue
            for pin, direction in sorted(macro["directions"].items()):
                net = net_of_pin.get((name, pin))
                if direction == "OUTPUT":
                    others = [member for member in pins_of_net.get(net, []) if member != (name, pin)]
                    if others:
                        faults.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
                    continue
                drivers = [inst for inst, _ in pins_of_net.get(net, [])
                           if components.get(inst, {}).get("master") in TIE_OUTPUTS
                           and (inst, TIE_OUTPUTS[components[inst]["master"]]) in pins_of_net.get(net, [])]
                if net is None or len(drivers) != 1 or not drivers[0].startswith(prefix):
                    faults.append(f"{name}/{pin} is on {net or 'no net'}, not on a tie cell of its group")
    worst = max(loads_by_tie.values(), default=0)
    check.item("spare_ties", bool(loads_by_tie) and not faults,
               f"every input of {cells - len(loads_by_tie)} spare cells on one of {len(loads_by_tie)} tie cells of "
               f"its group, at most {worst} loads each (limit {TIE_LOADS}), every output open" if not faults
               else "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))

    # Keep the spare flops off the clocks and the chains
    faults = []
    flops = 0
    for key, members in sorted(groups.items()):
        for name, entry in members.items():
            if entry["master"] != SPARE_FLOP:
                continue
            flops += 1

            def tie_of(pin):
                members_of_net = pins_of_net.get(net_of_pin.get((name, pin)), [])
                return {components[inst]["master"] for inst, tie_pin in members_of_net
                        if components.get(inst, {}).get("master") in TIE_OUTPUTS
                        and tie_pin == TIE_OUTPUTS[components[inst]["master"]]}

            if tie_of("CLK") != {"sg13g2_tielo"}:
                faults.append(f"{name} clock not tied low")
            if tie_of("RESET_B") != {"sg13g2_tiehi"}:
                faults.append(f"{name} reset not tied inactive")
            if len(tie_of("SCE")) != 1 or len(tie_of("SCD")) != 1:
                faults.append(f"{name} scan enable or scan input not tied")
            if name in chained:
                faults.append(f"{name} is on a scan chain")
    check.item("spare_flops", flops == len(groups) and not faults,
               f"{flops} spare flops with the clock tied low, the reset tied high, scan enable and input tied, "
               "on no chain" if not faults else "; ".join(faults[:4]) + (f" and {len(faults) - 4} more"
                                                                        if len(faults) > 4 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="the layout flow's results folder")
    parser.add_argument("--def", dest="placed", help="placed DEF (default: 3_place.def in the results)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and memory LEFs")
    parser.add_argument("--config", required=True, help="the layout flow's config.mk")
    parser.add_argument("--pending", help="pending list whose own rows (keys without a colon) are listed misses")
    args = parser.parse_args()

    check = Check(pending_keys(args.pending))
    results = Path(args.results)
    placed_path = Path(args.placed) if args.placed else results / "3_place.def"
    floorplan_path = results / "2_floorplan.def"
    chains_path = results / "scan_chains.txt"
    for path in [placed_path, floorplan_path, chains_path, Path(args.config), *map(Path, args.lef)]:
        if not path.is_file():
            check.item("inputs", False, f"{path} is missing")
    if check.failed:
        print(f"{check.passed} passed, {check.failed} failed")
        return 1

    print(f"check_floorplan: reading {placed_path}", flush=True)
    macros = read_lef(args.lef)
    placed = read_def(placed_path, macros)
    print(f"check_floorplan: reading {floorplan_path}", flush=True)
    floorplan = read_def(floorplan_path, macros)
    components = placed["components"]

    # Die and core
    die = placed["die"]
    core, row_height = core_box(placed)
    die_square = abs((die[2] - die[0]) - (die[3] - die[1])) < 1e-3
    core_square = core is not None and abs((core[2] - core[0]) - (core[3] - core[1])) <= row_height
    check.item("die_and_core", die_square and core_square,
               f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core "
               + (f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f})"
                  if core else "without rows"))
    if core is None:
        print(f"{check.passed} passed, {check.failed} failed")
        return 1
    corner = (core[2] - CORNER, core[3] - CORNER, core[2], core[3])
    free_core = (core[2] - core[0]) * (core[3] - core[1]) - CORNER * CORNER

    # Utilization of the netlist after scan insertion plus the memories, with the spare cells apart
    def area(layout, kinds, spares=False):
        total = 0.0
        for name, entry in layout["components"].items():
            macro = macros.get(entry["master"])
            if macro and macro["class"] in kinds and bool(SPARE.match(name)) == spares:
                total += macro["size"][0] * macro["size"][1]
        return total

    unknown = sorted({e["master"] for e in components.values() if e["master"] not in macros})
    if unknown:
        check.item("masters", False, f"no LEF for {', '.join(unknown[:5])}")
    cells = area(floorplan, {"CORE"})
    memories = area(floorplan, {"BLOCK"})
    utilization = 100.0 * (cells + memories) / free_core
    frozen = 100.0 * FROZEN_USED / free_core
    check.item("utilization", abs(frozen - TARGET_UTILIZATION) <= 100.0 * row_height * (core[2] - core[0]) / free_core,
               f"the frozen netlist's {FROZEN_USED:.0f} um2 fill {frozen:.2f}% of the core less corner "
               f"({free_core:.0f} um2; target {TARGET_UTILIZATION:.0f}%, within one row); this netlist fills "
               f"{utilization:.2f}% (cells after scan {cells:.0f} um2, memories {memories:.0f} um2)")
    placed_cells = area(placed, {"CORE"})
    spare_area = area(placed, {"CORE"}, spares=True)
    print(f"check_floorplan: placed utilization {100.0 * (placed_cells + memories) / free_core:.2f}% "
          f"(cells {placed_cells:.0f} um2), spare cells {spare_area:.0f} um2 apart "
          f"({100.0 * spare_area / free_core:.2f}% of the core less corner)", flush=True)

    # Everything placed
    unplaced = [name for name, entry in components.items() if not entry["placed"]]
    check.item("placed", not unplaced, f"{len(unplaced)} of {len(components)} instances unplaced"
               + (f", such as {unplaced[0]}" if unplaced else ""))

    # Reserved corner
    inside = [name for name, entry in components.items()
              if entry["placed"] and overlaps(entry["box"], corner)]
    check.item("corner_cells", not inside,
               f"{len(inside)} instances in the corner ({', '.join(f'{v:.2f}' for v in corner)})"
               + (f", such as {inside[0]}" if inside else ""))
    blocked = {layer for layer, box in placed["blockages"] if covers(box, corner)}
    missing = [layer for layer in SIGNAL_LAYERS + ["PLACEMENT"] if layer not in blocked]
    check.item("corner_blockages", not missing,
               "placement and Metal1 to Metal5 blocked" if not missing else f"not blocked: {', '.join(missing)}")
    wires = [layer for layer, box in placed["special"] if layer in SIGNAL_LAYERS and overlaps(box, corner)]
    check.item("corner_wires", not wires, f"{len(wires)} supply shapes on Metal1 to Metal5 in the corner")

    # Pad sides
    def side_of(box):
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                     "south": centre[1] - die[1], "north": die[3] - centre[1]}
        return min(distances, key=distances.get)

    wrong = []
    sides_seen = 0
    for net, members in placed["pins_of_net"].items():
        ports = [pin for inst, pin in members if inst == "PIN"]
        pads = [inst for inst, pin in members
                if inst in components and macros.get(components[inst]["master"], {}).get("class") == "PAD"
                and not components[inst]["master"].startswith("bondpad")]
        if not ports or not pads:
            continue
        port = ports[0]
        expected = [side for side, names in PORT_SIDES.items() if re.sub(r"\[\d+\]$", "", port) in names]
        actual = side_of(components[pads[0]]["box"])
        sides_seen += 1
        if not expected or actual != expected[0]:
            wrong.append(f"{port} on {actual}")
    check.item("pad_sides", sides_seen == len(placed["ports"]) and not wrong,
               f"{sides_seen} pads for {len(placed['ports'])} signal ports, {len(wrong)} on a wrong side"
               + (f": {', '.join(wrong[:4])}" if wrong else ""))
    counts = defaultdict(lambda: defaultdict(int))
    for entry in components.values():
        if entry["master"].startswith("sg13g2_IOPad") and entry["placed"]:
            side = side_of(entry["box"])
            counts[side]["pads"] += 1
            counts[side][entry["master"]] += 1
    bad_sides = []
    for side, (vdd, vss) in CORE_SUPPLIES.items():
        got = counts[side]
        if (got["pads"], got["sg13g2_IOPadVdd"], got["sg13g2_IOPadVss"]) != (PADS_PER_SIDE, vdd, vss):
            bad_sides.append(f"{side} {got['pads']} pads, VDD {got['sg13g2_IOPadVdd']}, VSS {got['sg13g2_IOPadVss']}")
    check.item("pad_ring", not bad_sides,
               "15 pads a side, core supplies north (2, 2), east (2, 1), south (1, 2)" if not bad_sides
               else "; ".join(bad_sides))

    # Memories: tap store R0 over its ring MX, pins facing the channel between them
    lanes = defaultdict(dict)
    store = None
    for name, entry in components.items():
        macro = macros.get(entry["master"])
        if not macro or macro["class"] != "BLOCK" or not entry["placed"]:
            continue
        lane = re.search(r"u_lane\[?(\d+)\]?[./]", name)
        if lane and "u_taps" in name:
            lanes[int(lane.group(1))]["taps"] = (name, entry)
        elif lane and "u_ring" in name:
            lanes[int(lane.group(1))]["ring"] = (name, entry)
        elif "u_store" in name:
            store = (name, entry)
    problems = []
    channels = []
    for lane in range(4):
        if "taps" not in lanes[lane] or "ring" not in lanes[lane]:
            problems.append(f"lane {lane} lacks a memory")
            continue
        taps, ring = lanes[lane]["taps"][1], lanes[lane]["ring"][1]
        if ORIENT[taps["orient"]] != "R0" or ORIENT[ring["orient"]] != "MX":
            problems.append(f"lane {lane} tap store {ORIENT[taps['orient']]}, ring {ORIENT[ring['orient']]}")
        taps_edge = pin_edge(macros[taps["master"]], taps["orient"])
        ring_edge = pin_edge(macros[ring["master"]], ring["orient"])
        channel = taps["box"][1] - ring["box"][3]
        same_column = taps["box"][0] < ring["box"][2] and ring["box"][0] < taps["box"][2]
        if taps_edge != "bottom" or ring_edge != "top" or channel <= 0 or not same_column:
            problems.append(f"lane {lane} pins {taps_edge}/{ring_edge}, channel {channel:.0f} um")
        channels.append(channel)
    check.item("memory_orientation", not [p for p in problems if "tap store" in p or "lacks" in p],
               "tap stores R0, sample rings MX" if not problems else "; ".join(problems))
    check.item("memory_pins", not problems,
               f"pins face lane channels of {', '.join(f'{c:.0f}' for c in channels)} um"
               if not problems else "; ".join(problems))
    if store is None:
        check.item("store_pins", False, "no shared store")
    else:
        entry = store[1]
        edge = pin_edge(macros[entry["master"]], entry["orient"])
        decision = [c["box"] for name, c in components.items() if name.startswith("u_core.u_decision.")
                    and c["placed"]]
        if not decision:
            check.item("store_pins", False, "no placed decision unit registers")
        else:
            centre_y = sorted((b[1] + b[3]) / 2 for b in decision)[len(decision) // 2]
            facing = {"bottom": centre_y < entry["box"][1], "top": centre_y > entry["box"][3]}.get(edge, False)
            check.item("store_pins", facing,
                       f"shared store pins on its {edge} edge, decision unit registers centred at y {centre_y:.0f} um")

    # Scan chains
    chains = []
    for line in chains_path.read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"index": int(words[1]), "group": int(words[3]), "length": int(words[5]),
                           "in": words[7], "out": words[9], "cells": []})
        elif words and chains:
            chains[-1]["cells"].append((words[0], words[1]))
    lengths = [c["length"] for c in chains]
    per_group = defaultdict(int)
    for chain in chains:
        per_group[chain["group"]] += 1
    check.item("chain_count", len(chains) == CHAINS and sorted(per_group.values()) == [2] * GROUPS,
               f"{len(chains)} chains, by group {dict(sorted(per_group.items()))}")
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths else 1.0
    check.item("chain_lengths", bool(lengths) and spread <= CHAIN_SPREAD,
               f"lengths {lengths}, spread {100 * spread:.1f}% (limit {100 * CHAIN_SPREAD:.0f}%)")

    # Each chain is wired as written: scan_in pad, Q to SCD or a lockup latch,
    # scan_out pad, with buffers allowed between them
    broken = []
    net_of_pin = placed["net_of_pin"]

    def source(net):
        for _ in range(100):
            drivers = [inst for inst, pin in placed["pins_of_net"].get(net, [])
                       if pin == "X" and components.get(inst, {}).get("master", "").startswith("sg13g2_buf")]
            if not drivers:
                return net
            net = net_of_pin.get((drivers[0], "A"))
        return net

    for chain in chains:
        members = chain["cells"]
        flops = [name for kind, name in members if kind == "flop"]
        if not flops or len(flops) != chain["length"]:
            broken.append(f"chain {chain['index']} lists {len(flops)} flops")
            continue
        ends = [flops[0], flops[-1]]
        if any(re.search(r"_sync[./]", end) for end in ends):
            broken.append(f"chain {chain['index']} ends on a synchronizer flop")
        in_net = net_of_pin.get(("PIN", chain["in"]))
        in_pad = [i for i, p in placed["pins_of_net"].get(in_net, []) if p == "pad" and i in components
                  and not components[i]["master"].startswith("bondpad")]
        previous = net_of_pin.get((in_pad[0], "p2c")) if in_pad else None
        for kind, name in members:
            if kind == "lockup":
                if source(net_of_pin.get((name, "D"))) != previous:
                    broken.append(f"chain {chain['index']} breaks at lockup {name}")
                    break
                previous = net_of_pin.get((name, "Q"))
                continue
            if previous is None or source(net_of_pin.get((name, "SCD"))) != previous:
                broken.append(f"chain {chain['index']} breaks at {name}")
                break
            previous = net_of_pin.get((name, "Q"))
        else:
            out_net = net_of_pin.get(("PIN", chain["out"]))
            out_pad = [i for i, p in placed["pins_of_net"].get(out_net, []) if p == "pad" and i in components
                       and not components[i]["master"].startswith("bondpad")]
            if not out_pad or source(net_of_pin.get((out_pad[0], "c2p"))) != previous:
                broken.append(f"chain {chain['index']} does not reach {chain['out']}")
    check.item("chain_wiring", bool(chains) and not broken,
               f"{sum(lengths)} flops from scan_in to scan_out" if not broken else "; ".join(broken[:4]))

    # Spare cell groups
    settings = {}
    for line in Path(args.config).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    chained = {name for chain in chains for kind, name in chain["cells"]}
    check_spares(check, placed, macros, core, row_height, corner, settings.get("MEMORY_HALO"), chained)

    # Routing layers for signals
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check.item("routing_layers", low in SIGNAL_LAYERS and high == "Metal5",
               f"signals from {low} to {high} (allowed Metal1 to Metal5)")

    print(f"{check.passed} passed, {check.failed} failed")
    if check.misses:
        print(f"check_floorplan: {check.misses} of the failures are listed misses")
    return check.status()


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Chain order and pad list of the final layout"""

import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

CHAINS = 8
GROUPS = 4
PADS_PER_SIDE = 15
SIDES = ["north", "east", "south", "west"]

# Cells the chains may hold after repair
FLOP_CELL = re.compile(r"^sg13g2_sdf")
LOCKUP_CELL = re.compile(r"^sg13g2_dl")

# What each pad cell carries: a signal direction, or the supply it brings in
PAD_CELLS = {
    "sg13g2_IOPadIn": ("input", None),
    "sg13g2_IOPadOut4mA": ("output", None),
    "sg13g2_IOPadOut16mA": ("output", None),
    "sg13g2_IOPadOut30mA": ("output", None),
    "sg13g2_IOPadVdd": ("power", "VDD"),
    "sg13g2_IOPadVss": ("ground", "VSS"),
    "sg13g2_IOPadIOVdd": ("power", "IOVDD"),
    "sg13g2_IOPadIOVss": ("ground", "IOVSS"),
}
PAD_CELL = re.compile(r"^sg13g2_IOPad")
BOND_CELL = re.compile(r"^bondpad_")
BOND_PREFIX = "IO_BOND_"
PAD_NAME = re.compile(r"^u_(north|east|south|west)_(\d+)_(\w+)$")

# Orientations that turn a cell by a quarter, so that its width lies along y
TURNED = {"W", "E", "FW", "FE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def say(message):
    print(f"layout_tables: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef_sizes(paths):
    """Width and height of every macro, in microns"""
    sizes = {}
    for path in paths:
        macro = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
            elif macro and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: SIZE not understood: {line.strip()}")
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise InputError(f"{path}:{number}: {macro} has its origin off its corner")
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def statements(lines, start_number, section):
    """Statements of one DEF section, each from its '-' to its ';', with the line it starts on"""
    text = []
    first = None
    for number, line in enumerate(lines, start_number):
        stripped = line.strip()
        if not text:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise InputError(f"DEF line {number}: {section} line not understood: {stripped[:80]}")
            first = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield first, " ".join(text)
            text = []
    if text:
        raise InputError(f"DEF line {first}: {section} statement without its end")


COMPONENT = re.compile(r"^- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
PIN = re.compile(r"^- (\S+) \+ NET (\S+)(.*);$")
PORT = re.compile(r"\+ LAYER \S+ (?:\+ \w+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                  r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def port_centre(x0, y0, x1, y1, x, y, orientation):
    """Centre of a pin's rectangle on the die, turned by the pin's orientation"""
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    turned = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
              "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}[orientation]
    return x + turned[0], y + turned[1]


def read_def(path, wanted):
    """Units, die, placed components, pins, and the connections of every net that touches a wanted cell"""
    layout = {"units": None, "die": None, "components": {}, "pins": {}, "connections": {}}
    section = None
    counts = {}
    buffer = []
    start = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise InputError(f"DEF line {number}: UNITS not understood: {stripped}")
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise InputError(f"DEF line {number}: the die is not a rectangle: {stripped}")
                    layout["die"] = numbers
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 3:
                    section = words[0]
                    counts[section] = int(words[1])
                    buffer = []
                    start = number + 1
                continue
            if stripped == f"END {section}":
                if section in ("COMPONENTS", "PINS"):
                    found = take_section(layout, section, buffer, start)
                    if found != counts[section]:
                        raise InputError(f"DEF {section} announces {counts[section]} entries, {found} were read")
                section = None
                continue
            if section in ("COMPONENTS", "PINS"):
                buffer.append(line)
            else:
                take_net_line(layout, section, stripped, number, wanted)
    for key in ("units", "die"):
        if layout[key] is None:
            raise InputError(f"{path} has no {key.upper()} line")
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in counts:
            raise InputError(f"{path} has no {section} section")
        if section.endswith("NETS") and counts[section] != layout.setdefault(f"read {section}", 0):
            raise InputError(f"DEF {section} announces {counts[section]} nets, "
                             f"{layout[f'read {section}']} were read")
    return layout


def take_section(layout, section, lines, start):
    found = 0
    for number, statement in statements(lines, start, section):
        found += 1
        if section == "COMPONENTS":
            match = COMPONENT.match(statement)
            if not match:
                raise InputError(f"DEF line {number}: component not understood: {statement[:80]}")
            name, master, rest = match.groups()
            placed = PLACEMENT.search(rest)
            location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
            if location and location[2] not in ORIENTATIONS:
                raise InputError(f"DEF line {number}: orientation {location[2]} not understood")
            layout["components"][unescape(name)] = (master, location, number)
        else:
            match = PIN.match(statement)
            if not match:
                raise InputError(f"DEF line {number}: pin not understood: {statement[:80]}")
            name, net, rest = match.groups()
            direction = re.search(r"\+ DIRECTION (\w+)", rest)
            use = re.search(r"\+ USE (\w+)", rest)
            ports = [port_centre(*(int(value) for value in port[:6]), port[6]) for port in PORT.findall(rest)]
            layout["pins"][unescape(name)] = {"net": unescape(net),
                                              "direction": direction.group(1) if direction else None,
                                              "use": use.group(1) if use else "SIGNAL", "ports": ports}
    return found


def take_net_line(layout, section, stripped, number, wanted):
    """One line of a net section: keep the connection lists of nets that reach a wanted cell"""
    state = layout.setdefault("net state", {"net": None, "open": False, "listing": False})
    if not state["listing"]:
        if stripped.startswith("- ") and not state["open"]:
            words = stripped.split()
            layout[f"read {section}"] = layout.get(f"read {section}", 0) + 1
            state.update(net=unescape(words[1]), open=True, listing=True)
            words = words[2:]
        elif state["open"] or not stripped:
            words = []
        else:
            raise InputError(f"DEF line {number}: {section} line not understood: {stripped[:80]}")
    else:
        words = stripped.split()
    if state["listing"]:
        index = 0
        while index < len(words):
            word = words[index]
            if word.startswith("+") or word == ";":
                state["listing"] = False
                break
            if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise InputError(f"DEF line {number}: connection not understood: {stripped[:80]}")
            instance = unescape(words[index + 1])
            component = layout["components"].get(instance)
            if component and wanted.match(component[0]):
                layout["connections"][(instance, words[index + 2])] = state["net"]
            index += 4
    if stripped.endswith(";"):
        state["open"] = False
        state["listing"] = False


def read_chains(path):
    chains = []
    header = re.compile(r"^chain (\d+) group (\d+) length (\d+) scan_in (\S+) scan_out (\S+)$")
    entry = re.compile(r"^\s+(flop|lockup) (\S+)$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        found = header.match(line)
        if found:
            chains.append({"chain": int(found.group(1)), "group": int(found.group(2)), "length": int(found.group(3)),
                           "scan_in": found.group(4), "scan_out": found.group(5), "entries": []})
            continue
        found = entry.match(line)
        if found and chains:
            chains[-1]["entries"].append((found.group(1), found.group(2)))
            continue
        raise InputError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    numbers = [chain["chain"] for chain in chains]
    if numbers != list(range(CHAINS)):
        raise InputError(f"{path} lists chains {numbers}, expected 0 to {CHAINS - 1} in order")
    for chain in chains:
        flops = sum(1 for kind, _ in chain["entries"] if kind == "flop")
        if flops != chain["length"]:
            raise InputError(f"chain {chain['chain']} has length {chain['length']} but lists {flops} flops")
        if not chain["entries"] or chain["entries"][0][0] != "flop" or chain["entries"][-1][0] != "flop":
            raise InputError(f"chain {chain['chain']} does not begin and end with a flop")
    return chains


def read_shift_clocks(path):
    """Shift clock of every group, from the clock gate it is defined on"""
    clocks = {}
    pattern = re.compile(r"create_generated_clock -name (\S+) .*g_shift\[(\d+)\]\.u_gate")
    for line in path.read_text().splitlines():
        found = pattern.search(line)
        if found:
            clocks[int(found.group(2))] = found.group(1)
    if sorted(clocks) != list(range(GROUPS)):
        raise InputError(f"{path} defines shift clocks for groups {sorted(clocks)}, expected 0 to {GROUPS - 1}")
    return clocks


class Geometry:
    def __init__(self, layout, sizes):
        self.units = layout["units"]
        self.components = layout["components"]
        self.sizes = sizes

    def um(self, value):
        return value / self.units

    def box(self, name):
        """Cell, origin, orientation and bounding box of a placed instance, in database units"""
        if name not in self.components:
            raise InputError(f"{name} is not in the DEF")
        master, location, line = self.components[name]
        if location is None:
            raise InputError(f"DEF line {line}: {name} has no place")
        if master not in self.sizes:
            raise InputError(f"no LEF gives the size of {master}")
        x, y, orientation = location
        width, height = (round(size * self.units) for size in self.sizes[master])
        if orientation in TURNED:
            width, height = height, width
        return master, x, y, orientation, (x, y, x + width, y + height)

    def row(self, name):
        master, x, y, orientation, (x0, y0, x1, y1) = self.box(name)
        return [master, f"{self.um(x):.3f}", f"{self.um(y):.3f}", orientation,
                f"{self.um((x0 + x1) / 2):.3f}", f"{self.um((y0 + y1) / 2):.3f}"]


def port_pad(layout, port, pads):
    """Pad cell on the net of a chip port"""
    if port not in layout["pins"]:
        raise InputError(f"port {port} is not in the DEF")
    net = layout["pins"][port]["net"]
    found = [instance for (instance, pin), on in layout["connections"].items() if on == net and instance in pads]
    if len(found) != 1:
        raise InputError(f"port {port} reaches {len(found)} pad cells, expected one")
    return found[0]


def chain_rows(chains, clocks, layout, geometry, pads):
    rows = []
    summary = []
    for chain in chains:
        number, group = chain["chain"], chain["group"]
        if group != number // 2:
            raise InputError(f"chain {number} is in group {group}, expected {number // 2}")
        clock = clocks[group]
        scan_in = port_pad(layout, chain["scan_in"], pads)
        scan_out = port_pad(layout, chain["scan_out"], pads)
        lead = [str(number), str(group), clock]
        rows.append(lead + ["scan_in", "", "", scan_in] + geometry.row(scan_in))
        position = 0
        lockups = []
        for kind, name in chain["entries"]:
            cell = geometry.box(name)[0]
            if kind == "flop":
                if not FLOP_CELL.match(cell):
                    raise InputError(f"chain {number} flop {name} is a {cell}, not a scan flop")
                rows.append(lead + ["flop", str(position), str(chain["length"] - 1 - position), name]
                            + geometry.row(name))
                position += 1
            else:
                if not LOCKUP_CELL.match(cell):
                    raise InputError(f"chain {number} lockup {name} is a {cell}, not a latch")
                rows.append(lead + ["lockup", "", "", name] + geometry.row(name))
                lockups.append(f"{name} between positions {position - 1} and {position}")
        rows.append(lead + ["scan_out", "", "", scan_out] + geometry.row(scan_out))
        summary.append(f"# chain {number}: group {group}, shift clock {clock}, scan_in pad {scan_in} "
                       f"({chain['scan_in']}), scan_out pad {scan_out} ({chain['scan_out']}), {chain['length']} flops, "
                       + (f"lockup latch {', '.join(lockups)}" if lockups else "no lockup latch"))
    return rows, summary


def pad_rows(layout, geometry, pads, bonds):
    if len(pads) != 4 * PADS_PER_SIDE or len(bonds) != 4 * PADS_PER_SIDE:
        raise InputError(f"the DEF holds {len(pads)} pad cells and {len(bonds)} bond pads, "
                         f"expected {4 * PADS_PER_SIDE} of each")
    x_die0, y_die0, x_die1, y_die1 = layout["die"]
    bond_boxes = {bond: geometry.box(bond)[4] for bond in bonds}
    nets_of_pins = {}
    for name, pin in layout["pins"].items():
        nets_of_pins.setdefault(pin["net"], []).append(pin)
    rows = []
    by_side = {side: [] for side in SIDES}
    for pad in pads:
        found = PAD_NAME.match(pad)
        if not found:
            raise InputError(f"pad {pad} does not name its side and number")
        side, order = found.group(1), int(found.group(2))
        cell, _, _, _, (x0, y0, x1, y1) = geometry.box(pad)
        if cell not in PAD_CELLS:
            raise InputError(f"pad {pad} is a {cell}, which this script does not know")

        # Hold the side to the geometry: the edge of the die nearest the cell
        distances = {"north": y_die1 - y1, "south": y0 - y_die0, "east": x_die1 - x1, "west": x0 - x_die0}
        if min(distances, key=distances.get) != side:
            raise InputError(f"pad {pad} lies nearest the {min(distances, key=distances.get)} edge")

        # Pair the bond pad by name, and check that it alone lies over the cell's outer end
        bond = BOND_PREFIX + pad
        outside = []
        for other, (b0, c0, b1, c1) in bond_boxes.items():
            centre = ((b0 + b1) / 2, (c0 + c1) / 2)
            if side in ("north", "south"):
                along = x0 <= centre[0] <= x1
                beyond = centre[1] > y1 if side == "north" else centre[1] < y0
            else:
                along = y0 <= centre[1] <= y1
                beyond = centre[0] > x1 if side == "east" else centre[0] < x0
            if along and beyond:
                outside.append(other)
        if outside != [bond]:
            raise InputError(f"pad {pad}: bond pads beyond its outer end are {outside or 'none'}, expected {bond}")
        b0, c0, b1, c1 = bond_boxes[bond]
        centre = ((b0 + b1) / 2, (c0 + c1) / 2)

        # Signal or supply on the bond pad, held to the pad cell and to a port of the chip
        net = layout["connections"].get((bond, "pad"))
        if net is None:
            raise InputError(f"bond pad {bond} is on no net")
        direction, supply = PAD_CELLS[cell]
        pins = nets_of_pins.get(net, [])
        if len(pins) != 1:
            raise InputError(f"net {net} of {bond} has {len(pins)} chip pins, expected one")
        pin = pins[0]
        if supply is None:
            if layout["connections"].get((pad, "pad")) != net:
                raise InputError(f"pad {pad} and its bond pad are not on one net ({net})")
            if (pin["direction"] or "").lower() != direction or pin["use"] != "SIGNAL":
                raise InputError(f"pad {pad} ({cell}) carries {net}, a {pin['direction']} {pin['use']} pin")
        else:
            if net != supply or pin["use"].lower() != direction:
                raise InputError(f"pad {pad} ({cell}) has its bond pad on {net}, a {pin['use']} pin")
        if not any(abs(x - centre[0]) <= 1 and abs(y - centre[1]) <= 1 for x, y in pin["ports"]):
            raise InputError(f"no port of {net} lies at the centre of {bond}")
        by_side[side].append((order, pad, (x0 + x1) / 2, (y0 + y1) / 2))
        rows.append((SIDES.index(side), order, [side, str(order), pad, cell, net, direction, bond,
                                                f"{geometry.um(centre[0]):.3f}", f"{geometry.um(centre[1]):.3f}"]))

    # Hold the numbers to the clockwise order along each side
    for side, entries in by_side.items():
        orders = sorted(order for order, _, _, _ in entries)
        if orders != list(range(1, PADS_PER_SIDE + 1)):
            raise InputError(f"the {side} side holds pads {orders}, expected 1 to {PADS_PER_SIDE}")
        key = {"north": lambda e: e[2], "east": lambda e: -e[3], "south": lambda e: -e[2], "west": lambda e: e[3]}[side]
        placed = [order for order, _, _, _ in sorted(entries, key=key)]
        if placed != orders:
            raise InputError(f"the {side} side's pads are placed clockwise in the order {placed}")
    rows.sort(key=lambda row: (row[0], row[1]))
    return [row for _, _, row in rows]


def write_table(path, preamble, head, rows):
    for row in rows:
        if any("," in field for field in row):
            raise InputError(f"a field of {row} holds a comma")
    partial = path.with_name(path.name + ".partial")
    partial.write_text("\n".join(preamble + [",".join(head)] + [",".join(row) for row in rows]) + "\n")
    partial.replace(path)


def main():
    parser = argparse.ArgumentParser(description="Write the chain order and the pad list of the final layout")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF")
    parser.add_argument("--chains", type=Path, required=True, help="chain order file of the layout flow")
    parser.add_argument("--clocks", type=Path, required=True, help="constraints that define the shift clocks")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every cell in the DEF")
    parser.add_argument("--out", type=Path, required=True, help="folder of scan_chains.csv and pads.csv")
    args = parser.parse_args()
    started = time.time()

    try:
        for path in [args.def_file, args.chains, args.clocks, *map(Path, args.lef)]:
            if not Path(path).is_file():
                raise InputError(f"missing file {path}")
        say(f"reading {args.chains} and {args.clocks}")
        chains = read_chains(args.chains)
        clocks = read_shift_clocks(args.clocks)
        sizes = read_lef_sizes(args.lef)
        say(f"reading {args.def_file}")
        layout = read_def(args.def_file, re.compile(f"{PAD_CELL.pattern}|{BOND_CELL.pattern}"))
        pads = {name for name, (master, _, _) in layout["components"].items() if PAD_CELL.match(master)}
        bonds = {name for name, (master, _, _) in layout["components"].items() if BOND_CELL.match(master)}
        say(f"DEF read in {time.time() - started:.0f} s: {len(layout['components'])} components, "
            f"{len(layout['pins'])} pins, {len(pads)} pad cells, {len(bonds)} bond pads, "
            f"units {layout['units']} per um")
        geometry = Geometry(layout, sizes)
        digest = sha256(args.def_file)

        # Chains from scan_in to scan_out
        rows, summary = chain_rows(chains, clocks, layout, geometry, pads)
        say(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
            f"{sum(1 for row in rows if row[3] == 'lockup')} lockup latches placed")
        preamble = [
            "# Scan chain order of conversano_chip, written by scripts/layout_tables.py",
            f"# from {args.def_file.name} (sha256 {digest}) and the layout flow's {args.chains.name}.",
            "# Each chain runs from its scan_in pad row through its flops and lockup latches to its scan_out pad row.",
            "# position counts the flops from 0 next to scan_in; lockup latches take no position and add no shift.",
            "# unload_shift is length - 1 - position: the value a flop holds appears on scan_out after that many",
            "# further shifts of the group's shift clock (0 for the last flop, which drives scan_out).",
            "# cell is the master in the final layout. x_um and y_um are the placed origin, the lower left corner",
            "# of the cell's box after orientation, and centre_x_um and centre_y_um the centre of that box,",
            "# in um on the die, whose lower left corner is at 0 0.",
            *summary,
        ]
        head = ["chain", "group", "shift_clock", "kind", "position", "unload_shift", "instance", "cell",
                "x_um", "y_um", "orientation", "centre_x_um", "centre_y_um"]
        write_table(args.out / "scan_chains.csv", preamble, head, rows)
        say(f"wrote {args.out / 'scan_chains.csv'}, {len(rows)} rows")

        # Pads clockwise from the west end of the north side
        rows = pad_rows(layout, geometry, pads, bonds)
        x0, y0, x1, y1 = layout["die"]
        preamble = [
            "# Pad list of conversano_chip, written by scripts/layout_tables.py",
            f"# from {args.def_file.name} (sha256 {digest}).",
            f"# Die {geometry.um(x1 - x0):.3f} um by {geometry.um(y1 - y0):.3f} um, "
            f"from {geometry.um(x0):.3f} {geometry.um(y0):.3f} to {geometry.um(x1):.3f} {geometry.um(y1):.3f}.",
            "# order numbers the pads of a side clockwise: north west to east, east north to south,",
            "# south east to west, west south to north. signal is the port or supply net on the bond pad,",
            "# direction is input or output for a signal and power or ground for a supply, and bond_x_um and",
            "# bond_y_um are the centre of the bond pad in um on the die.",
        ]
        head = ["side", "order", "instance", "cell", "signal", "direction", "bond_pad", "bond_x_um", "bond_y_um"]
        write_table(args.out / "pads.csv", preamble, head, rows)
        say(f"wrote {args.out / 'pads.csv'}, {len(rows)} pads")
    except InputError as error:
        for name in ("scan_chains.csv", "pads.csv"):
            (args.out / name).unlink(missing_ok=True)
        say(f"FAIL: {error}")
        return 1
    say(f"done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

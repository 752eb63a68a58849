#!/usr/bin/env python3
"""Checks of the final layout."""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (CHAIN_SPREAD, CHAINS, CORNER, FROZEN_USED, SPARE,  # noqa: E402
                             TARGET_UTILIZATION, Check, pending_keys)

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/ihp-sg13g2/conversano/base"
CLOCK_SCRIPT = PROJECT / "flow/final_clocks.tcl"

MEMORIES = 9
GROUPS = 4
INSERTION_LIMIT = 3.5
SKEW_LIMIT = 0.6
MEMORY_EARLY_LIMIT = 0.2
HOLD_SHARE_LIMIT = 8.0
TM2_SPACE = 5.0
TM2_WIDE = 5.0
TM2_RUN = 50.0
TM2_GDS_LAYER = (134, 0)

ITEMS = ["utilization", "clocks", "chains", "hold_buffers", "topmetal2", "clock_slew"]
MODES = ["func", "capture", "shift"]
SHIFT_CLOCKS = [f"shift_clk{group}" for group in range(GROUPS)]

# Liberty views by corner: cells, memories, pads
LIBERTY = {
    "slow": ["sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
             "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"],
    "fast": ["sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib",
             "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib",
             "sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"],
}

# Cells that repair puts into scan and clock nets
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER_CELLS = re.compile(r"sg13g2_inv")
GATE_CELLS = re.compile(r"sg13g2_s?lgcp")
SYNC_FIRST_STAGE = re.compile(r"sync[^.]*\.meta\b")
HOLD_BUFFER = re.compile(r"hold\d+$")
GROUP_MUX = re.compile(r"u_core\.u_test_ctrl\.g_group\[(\d+)\]\.(?:\S+\.)?u_(clk|sck)_mux\.u_cell$")
SKIPPED_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}


def say(text):
    print(f"check_layout: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Macros by name: class, subclass, size, pin directions and uses, TopMetal2 rectangles."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "subclass": "", "size": (0.0, 0.0), "pins": {}, "topmetal2": []}
                macros[words[1]] = macro
                pin = layer = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
                macro["subclass"] = words[2] if len(words) > 2 else ""
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "OBS":
                pin = "OBS"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == "TopMetal2":
                macro["topmetal2"].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and pin == "OBS":
                pin = None
    return macros


def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == direction]


def read_def(path, special=False):
    """Rows, components and (on request) the special nets' TopMetal2 shapes, read line by line."""
    layout = {"units": None, "die": None, "rows": [], "components": {}, "topmetal2": [], "unparsed": []}
    section = None
    statement = ""
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    layout["die"] = [int(v) for v in re.findall(r"-?\d+", text)[:4]]
                elif text.startswith("ROW "):
                    match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
                    if not match:
                        layout["unparsed"].append(f"{path}:{number}")
                        continue
                    x, y, count, _, step, _ = (int(v) for v in match.groups())
                    layout["rows"].append((x, y, x + count * step))
                elif text.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif special and text.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                continue
            if text.startswith("END " + section):
                section = None
                continue

            # Read a component, one statement up to its ';'
            if section == "COMPONENTS":
                statement += " " + text
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*- (\S+) (\S+)", statement)
                if not match:
                    layout["unparsed"].append(f"{path}:{number}")
                    statement = ""
                    continue
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                source = re.search(r"\+ SOURCE (\w+)", statement)
                layout["components"][plain(match.group(1))] = {
                    "master": match.group(2),
                    "source": source.group(1) if source else "",
                    "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None}
                statement = ""
                continue

            # Take the TopMetal2 wires of the special nets. Vias are left out, since their landings
            # lie inside the straps and no via runs 50 um.
            start = re.match(r"- (\S+)", text)
            if start:
                net = plain(start.group(1))
            if "TopMetal2" not in text:
                continue
            wire = re.search(r"(?:ROUTED|NEW) TopMetal2 (\d+)(?: \+ SHAPE (\w+))?((?: \( [^)]* \))+)\s*(\S*)", text)
            rect = re.search(r"RECT TopMetal2 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if rect:
                x0, y0, x1, y1 = (int(v) for v in rect.groups())
                layout["topmetal2"].append((net, "rect", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif wire:
                width = int(wire.group(1))
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", wire.group(3))
                if len(points) < 2:
                    if wire.group(4) or width == 0:
                        continue
                    layout["unparsed"].append(f"{path}:{number}")
                    continue
                half = width // 2
                x, y = int(points[0][0]), int(points[0][1])
                for px, py in points[1:]:
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    layout["topmetal2"].append((net, wire.group(2) or "wire", (
                        min(x, nx) - half, min(y, ny) - half, max(x, nx) + half, max(y, ny) + half)))
                    x, y = nx, ny
            else:
                layout["unparsed"].append(f"{path}:{number}")
    return layout


def core_box(layout):
    """Bounds of the rows in microns: the core, whose top row is one row height high."""
    rows = sorted(layout["rows"], key=lambda row: row[1])
    heights = sorted({b[1] - a[1] for a, b in zip(rows, rows[1:])} - {0})
    if not rows or not heights:
        return None
    units = layout["units"]
    return (min(r[0] for r in rows) / units, rows[0][1] / units,
            max(r[2] for r in rows) / units, (rows[-1][1] + heights[0]) / units)


def cell_area(layout, macros, kinds, repaired=True, spares=False):
    """Area of the components whose LEF class is one of kinds, fill, decap and taps aside. The spare
    cells count on their own: with spares, only they are counted, else they are left out."""
    total = 0.0
    count = 0
    for name, entry in layout["components"].items():
        macro = macros.get(entry["master"])
        if not repaired and entry["source"] == "TIMING":
            continue
        if bool(SPARE.match(name)) != spares:
            continue
        if macro and macro["class"] in kinds and macro["subclass"] not in SKIPPED_CLASSES:
            total += macro["size"][0] * macro["size"][1]
            count += 1
    return total, count


def read_netlist(path):
    """Instances of the flat netlist: master and nets by pin."""
    text = Path(path).read_text()
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
    body = text[header.end():] if header else ""
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)?\s*\)")
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[plain(name)] = {"master": master,
                                  "pins": {pin: plain(net) for pin, net in connection.findall(pins) if net}}
    return instances


class Netlist:
    """Connections of a flat netlist, with the pin directions of its cells."""

    def __init__(self, instances, macros):
        self.instances = instances
        self.macros = macros
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for name, instance in instances.items():
            macro = macros.get(instance["master"])
            if macro is None:
                continue
            for pin, net in instance["pins"].items():
                direction = macro["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.macros.get(self.instances[name]["master"], {"pins": {}})

    def output_net(self, name):
        outputs = signal_pins(self.master(name), "OUTPUT")
        nets = [self.instances[name]["pins"].get(pin) for pin in outputs]
        return [net for net in nets if net]

    def repeater(self, name):
        """0 for a buffer or delay cell, 1 for an inverter, None for any other cell."""
        master = self.instances[name]["master"]
        if INVERTER_CELLS.match(master):
            return 1
        if BUFFER_CELLS.match(master):
            return 0
        return None

    def is_gate(self, name):
        return bool(GATE_CELLS.match(self.instances.get(name, {}).get("master", "")))

    def fanout(self, net, through_gates=False, gates=None):
        """Load pins reached from net through buffers and inverters, each with its inversion. With
        through_gates, the search also passes clock gates from their clock pin to their output, and
        adds each gate passed to the set gates."""
        reached = []
        nets = [(net, 0)]
        seen = {net}
        while nets:
            current, inverted = nets.pop()
            for name, pin in self.loads.get(current, []):
                kind = self.repeater(name)
                if kind is None and through_gates and pin == "CLK" and self.is_gate(name):
                    kind = 0
                    if gates is not None:
                        gates.add(name)
                if kind is None:
                    reached.append((name, pin, inverted))
                    continue
                for following in self.output_net(name):
                    if following not in seen:
                        seen.add(following)
                        nets.append((following, inverted ^ kind))
        return reached


def run_session(args, session, work, liberty, spef):
    """One timing session in OpenROAD for a mode and corner, writing its table."""
    mode, corner = session
    table = work / f"clocks_{mode}_{corner}.txt"
    log = work / f"clocks_{mode}_{corner}.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "CHECK_LEFS": " ".join(str(Path(lef).resolve()) for lef in args.lef),
        "CHECK_LIBS": " ".join(str(path) for path in liberty[corner]),
        "CHECK_DEF": str(Path(args.final_def).resolve()),
        "CHECK_SDC": str((Path(args.constraints) / f"{mode}.sdc").resolve()),
        "CHECK_TABLE": str(table),
        "CONSTRAINTS_DIR": str(Path(args.constraints).resolve()),
    })
    if spef:
        environment["CHECK_SPEF"] = str(Path(spef).resolve())
    else:
        environment["CHECK_SPEF"] = ""
        environment["CHECK_RC"] = str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                      / "platforms/ihp-sg13g2/setRC.tcl")
    if mode == "shift":
        environment["CHECK_HOLD_CLOCKS"] = " ".join(SHIFT_CLOCKS)
    command = [args.openroad, "-no_init", "-threads", "1", "-exit", str(CLOCK_SCRIPT)]
    start = time.time()
    say(f"timing {mode} at the {corner} corner, log {log}")
    try:
        with open(log, "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                  cwd=work, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        code = "a time-out"
    except OSError as error:
        code = str(error)
    say(f"timing {mode} at the {corner} corner ended in {time.time() - start:.0f} s")
    return session, table, code


# Tag of an arrival: scene, transition at the pin, clock, its edge, and the kind of path
TAG = re.compile(r"^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \((clock \w+|genclk)\)")


def read_table(path):
    """A session's table: clocks, arrivals by pin and clock, port arrivals, slews, hold figures."""
    table = {"clocks": {}, "arrivals": defaultdict(dict), "ports": {}, "slews": {}, "hold": [],
             "unannotated": [], "annotation": None, "problems": []}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        table["problems"].append(f"{path} ends before its last line")
    for number, line in enumerate(lines, 1):
        words = line.split()
        kind = words[0] if words else ""
        try:
            if kind == "clock":
                table["clocks"][words[1]] = {"period": float(words[2]), "rise": float(words[3]),
                                             "fall": float(words[4]), "generated": words[5] == "1",
                                             "sources": [plain(word.strip("{}")) for word in words[6:]]}
            elif kind in ("arrival", "port"):
                tag = TAG.match(" ".join(words[4:]))
                if not tag:
                    raise ValueError("unknown tag")
                clock, edge, kind_of_path = tag.groups()
                if kind_of_path == "genclk":
                    continue
                if kind_of_path != "clock prop":
                    table["problems"].append(f"{words[1]} has an ideal clock {clock}")
                    continue
                if kind == "port":
                    table["ports"][(words[1], clock, edge)] = float(words[3])
                    continue
                entry = table["arrivals"][words[1]].setdefault((clock, edge), {"max": None, "min": None})
                value = float(words[3])
                if words[2] == "max":
                    entry["max"] = value if entry["max"] is None else max(entry["max"], value)
                elif words[2] == "min":
                    entry["min"] = value if entry["min"] is None else min(entry["min"], value)
                else:
                    raise ValueError("unknown limit")
            elif kind == "slew":
                table["slews"][words[1]] = float(words[2])
            elif kind == "hold":
                table["hold"].append((words[1], words[2], None if words[3] == "none" else float(words[3]),
                                      words[4] if len(words) > 4 else ""))
            elif kind == "unannotated":
                table["unannotated"].append(words[1])
            elif kind == "annotation":
                table["annotation"] = words[1]
            elif kind != "end":
                raise ValueError("unknown line")
        except (ValueError, IndexError) as error:
            table["problems"].append(f"{path}:{number} not read ({error}): {line[:80]}")
    return table


def latencies(table):
    """Late and early insertion of every register clock pin, by clock and source edge."""
    result = {}
    for pin, clocks in table["arrivals"].items():
        for (clock, edge), arrival in clocks.items():
            waveform = table["clocks"].get(clock)
            if waveform is None or arrival["max"] is None or arrival["min"] is None:
                continue
            time_of_edge = waveform["rise"] if edge == "^" else waveform["fall"]
            result[(pin, clock, edge)] = (arrival["max"] - time_of_edge, arrival["min"] - time_of_edge)
    return result


def spread(values):
    late = [value[0] for value in values]
    return max(late) - min(late)


def edge_name(edge):
    return "rising" if edge == "^" else "falling"


def check_utilization(check, args, macros, final):
    say(f"reading {args.placed_def}")
    placed = read_def(args.placed_def)
    core = core_box(placed)
    if core is None or placed["units"] is None or placed["unparsed"]:
        check.item("utilization", False, f"{args.placed_def} has no rows or lines not read: "
                   + ", ".join(placed["unparsed"][:3]))
        return
    unknown = sorted({entry["master"] for entry in placed["components"].values()
                      if entry["master"] not in macros})
    free_core = (core[2] - core[0]) * (core[3] - core[1]) - CORNER * CORNER

    # Leave out the cells that the placement's timing repair added, which the DEF marks, and the
    # spare cells
    cells, count = cell_area(placed, macros, {"CORE"}, repaired=False)
    memories, memory_count = cell_area(placed, macros, {"BLOCK"})
    spares, spare_count = cell_area(placed, macros, {"CORE"}, spares=True)
    utilization = 100.0 * (cells + memories) / free_core
    frozen = 100.0 * FROZEN_USED / free_core
    heights = sorted({y for _, y, _ in placed["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / placed["units"]
    row = 100.0 * row_height * (core[2] - core[0]) / free_core
    check.item("utilization", not unknown and memory_count == MEMORIES and count > 0
               and abs(frozen - TARGET_UTILIZATION) <= row,
               f"the frozen netlist's {FROZEN_USED:,.0f} um2 fill {frozen:.2f}% of the core less the corner "
               f"({free_core:,.0f} um2; target {TARGET_UTILIZATION:.0f}%, within one row); this netlist fills "
               f"{utilization:.2f}% after scan insertion ({count} cells of {cells:,.0f} um2, {memory_count} "
               f"memories of {memories:,.0f} um2), {spare_count} spare cells of {spares:,.0f} um2 apart"
               + (f"; no LEF for {', '.join(unknown[:3])}" if unknown else ""))

    # Report the placed and final figures, which repair and the tree raise
    placed_cells, placed_count = cell_area(placed, macros, {"CORE"})
    say(f"placed utilization {100.0 * (placed_cells + memories) / free_core:.2f}% with the "
        f"{placed_count - count} cells of the placement's repair ({placed_cells:,.0f} um2), for information")
    final_cells, final_count = cell_area(final, macros, {"CORE"})
    final_memories, _ = cell_area(final, macros, {"BLOCK"})
    final_spares, final_spare_count = cell_area(final, macros, {"CORE"}, spares=True)
    say(f"final layout utilization {100.0 * (final_cells + final_memories) / free_core:.2f}% "
        f"({final_count} cells of {final_cells:,.0f} um2, with {final_spare_count} spare cells of "
        f"{final_spares:,.0f} um2 apart), for information")


def check_clocks(check, tables, netlist, macros):
    """Insertion, skew by domain and by shift group, memory clock pins, and hold between groups."""
    # Find each group's clock pins below its muxes, through the functional clock gates
    group_of = {}
    muxes = defaultdict(list)
    gates = set()
    for name in netlist.instances:
        match = GROUP_MUX.match(name)
        if match:
            group = int(match.group(1))
            muxes[group].append(match.group(2))
            for net in netlist.output_net(name):
                for load, pin, _ in netlist.fanout(net, through_gates=True, gates=gates):
                    group_of[f"{load}/{pin}"] = group
    say("group clock muxes: " + ", ".join(f"group {g} {'+'.join(sorted(muxes[g]))}" for g in sorted(muxes)))
    gated = sum(1 for name in gates for net in netlist.output_net(name) for _ in netlist.fanout(net))
    say(f"{len(gates)} clock gates below the group muxes clock {gated} pins; insertion and skew count "
        "register and memory clock pins only, so the gates' own clock pins are left out")
    timing_faults = []
    insertion = []
    domain_skews = []
    group_skews = []
    memory_rows = []
    for mode in MODES:
        table = tables.get((mode, "slow"))
        if table is None:
            timing_faults.append(f"{mode}: timing session failed")
            continue
        timing_faults += [f"{mode}: {problem}" for problem in table["problems"]]
        if table["annotation"] == "placement":
            timing_faults.append(f"{mode}: wires estimated from the placement, not extracted")
        timing_faults += [f"{mode}: {driver} unannotated" for driver in table["unannotated"]]
        pins = {key: value for key, value in latencies(table).items()
                if not netlist.is_gate(key[0].rsplit("/", 1)[0])}
        if not pins:
            timing_faults.append(f"{mode}: no register clock pin has a clock")
            continue

        # Sort the register and memory clock pins by domain and by group
        by_domain = defaultdict(list)
        by_group = defaultdict(list)
        for (pin, clock, edge), value in pins.items():
            by_domain[(clock, edge)].append((value[0], value[1], pin))
            if pin in group_of:
                by_group[(group_of[pin], clock, edge)].append((value[0], value[1], pin))
        worst = max(pins.items(), key=lambda item: item[1][0])
        insertion.append((worst[1][0], mode, worst[0][1], worst[0][0]))
        for (clock, edge), values in sorted(by_domain.items()):
            late = [value[0] for value in values]
            early = [value[1] for value in values]
            say(f"{mode} {clock} {edge_name(edge)} edge: {len(values)} pins, insertion "
                f"{min(late):.3f} to {max(late):.3f} ns, skew {spread(values):.3f} ns "
                f"({max(late) - min(early):.3f} ns to the earliest early arrival)")
            if len(values) > 1:
                domain_skews.append((spread(values), mode, clock, edge, len(values)))

        # Report forwarded clocks, which reach a port and no register
        for clock, waveform in table["clocks"].items():
            if waveform["generated"] and not any(key[0] == clock for key in by_domain):
                arrivals = [value - waveform["rise"] for (port, name, edge), value in table["ports"].items()
                            if name == clock and edge == "^"]
                if arrivals:
                    say(f"{mode} {clock} is forwarded on its port only: it leaves {max(arrivals):.3f} ns "
                        "after the clock's edge at its source port, and clocks no register")
                else:
                    timing_faults.append(f"{mode}: {clock} reaches neither a register nor its port")

        # Measure the skew below each group's muxes
        seen_groups = set()
        for (group, clock, edge), values in sorted(by_group.items()):
            seen_groups.add(group)
            say(f"{mode} group {group} {clock} {edge_name(edge)} edge: {len(values)} pins, skew "
                f"{spread(values):.3f} ns")
            if len(values) > 1:
                group_skews.append((spread(values), mode, group, clock, edge, len(values)))
        for group in range(GROUPS):
            if group not in seen_groups:
                group_skews.append((float("inf"), mode, group, "no clock", "^", 0))

        # Compare each memory clock pin with the mean of its unit's registers
        for (pin, clock, edge), value in sorted(pins.items()):
            instance = pin.rsplit("/", 1)[0]
            if instance not in netlist.instances or netlist.master(instance).get("class") != "BLOCK":
                continue
            lane = re.match(r"(u_core\.u_lane\[\d+\]\.)", instance)
            unit = lane.group(1) if lane else instance.rsplit(".", 2)[0] + "."
            peers = [other[0] for (other_pin, other_clock, other_edge), other in pins.items()
                     if other_pin.startswith(unit) and other_clock == clock and other_edge == edge
                     and other_pin.rsplit("/", 1)[0] != instance
                     and netlist.master(other_pin.rsplit("/", 1)[0]).get("class") != "BLOCK"]
            if not peers:
                memory_rows.append((float("inf"), mode, instance, unit, 0))
                continue
            early = sum(peers) / len(peers) - value[0]
            memory_rows.append((early, mode, instance, unit, len(peers)))

    # Judge the figures
    check.item("clock_timing", not timing_faults,
               "every mode timed, with extracted parasitics on every clock tree net" if not timing_faults
               else "; ".join(timing_faults[:4]) + (f" and {len(timing_faults) - 4} more"
                                                        if len(timing_faults) > 4 else ""))
    measured = [mode for mode in MODES if tables.get((mode, "slow"))]
    if insertion:
        top = max(insertion)
        check.item("clock_insertion", top[0] <= INSERTION_LIMIT and len(insertion) == len(MODES),
                   f"at most {top[0]:.3f} ns ({top[1]} {top[2]} at {top[3]}; limit {INSERTION_LIMIT} ns; "
                   + ", ".join(f"{mode} {value:.3f}" for value, mode, _, _ in insertion) + ")")
    else:
        check.item("clock_insertion", False, f"no arrival measured (modes timed: {measured})")
    if domain_skews:
        worst = sorted(domain_skews, reverse=True)
        check.item("clock_skew", worst[0][0] <= SKEW_LIMIT and len(insertion) == len(MODES),
                   f"worst {worst[0][0]:.3f} ns ({worst[0][1]} {worst[0][2]} {edge_name(worst[0][3])} edge, "
                   f"{worst[0][4]} pins; limit {SKEW_LIMIT} ns; late arrivals at the slow corner); over the limit: "
                   + (", ".join(f"{m} {c} {s:.3f}" for s, m, c, _, _ in worst if s > SKEW_LIMIT) or "none"))
    else:
        check.item("clock_skew", False, "no clock with two or more register pins measured")
    if sorted(muxes) != list(range(GROUPS)):
        check.item("group_skew", False, f"clock muxes found for groups {sorted(muxes)}, not 0 to {GROUPS - 1}")
    elif group_skews:
        worst = sorted(group_skews, reverse=True)
        check.item("group_skew", worst[0][0] <= SKEW_LIMIT and len(insertion) == len(MODES),
                   f"worst {worst[0][0]:.3f} ns ({worst[0][1]} group {worst[0][2]} {worst[0][3]}, "
                   f"{worst[0][5]} pins; limit {SKEW_LIMIT} ns); over the limit: "
                   + (", ".join(f"{m} group {g} {c} {s:.3f}" for s, m, g, c, _, _ in worst if s > SKEW_LIMIT)
                      or "none"))
    else:
        check.item("group_skew", False, "no pin below a group clock mux measured")
    memories = {row[2] for row in memory_rows}
    if memory_rows:
        worst = max(memory_rows)
        check.item("memory_clock", worst[0] <= MEMORY_EARLY_LIMIT and len(memories) == MEMORIES,
                   f"{len(memories)} memories, at most {worst[0]:.3f} ns before the mean of their unit's "
                   f"registers ({worst[1]} {worst[2]} against {worst[4]} registers of {worst[3]}*; "
                   f"limit {MEMORY_EARLY_LIMIT} ns)")
    else:
        check.item("memory_clock", False, "no memory clock pin measured")

    # Report hold where the shift groups meet, at the fast corner
    table = tables.get(("shift", "fast"))
    figures = [row for row in (table["hold"] if table else []) if row[2] is not None]
    if table and not table["problems"] and figures:
        pairs = defaultdict(list)
        for launch, capture, slack, end in figures:
            pairs[(launch, capture)].append((slack, end))
        for (launch, capture), values in sorted(pairs.items()):
            slack, end = min(values)
            say(f"shift hold at the fast corner from {launch} to {capture}: {slack:+.3f} ns at {end}")
        slack, launch, capture, end = min((s, a, b, e) for a, b, s, e in figures)
        check.item("stagger_hold", True,
                   f"worst hold slack between shift groups at the fast corner {slack:+.3f} ns ({launch} to "
                   f"{capture} at {end}), {len(pairs)} group pairs; measured here, judged by sign-off's hold check")
    else:
        check.item("stagger_hold", False, "hold between shift groups not measured"
                   + (": " + "; ".join(table["problems"][:2]) if table and table["problems"] else ""))


def trace_chains(netlist, ports):
    """Each chain from its scan_in pad through SCD pins and lockup latches to a scan_out pad."""
    pad_of = {}
    for name, instance in netlist.instances.items():
        net = instance["pins"].get("pad")
        if net in ports:
            pad_of[net] = name

    def scan_sinks(net):
        sinks = []
        for name, pin, inverted in netlist.fanout(net):
            pins = netlist.master(name)["pins"]
            if pin == "SCD" and "SCE" in pins:
                sinks.append(("flop", name, inverted))
            elif pin == "D" and ("GATE" in pins or "GATE_N" in pins):
                sinks.append(("lockup", name, inverted))
            elif pin == "c2p" and netlist.instances[name]["pins"].get("pad", "").startswith("scan_out"):
                sinks.append(("pad", name, inverted))
        return sinks

    chains = {}
    for port in sorted(ports):
        if not port.startswith("scan_in"):
            continue
        members = []
        end = None
        fault = None
        pad = pad_of.get(port)
        net = netlist.instances[pad]["pins"].get("p2c") if pad else None
        seen = set()
        while net is not None and fault is None:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                fault = (f"{'no scan input' if not sinks else f'{len(sinks)} scan inputs'} after "
                         f"{members[-1][1] if members else port}")
                break
            kind, name, inverted = sinks[0]
            if inverted:
                fault = f"an odd number of inverters before {name}"
                break
            if kind == "pad":
                end = netlist.instances[name]["pins"]["pad"]
                break
            if name in seen:
                fault = f"a loop at {name}"
                break
            seen.add(name)
            members.append((kind, name))
            outputs = netlist.output_net(name)
            net = outputs[0] if outputs else None
        if pad is None:
            fault = f"no pad on {port}"
        chains[port] = {"members": members, "out": end, "fault": fault}
    return chains


def check_chains(check, args, netlist):
    say(f"reading {args.chains}")
    listed = []
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            listed.append({"index": int(words[1]), "group": int(words[3]), "length": int(words[5]),
                           "in": words[7], "out": words[9], "members": []})
        elif words and listed:
            listed[-1]["members"].append((words[0], words[1]))
    ports = {net for instance in netlist.instances.values() for pin, net in instance["pins"].items()
             if pin == "pad" and re.match(r"scan_(in|out)\[\d+\]$", net)}
    traced = trace_chains(netlist, ports)

    # Compare the wiring with the written order
    faults = []
    lengths = {}
    for chain in listed:
        found = traced.get(chain["in"])
        if found is None:
            faults.append(f"chain {chain['index']}: {chain['in']} not in the netlist")
            continue
        flops = [name for kind, name in found["members"] if kind == "flop"]
        if found["fault"]:
            faults.append(f"chain {chain['index']}: {found['fault']}")
            continue
        lengths[chain["index"]] = len(flops)
        if found["out"] != chain["out"]:
            faults.append(f"chain {chain['index']} ends on {found['out']}, not {chain['out']}")
        elif found["members"] != chain["members"]:
            position = next((i for i, (a, b) in enumerate(zip(found["members"], chain["members"])) if a != b),
                            min(len(found["members"]), len(chain["members"])))
            faults.append(f"chain {chain['index']} differs from the written order at position {position}")
        elif len(flops) != chain["length"]:
            faults.append(f"chain {chain['index']} has {len(flops)} flops, written {chain['length']}")
    if len(traced) != CHAINS or len(listed) != CHAINS:
        faults.append(f"{len(traced)} scan_in pads traced and {len(listed)} chains written, {CHAINS} expected")
    check.item("chain_wiring", not faults,
               f"{CHAINS} chains traced from scan_in to scan_out through SCD pins as written in {args.chains}"
               if not faults else "; ".join(faults[:4]))

    # Check the lengths
    values = [lengths[index] for index in sorted(lengths)]
    spread_share = (max(values) - min(values)) / max(values) if values else 1.0
    check.item("chain_lengths", len(values) == CHAINS and spread_share <= CHAIN_SPREAD,
               f"lengths {values} flops traced in the final netlist, spread {100 * spread_share:.1f}% "
               f"(limit {100 * CHAIN_SPREAD:.0f}%)")

    # Lockup latches stand only where a chain passes between a group's main and SPI clock muxes
    root_of = {}
    for name in netlist.instances:
        match = GROUP_MUX.match(name)
        if match:
            for net in netlist.output_net(name):
                for load, pin, _ in netlist.fanout(net, through_gates=True):
                    if pin == "CLK":
                        root_of[load] = (int(match.group(1)), match.group(2))
    misplaced = []
    latches = 0
    for port, found in sorted(traced.items()):
        if found["fault"]:
            misplaced.append(f"{port}: chain not traced")
            continue
        previous = None
        latch = None
        for kind, name in found["members"]:
            if kind == "lockup":
                latches += 1
                latch = name
                continue
            root = root_of.get(name)
            if root is None:
                misplaced.append(f"{name} has no group clock mux")
            elif previous is not None:
                changed = root != previous[1]
                if changed and latch is None:
                    misplaced.append(f"{port}: no lockup latch from {previous[0]} ({previous[1][1]} mux of "
                                     f"group {previous[1][0]}) to {name} ({root[1]} mux of group {root[0]})")
                elif not changed and latch is not None:
                    misplaced.append(f"{port}: lockup latch {latch} between two flops of the {root[1]} mux of "
                                     f"group {root[0]}")
                elif changed and root[0] != previous[1][0]:
                    misplaced.append(f"{port}: passes from group {previous[1][0]} to group {root[0]} at {name}")
            previous = (name, root)
            latch = None
    check.item("chain_lockups", bool(traced) and not misplaced,
               f"{latches} lockup latches, each between the main and SPI clock muxes of one group, and none "
               "where a chain passes between gated and free registers" if not misplaced
               else "; ".join(misplaced[:4]) + (f" and {len(misplaced) - 4} more" if len(misplaced) > 4 else ""))

    # Keep the ends off synchronizer first stages
    ends = []
    for port, found in sorted(traced.items()):
        flops = [name for kind, name in found["members"] if kind == "flop"]
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            ends.append(f"{port} chain ends on {flops[-1]}")
    first_stages = sum(1 for name in netlist.instances
                       if SYNC_FIRST_STAGE.search(name) and "CLK" in netlist.master(name)["pins"])
    check.item("chain_ends", bool(traced) and first_stages > 0 and not ends,
               f"no chain ends on one of the {first_stages} synchronizer first stages" if not ends
               else "; ".join(ends))


def check_hold_buffers(check, args, macros, final):
    total, count = cell_area(final, macros, {"CORE"})
    hold = {}
    for name, entry in final["components"].items():
        if HOLD_BUFFER.match(name) and not SPARE.match(name):
            hold[name] = entry
    masters = defaultdict(int)
    hold_area = 0.0
    untimed = 0
    for entry in hold.values():
        masters[entry["master"]] += 1
        width, height = macros.get(entry["master"], {"size": (0.0, 0.0)})["size"]
        hold_area += width * height
        if entry["source"] != "TIMING":
            untimed += 1
    share = 100.0 * hold_area / total if total else 100.0
    say("hold buffers by cell: " + ", ".join(f"{master} {n}" for master, n in sorted(masters.items())))
    check.item("hold_buffers", bool(hold) and total > 0 and share < HOLD_SHARE_LIMIT,
               f"{len(hold)} hold buffers of {hold_area:,.0f} um2, {share:.2f}% of {count} cells of "
               f"{total:,.0f} um2 without the spare cells (limit {HOLD_SHARE_LIMIT:.0f}%)"
               + (f"; {untimed} of them not marked as added by timing repair" if untimed else "")
               + ("" if hold else "; no instance named as the repair names its hold buffers"))


def transformed(rect, place, size, units):
    """A LEF rectangle of a placed cell in DEF units."""
    x, y, orient = place
    width, height = size
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (width - a, height - b),
            "FN": lambda a, b: (width - a, b), "FS": lambda a, b: (a, height - b),
            "W": lambda a, b: (height - b, a), "E": lambda a, b: (b, width - a),
            "FW": lambda a, b: (b, a), "FE": lambda a, b: (height - b, width - a)}[orient]
    points = [turn(a, b) for a, b in corners]
    return (x + round(min(p[0] for p in points) * units), y + round(min(p[1] for p in points) * units),
            x + round(max(p[0] for p in points) * units), y + round(max(p[1] for p in points) * units))


def topmetal2_in_gds(path):
    """TopMetal2 drawing in a GDS: pairs closer than the rule where one part is wide over the run."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    index = layout.find_layer(*TM2_GDS_LAYER)
    if index is None or len(layout.top_cells()) != 1:
        return None
    shapes = kdb.Region(layout.top_cell().begin_shapes_rec(index)).merged()
    half = round(TM2_WIDE / 2 / layout.dbu)
    run = round(TM2_RUN / layout.dbu) + 1

    # Find the wide parts by an opening at half the width. The check runs unshielded, since a
    # shielded one passed two wide lines 4 um apart: each line's own edge shields the other.
    wide = shapes.sized(-half).sized(half)
    pairs = shapes.separation_check(wide, round(TM2_SPACE / layout.dbu), False, kdb.Metrics.Projection,
                                    None, run, None, False)
    near = shapes.separation_check(wide, round(4 * TM2_SPACE / layout.dbu), False, kdb.Metrics.Projection,
                                   None, run, None, False)
    closest = min((pair.distance() for pair in near.each()), default=None)
    return {"polygons": shapes.count(), "wide": wide.count(),
            "pairs": [(pair.distance() * layout.dbu, pair.bbox().to_dtype(layout.dbu)) for pair in pairs.each()],
            "closest": None if closest is None else closest * layout.dbu}


def check_topmetal2(check, args, macros, final):
    units = final["units"]
    shapes = [(net, kind, rect) for net, kind, rect in final["topmetal2"]]
    from_nets = len(shapes)

    # Add the pads' and bond pads' own TopMetal2 from their LEF views. Pairs of two such cells
    # are left to the kit: their abstracts stop short of the ring buses inside the pads.
    for name, entry in final["components"].items():
        macro = macros.get(entry["master"])
        if macro and macro["topmetal2"] and entry["place"]:
            for rect in macro["topmetal2"]:
                shapes.append((name, "cell", transformed(rect, entry["place"], macro["size"], units)))
    say(f"TopMetal2: {from_nets} shapes of the special nets, {len(shapes) - from_nets} of pads and bond pads")

    space, wide, run = TM2_SPACE * units, TM2_WIDE * units, TM2_RUN * units
    violations = []
    closest = None
    window = max(space, 100 * units)
    ordered = sorted(shapes, key=lambda shape: shape[2][0])
    for i, (net_a, kind_a, a) in enumerate(ordered):
        width_a = min(a[2] - a[0], a[3] - a[1])
        for net_b, kind_b, b in ordered[i + 1:]:
            if b[0] - a[2] >= window:
                break
            width_b = min(b[2] - b[0], b[3] - b[1])
            if width_a <= wide and width_b <= wide:
                continue
            if kind_a == "cell" and kind_b == "cell":
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < 0 and 0 < gap_y:
                gap, overlap = gap_y, -gap_x
            elif gap_y < 0 and 0 < gap_x:
                gap, overlap = gap_x, -gap_y
            else:
                continue
            if overlap <= run:
                continue
            if closest is None or gap < closest[0]:
                closest = (gap, net_a, net_b, a, b)
            if gap < space:
                violations.append((gap, net_a, kind_a, a, net_b, kind_b, b))
    if final["unparsed"] or not from_nets:
        check.item("topmetal2_spacing", False, "special net TopMetal2 lines not read: "
                   + (", ".join(final["unparsed"][:3]) or "none found"))
        return

    def where(rect):
        return f"({rect[0] / units:.2f}, {rect[1] / units:.2f}, {rect[2] / units:.2f}, {rect[3] / units:.2f})"

    for gap, net_a, kind_a, a, net_b, kind_b, b in sorted(violations)[:5]:
        say(f"TopMetal2 {net_a} {kind_a} {where(a)} and {net_b} {kind_b} {where(b)} are {gap / units:.2f} um apart")
    detail = (f"DEF: {len(violations)} pairs closer than {TM2_SPACE:.0f} um among {len(shapes)} shapes where one "
              f"is wider than {TM2_WIDE:.0f} um over a run above {TM2_RUN:.0f} um, closest such pair "
              + (f"{closest[0] / units:.2f} um ({closest[1]} and {closest[2]})" if closest else "none"))

    # Measure the drawn TopMetal2 of the GDS too, with the pads' own shapes
    if args.gds == "none":
        check.item("topmetal2_spacing", not violations, detail + "; GDS not read")
        return
    say(f"reading TopMetal2 of {args.gds}")
    drawn = topmetal2_in_gds(args.gds)
    if drawn is None or not drawn["polygons"]:
        check.item("topmetal2_spacing", False, detail + f"; no TopMetal2 {TM2_GDS_LAYER} in one top cell of the GDS")
        return
    for distance, box in sorted(drawn["pairs"], key=lambda pair: pair[0])[:5]:
        say(f"TopMetal2 in the GDS: {distance:.2f} um apart at {box}")
    check.item("topmetal2_spacing", not violations and not drawn["pairs"],
               detail + f"; GDS: {len(drawn['pairs'])} such pairs among {drawn['polygons']} polygons with "
               f"{drawn['wide']} wide parts, closest "
               + (f"{drawn['closest']:.2f} um" if drawn["closest"] is not None else f"over {4 * TM2_SPACE:.0f} um"))


def clock_path_limits(constraints):
    """Limits that the SDC sets on clock path slews, with the file and line of each."""
    limits = []
    for path in sorted(Path(constraints).glob("*.sdc")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            command = line.split("#", 1)[0]
            if "set_max_transition" in command and "-clock_path" in command:
                values = [float(word) for word in command.split() if re.fullmatch(r"\d+(\.\d*)?|\.\d+", word)]
                limits.append((min(values) if values else None, f"{path.name}:{number}"))
    return limits


def check_clock_slew(check, limits, tables, macros, final_masters):
    if not limits:
        check.item("clock_slew", True, "not limited by the SDC (no set_max_transition -clock_path in "
                   "the constraints)")
        return
    if any(value is None for value, _ in limits):
        check.item("clock_slew", False, "a set_max_transition -clock_path line without a value: "
                   + ", ".join(where for value, where in limits if value is None))
        return
    limit = min(value for value, _ in limits)
    rows = []
    missing = []
    for mode in MODES:
        for corner in LIBERTY:
            table = tables.get((mode, corner))
            if table is None or table["problems"] or not table["slews"]:
                missing.append(f"{mode} {corner}")
                continue

            # Leave out the ports and the pads' outside pins, whose edge the SDC sets
            slews = {pin: value for pin, value in table["slews"].items()
                     if "/" in pin and not (pin.endswith("/pad") and macros.get(
                         final_masters.get(pin.rsplit("/", 1)[0]), {}).get("class") == "PAD")}
            if not slews:
                missing.append(f"{mode} {corner}")
                continue
            pin, slew = max(slews.items(), key=lambda item: item[1])
            over = sum(1 for value in slews.values() if value > limit)
            rows.append((slew, mode, corner, pin, over, len(slews)))
            say(f"clock tree slew {mode} {corner}: {len(slews)} pins from the pads' core side, worst "
                f"{slew:.3f} ns at {pin}, {over} over {limit} ns")
    worst = max(rows) if rows else None
    check.item("clock_slew", not missing and worst is not None and worst[0] <= limit,
               f"limit {limit} ns from {', '.join(where for _, where in limits)}; "
               + (f"worst {worst[0]:.3f} ns ({worst[1]} {worst[2]} at {worst[3]}), "
                  f"{sum(row[4] for row in rows)} pin slews over" if worst else "nothing measured")
               + (f"; not measured: {', '.join(missing)}" if missing else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default=str(RESULTS), help="the layout flow's results folder")
    parser.add_argument("--def", dest="final_def", help="final DEF (default: 6_final.def in the results)")
    parser.add_argument("--netlist", help="final netlist (default: 6_final.v in the results)")
    parser.add_argument("--spef", help="final parasitics (default: 6_final.spef in the results)")
    parser.add_argument("--placed", dest="placed_def", help="placed DEF (default: 3_place.def in the results)")
    parser.add_argument("--chains", help="chain order (default: scan_chains.txt in the results)")
    parser.add_argument("--gds", help="final GDS (default: 6_final.gds in the results; none to leave it out)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and memory LEFs")
    parser.add_argument("--constraints", default=str(PROJECT / "constraints"), help="folder of the mode SDCs")
    parser.add_argument("--parasitics", choices=["spef", "placement"], default="spef",
                        help="placement estimates the wires, for a layout before routing; it never passes")
    parser.add_argument("--work", required=True, help="folder for the timing sessions' tables and logs")
    parser.add_argument("--only", help="comma-separated groups among " + ", ".join(ITEMS))
    parser.add_argument("--pending", help="pending list whose own rows (keys without a colon) are listed misses")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4, help="timing sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one timing session")
    args = parser.parse_args()

    results = Path(args.results)
    args.final_def = args.final_def or str(results / "6_final.def")
    args.netlist = args.netlist or str(results / "6_final.v")
    args.spef = args.spef or str(results / "6_final.spef")
    args.placed_def = args.placed_def or str(results / "3_place.def")
    args.chains = args.chains or str(results / "scan_chains.txt")
    args.gds = args.gds or str(results / "6_final.gds")
    groups = args.only.split(",") if args.only else ITEMS
    check = Check(pending_keys(args.pending))
    unknown = [group for group in groups if group not in ITEMS]
    if unknown:
        check.item("inputs", False, f"unknown groups {unknown}")

    # Collect the inputs of the chosen groups; the slew needs timing only where the SDC limits it
    limits = clock_path_limits(args.constraints) if "clock_slew" in groups else []
    timed = "clocks" in groups or bool(limits)
    needed = [*args.lef]
    if "utilization" in groups:
        needed += [args.placed_def, args.final_def]
    if timed:
        needed += [args.final_def, args.netlist, *([args.spef] if args.parasitics == "spef" else [])]
    if "chains" in groups:
        needed += [args.netlist, args.chains]
    if {"hold_buffers", "topmetal2"} & set(groups):
        needed.append(args.final_def)
    if "topmetal2" in groups and args.gds != "none":
        needed.append(args.gds)
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
    liberty = {corner: [kit / name for name in names] for corner, names in LIBERTY.items()}
    if timed:
        needed += [path for paths in liberty.values() for path in paths]
        needed += [Path(args.constraints) / f"{mode}.sdc" for mode in MODES]
    for path in dict.fromkeys(str(path) for path in needed):
        if not Path(path).is_file():
            check.item("inputs", False, f"{path} is missing")
    if check.failed:
        print(f"{check.passed} passed, {check.failed} failed")
        return 1
    macros = read_lef(args.lef)

    # Start the timing sessions, which run while the files are read
    sessions = []
    if "clocks" in groups:
        sessions += [(mode, "slow") for mode in MODES] + [("shift", "fast")]
    if limits:
        sessions += [(mode, corner) for mode in MODES for corner in LIBERTY]
    sessions = list(dict.fromkeys(sessions))
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    pool = ThreadPoolExecutor(max_workers=max(1, args.jobs))
    spef = args.spef if args.parasitics == "spef" else None
    running = [pool.submit(run_session, args, session, work, liberty, spef) for session in sessions]

    final = None
    if {"utilization", "hold_buffers", "topmetal2"} & set(groups):
        say(f"reading {args.final_def}")
        final = read_def(args.final_def, special="topmetal2" in groups)
    if "utilization" in groups:
        check_utilization(check, args, macros, final)
    netlist = None
    if {"clocks", "chains"} & set(groups) or limits:
        say(f"reading {args.netlist}")
        netlist = Netlist(read_netlist(args.netlist), macros)
    if "chains" in groups:
        check_chains(check, args, netlist)
    if "hold_buffers" in groups:
        check_hold_buffers(check, args, macros, final)
    if "topmetal2" in groups:
        check_topmetal2(check, args, macros, final)

    # Collect the timing tables; a failed session leaves none
    tables = {}
    for future in running:
        session, table, code = future.result()
        if code != 0 or not table.is_file():
            say(f"timing {session[0]} at the {session[1]} corner failed ({code}), see its log")
            tables[session] = None
            continue
        tables[session] = read_table(table)
    pool.shutdown()
    if "clocks" in groups:
        check_clocks(check, tables, netlist, macros)
    if "clock_slew" in groups:
        masters = {name: instance["master"] for name, instance in netlist.instances.items()} if netlist else {}
        check_clock_slew(check, limits, tables, macros, masters)

    print(f"{check.passed} passed, {check.failed} failed")
    if check.misses:
        say(f"{check.misses} of the failures are listed misses")
    return check.status()


if __name__ == "__main__":
    sys.exit(main())

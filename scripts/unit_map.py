#!/usr/bin/env python3
"""Unit placement and routing density maps"""

import argparse
import math
import re
import struct
import sys
import time
import zlib
from collections import defaultdict
from pathlib import Path

import numpy as np
import klayout.db as kdb

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
MAP_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Units in legend order: key, legend name, instance prefixes, colour
UNITS = (
    ("adc", "ADC interface", ("u_core.u_adc",), "#5e1c94"),
    ("ddc", "down-converter", ("u_core.u_ddc",), "#3f66d8"),
    ("lane0", "lane 0", ("u_core.u_lane[0]",), "#e0263f"),
    ("lane1", "lane 1", ("u_core.u_lane[1]",), "#f28c1c"),
    ("lane2", "lane 2", ("u_core.u_lane[2]",), "#2f9e44"),
    ("lane3", "lane 3", ("u_core.u_lane[3]",), "#1cb8d8"),
    ("decision", "decision unit", ("u_core.u_decision",), "#e040c8"),
    ("fb", "feedback store logic", ("u_core.u_fb",), "#8f7ff0"),
    ("bearing", "bearing unit", ("u_core.u_bearing",), "#d8b400"),
    ("spi", "SPI", ("u_core.u_spi",), "#0f7d74"),
    ("regs", "registers and FIFO", ("u_core.u_regs", "u_core.u_fifo"), "#93562a"),
    ("control", "test and datapath control", ("u_core.u_test_ctrl", "u_core.u_dp_ctrl"), "#1a1a80"),
    ("mbist", "memory BIST", ("u_core.u_mbist",), "#8e1010"),
)
OTHER = ("other", "no single unit", (), "#a8a8a8")
NAMES = {key: name for key, name, _, _ in UNITS + (OTHER,)}

# Memories by instance path
MEMORIES = {
    **{f"u_core.u_lane[{lane}].u_eq.u_taps.u_macro": (f"lane{lane}", f"lane {lane} taps") for lane in range(4)},
    **{f"u_core.u_lane[{lane}].u_eq.u_ring.u_macro": (f"lane{lane}", f"lane {lane} ring") for lane in range(4)},
    "u_core.u_fb.u_store.u_macro": ("fb", "feedback store"),
}


class ParseError(Exception):
    pass


def log(message):
    print(f"unit map: {message}", flush=True)


def colour(text):
    return np.array([int(text[i:i + 2], 16) / 255 for i in (1, 3, 5)])


# LEF views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = (0.0, 0.0)
        self.outputs = set()
        self.obstructions = defaultdict(list)


def read_lefs(paths):
    masters = {}
    directions = {}
    sites = {}
    vias = set()
    for path in paths:
        macro = None
        pin = None
        layer = None
        in_obstruction = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = masters.setdefault(words[1], Master(words[1]))
                elif words[0].upper() == "VIA" and len(words) >= 2:
                    # The kit's technology LEF spells the keyword "Via"
                    vias.add(words[1])
                elif words[0] in ("LAYER", "SITE") and len(words) == 2:
                    layer = words[1]
                elif words[0] == "DIRECTION" and layer:
                    directions[layer] = words[1]
                elif words[0] == "SIZE" and layer:
                    sites[layer] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == macro.name and pin is None:
                macro = None
            elif in_obstruction:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    macro.obstructions[layer].append(tuple(float(v) for v in words[1:5]))
                elif words[0] == "END":
                    in_obstruction = False
                    layer = None
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "OUTPUT":
                    macro.outputs.add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
    return masters, directions, sites, vias


# DEF reader

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.vias = {}
        self.via_names = set()
        self.rules = {}
        self.components = []
        self.blockages = []
        self.regions = []
        self.nets = []
        self.wires = defaultdict(list)
        self.patches = 0
        self.special = defaultdict(list)


NUMBER = re.compile(r"-?\d+$")


def number(token, line):
    if not NUMBER.match(token):
        raise ParseError(f"expected a number, found '{token}' in: {line}")
    return int(token)


def read_point(words, index, line, last):
    # ( x y [extension] ) with * for the previous value
    if words[index] != "(":
        raise ParseError(f"expected a point in: {line}")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ParseError(f"bad point in: {line}")
    x = last[0] if values[0] == "*" else number(values[0], line)
    y = last[1] if values[1] == "*" else number(values[1], line)
    if x is None or y is None:
        raise ParseError(f"'*' without a previous point in: {line}")
    return (x, y), end + 1


def parse_via(statement, layout):
    words = statement.replace(";", " ").split()
    name = words[1]
    fields = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise ParseError(f"unparsed via: {statement}")
        key = words[index + 1]
        count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                 "ORIGIN": 2, "OFFSET": 4}.get(key)
        if count is None:
            raise ParseError(f"unparsed via field {key}: {statement}")
        fields[key] = words[index + 2:index + 2 + count]
        index += 2 + count
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
        if key not in fields:
            raise ParseError(f"via {name} has no {key}: {statement}")
    cut_x, cut_y = (int(v) for v in fields["CUTSIZE"])
    space_x, space_y = (int(v) for v in fields["CUTSPACING"])
    rows, columns = (int(v) for v in fields["ROWCOL"])
    enclosure = [int(v) for v in fields["ENCLOSURE"]]
    offset = [int(v) for v in fields.get("OFFSET", ["0"] * 4)]
    origin = [int(v) for v in fields.get("ORIGIN", ["0"] * 2)]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = fields["LAYERS"]
    layout.via_names.add(name)
    layout.vias[name] = {
        bottom: (origin[0] + offset[0] - half_x - enclosure[0], origin[1] + offset[1] - half_y - enclosure[1],
                 origin[0] + offset[0] + half_x + enclosure[0], origin[1] + offset[1] + half_y + enclosure[1]),
        top: (origin[0] + offset[2] - half_x - enclosure[2], origin[1] + offset[3] - half_y - enclosure[3],
              origin[0] + offset[2] + half_x + enclosure[2], origin[1] + offset[3] + half_y + enclosure[3]),
    }


def parse_rule(statement, layout):
    words = statement.replace(";", " ").split()
    name = words[1]
    layers = {}
    index = 2
    while index < len(words):
        if words[index:index + 2] == ["+", "LAYER"] and words[index + 3] == "WIDTH" and words[index + 5] == "SPACING":
            layers[words[index + 2]] = (int(words[index + 4]), int(words[index + 6]))
            index += 7
        elif words[index:index + 2] == ["+", "HARDSPACING"]:
            index += 2
        else:
            raise ParseError(f"unparsed rule: {statement}")
    layout.rules[name] = layers


COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)"
                       r"(?: \+ REGION \S+)? ;$")


def parse_component(text, layout):
    match = COMPONENT.match(text)
    if not match or match.group(6) not in ORIENTATIONS:
        raise ParseError(f"unparsed component: {text}")
    name, master, _, x, y, orientation = match.groups()
    layout.components.append((name, master, int(x), int(y), orientation))


class NetParser:
    """Connections and routed wires of one NETS or SPECIALNETS statement at a time"""

    def __init__(self, layout, special):
        self.layout = layout
        self.special = special
        self.reset()

    def reset(self):
        self.name = None
        self.pins = []
        self.rule = None
        self.state = "pins"
        self.layer = None
        self.width = 0
        self.last = (None, None)
        self.points = 0

    def finish(self):
        if not self.special:
            self.layout.nets.append((self.name, self.pins))
        self.reset()

    def feed(self, line):
        words = line.split()
        index = 0
        if self.name is None:
            if words[0] != "-" or len(words) < 2:
                raise ParseError(f"expected a net, found: {line}")
            self.name = words[1]
            index = 2
        while index < len(words):
            word = words[index]
            if word == ";":
                self.finish()
                index += 1
                if index < len(words):
                    raise ParseError(f"text after the end of a net: {line}")
                return
            if word == "+":
                key = words[index + 1] if index + 1 < len(words) else ""
                if key in ("ROUTED", "FIXED", "COVER"):
                    index = self.start_wire(words, index + 2, line)
                elif key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHAPE", "STYLE", "MASK"):
                    if key == "NONDEFAULTRULE":
                        self.rule = words[index + 2]
                    if key in ("SHAPE", "STYLE", "MASK") and self.state != "wire":
                        raise ParseError(f"{key} outside a wire in: {line}")
                    index += 3
                else:
                    raise ParseError(f"unparsed net option '{key}' in: {line}")
            elif word == "NEW":
                if self.state != "wire":
                    raise ParseError(f"NEW outside the routing in: {line}")
                index = self.start_wire(words, index + 1, line)
            elif word == "(" and self.state == "pins":
                end = index + 3
                if end >= len(words) or words[end] != ")":
                    raise ParseError(f"bad connection in: {line}")
                self.pins.append((words[index + 1], words[index + 2]))
                index = end + 1
            elif self.state != "wire":
                raise ParseError(f"unparsed net text '{word}' in: {line}")
            elif word == "(":
                if self.points < 0:
                    raise ParseError(f"a path going on after a via is not handled, in: {line}")
                point, index = read_point(words, index, line, self.last)
                if self.points:
                    self.add_wire(self.last, point)
                self.last = point
                self.points += 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise ParseError(f"bad RECT in: {line}")
                self.layout.patches += 1
                index += 7
            elif word == "VIRTUAL":
                point, index = read_point(words, index + 1, line, self.last)
                self.last = point
                self.points = 1
            elif word == "TAPER":
                index += 1
            elif word == "TAPERRULE":
                index += 2
            elif re.match(r"[A-Za-z]\w*$", word):
                self.add_via(word, line)
                index += 1
            else:
                raise ParseError(f"unparsed wire text '{word}' in: {line}")

    def start_wire(self, words, index, line):
        self.state = "wire"
        self.layer = words[index]
        self.points = 0
        self.last = (None, None)
        self.width = 0
        index += 1
        if self.special:
            self.width = number(words[index], line)
            index += 1
        return index

    def add_wire(self, start, end):
        if start[0] != end[0] and start[1] != end[1]:
            raise ParseError(f"diagonal wire in net {self.name}")
        if self.special:
            half = self.width / 2
            self.layout.special[self.layer].append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                                    max(start[0], end[0]) + half, max(start[1], end[1]) + half))
        elif self.layer in SIGNAL_LAYERS:
            self.layout.wires[self.layer].append((start[0], start[1], end[0], end[1], self.rule))

    def add_via(self, name, line):
        if self.points <= 0:
            raise ParseError(f"via without a point in: {line}")
        if name not in self.layout.via_names:
            raise ParseError(f"unknown via {name} in: {line}")
        if self.special:
            if name not in self.layout.vias:
                raise ParseError(f"special via {name} is not in the VIAS section")
            x, y = self.last
            for layer, box in self.layout.vias[name].items():
                self.layout.special[layer].append((x + box[0], y + box[1], x + box[2], y + box[3]))
        self.points = -1


HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
          "TECHNOLOGY", "HISTORY")
STATEMENT_SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "PROPERTYDEFINITIONS")


def read_def(path, lef_vias):
    layout = Layout()
    layout.via_names = set(lef_vias)
    section = None
    statement = ""
    nets = None
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            try:
                if section is None:
                    word = text.split()[0]
                    if text == "END DESIGN":
                        section = "done"
                    elif word in HEADER:
                        read_header(text, layout)
                    elif word in STATEMENT_SECTIONS + ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        section = word
                        nets = NetParser(layout, word == "SPECIALNETS") if word.endswith("NETS") else None
                    else:
                        raise ParseError(f"unknown statement: {text}")
                elif section == "done":
                    raise ParseError(f"text after END DESIGN: {text}")
                elif text == f"END {section}":
                    if statement or (nets and nets.name):
                        raise ParseError(f"unfinished statement before: {text}")
                    section = None
                elif section == "COMPONENTS":
                    parse_component(text, layout)
                elif section in ("NETS", "SPECIALNETS"):
                    nets.feed(text)
                elif section == "PINS":
                    if text[0] not in "-+":
                        raise ParseError(f"unparsed pin line: {text}")
                else:
                    statement = f"{statement} {text}".strip()
                    if text.endswith(";"):
                        read_statement(section, statement, layout)
                        statement = ""
            except (ParseError, IndexError, ValueError) as error:
                raise ParseError(f"{path} line {line_number}: {error}") from None
    if section != "done":
        raise ParseError(f"{path} ends without END DESIGN")
    return layout


def read_header(text, layout):
    words = text.split()
    if words[0] == "UNITS":
        layout.units = int(words[3])
    elif words[0] == "DIEAREA":
        values = [int(v) for v in words if NUMBER.match(v)]
        if len(values) != 4:
            raise ParseError(f"the die is not a rectangle: {text}")
        layout.die = tuple(values)
    elif words[0] == "ROW":
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;$", text)
        if not match:
            raise ParseError(f"unparsed row: {text}")
        site = match.group(1)
        x, y, count, step = (int(v) for v in match.groups()[1:])
        layout.rows.append((x, y, x + count * step, site))
    elif words[0] == "TRACKS":
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (.+) ;$", text)
        if not match:
            raise ParseError(f"unparsed tracks: {text}")
        for layer in match.group(5).split():
            layout.tracks[(layer, match.group(1))] = int(match.group(4))


def read_statement(section, statement, layout):
    if section == "VIAS":
        parse_via(statement, layout)
    elif section == "NONDEFAULTRULES":
        parse_rule(statement, layout)
    elif section == "BLOCKAGES":
        match = re.match(r"- (PLACEMENT|LAYER \w+)(?: \+ \w+(?: \d+)?)* RECT \( (-?\d+) (-?\d+) \) "
                         r"\( (-?\d+) (-?\d+) \) ;$", statement)
        if not match:
            raise ParseError(f"unparsed blockage: {statement}")
        layout.blockages.append((match.group(1), tuple(int(v) for v in match.groups()[1:])))
    elif section == "REGIONS":
        match = re.match(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)(?: \+ TYPE \w+)? ;$", statement)
        if not match:
            raise ParseError(f"unparsed region: {statement}")
        values = [int(v) for v in re.findall(r"-?\d+", match.group(2))]
        for index in range(0, len(values), 4):
            layout.regions.append((match.group(1), tuple(values[index:index + 4])))
    elif section != "PROPERTYDEFINITIONS":
        raise ParseError(f"unparsed {section} statement: {statement}")


# Placement by unit

def cell_box(master, x, y, orientation, units):
    width, height = master.size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def oriented(box, size, orientation):
    # LEF box of a macro placed in a DEF orientation, relative to the placed lower left
    x0, y0, x1, y1 = box
    width, height = size
    if orientation == "N":
        return (x0, y0, x1, y1)
    if orientation == "S":
        return (width - x1, height - y1, width - x0, height - y0)
    if orientation == "FN":
        return (width - x1, y0, width - x0, y1)
    if orientation == "FS":
        return (x0, height - y1, x1, height - y0)
    raise ParseError(f"macro orientation {orientation} is not handled")


def unit_of(name):
    plain = name.replace("\\", "")
    for key, _, prefixes, _ in UNITS:
        for prefix in prefixes:
            if plain.startswith(prefix + "."):
                return key, prefix
    return None, None


def classify(layout, masters):
    cells = {}
    memories = []
    pads = []
    bond_pads = []
    prefix_counts = defaultdict(int)
    skipped = defaultdict(int)
    for name, master_name, x, y, orientation in layout.components:
        master = masters.get(master_name)
        if master is None:
            raise ParseError(f"no LEF view of {master_name} ({name})")
        box = cell_box(master, x, y, orientation, layout.units)
        kind = master.kind
        if kind == "BLOCK":
            plain = name.replace("\\", "")
            if plain not in MEMORIES:
                raise ParseError(f"unexpected block {name}")
            memories.append((plain, master, box, orientation))
        elif kind.startswith("PAD SPACER") and master.size[0] == master.size[1]:
            # The I/O library's corner is a square spacer cell
            pads.append(box)
        elif kind.startswith("PAD SPACER") or kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            skipped[kind.split()[0].lower() + " fill"] += 1
        elif kind.startswith("PAD"):
            pads.append(box)
        elif kind.startswith("COVER"):
            bond_pads.append(box)
        elif kind.startswith("CORE"):
            unit, prefix = unit_of(name)
            if prefix:
                prefix_counts[prefix] += 1
            cells[name] = [unit, master, box]
        else:
            raise ParseError(f"instance {name} of class {kind} is not handled")
    return cells, memories, pads, bond_pads, prefix_counts, skipped


def attribute_by_load(cells, memories, nets):
    """Give each cell outside the units the unit of every cell it drives, where that is one unit"""
    loads = defaultdict(list)
    memory_units = {name: MEMORIES[name][0] for name, *_ in memories}
    for _, pins in nets:
        drivers = [(instance, pin) for instance, pin in pins
                   if instance in cells and cells[instance][0] is None and pin in cells[instance][1].outputs]
        for driver, _ in drivers:
            loads[driver].extend(instance for instance, pin in pins if instance != driver)
    resolved = {}
    pending = [name for name, cell in cells.items() if cell[0] is None]
    while True:
        changed = False
        still = []
        for name in pending:
            found = set()
            waiting = False
            for load in loads.get(name, ()):
                if load in cells:
                    unit = cells[load][0] or resolved.get(load)
                    if unit is None:
                        waiting = True
                        break
                    found.add(unit)
                else:
                    found.add(memory_units.get(load.replace("\\", ""), "mixed"))
            if waiting:
                still.append(name)
                continue
            resolved[name] = found.pop() if len(found) == 1 else "mixed"
            changed = True
        pending = still
        if not changed:
            break
    counts = defaultdict(int)
    for name, unit in resolved.items():
        if unit != "mixed":
            cells[name][0] = unit
            counts[unit] += 1
    for name, cell in cells.items():
        if cell[0] is None:
            cell[0] = "other"
    return counts, len(pending)


# Drawing

FONT = kdb.TextGenerator.default_generator()
FONT_CAP = FONT.text("H", 0.001, 1.0).bbox().height() * 0.001


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = np.ones((height, width, 3))

    def blend(self, x0, y0, x1, y1, paint, alpha=1.0):
        # Box in pixels from the top left, with partly covered edge pixels blended
        x0, x1 = max(x0, 0.0), min(x1, float(self.width))
        y0, y1 = max(y0, 0.0), min(y1, float(self.height))
        if x1 <= x0 or y1 <= y0:
            return
        columns = np.arange(int(x0), int(math.ceil(x1)))
        rows = np.arange(int(y0), int(math.ceil(y1)))
        cover_x = np.clip(np.minimum(x1, columns + 1) - np.maximum(x0, columns), 0, 1)
        cover_y = np.clip(np.minimum(y1, rows + 1) - np.maximum(y0, rows), 0, 1)
        weight = (alpha * np.outer(cover_y, cover_x))[:, :, None]
        area = self.pixels[rows[0]:rows[-1] + 1, columns[0]:columns[-1] + 1]
        area[:] = area * (1 - weight) + np.asarray(paint) * weight

    def outline(self, x0, y0, x1, y1, paint, line=1.0, alpha=1.0):
        self.blend(x0, y0, x1, y0 + line, paint, alpha)
        self.blend(x0, y1 - line, x1, y1, paint, alpha)
        self.blend(x0, y0 + line, x0 + line, y1 - line, paint, alpha)
        self.blend(x1 - line, y0 + line, x1, y1 - line, paint, alpha)

    def hatch(self, x0, y0, x1, y1, paint, spacing=6.0, alpha=0.6):
        columns = np.arange(int(x0), int(math.ceil(x1)))
        rows = np.arange(int(y0), int(math.ceil(y1)))
        if not len(columns) or not len(rows):
            return
        phase = (rows[:, None] + columns[None, :]) % spacing
        weight = (alpha * np.clip(1.2 - np.abs(phase - spacing / 2), 0, 1))[:, :, None]
        area = self.pixels[rows[0]:rows[-1] + 1, columns[0]:columns[-1] + 1]
        area[:] = area * (1 - weight) + np.asarray(paint) * weight

    def text_size(self, text, size):
        box = FONT.text(text, 0.001, size / FONT_CAP).bbox()
        return box.width() * 0.001, box.height() * 0.001

    def text(self, x, y, text, size, paint=(0, 0, 0), anchor="left"):
        # Text with cap height size pixels and its base line at y
        if not text.strip():
            return
        region = FONT.text(text, 0.001, size / FONT_CAP)
        box = region.bbox()
        if anchor == "centre":
            x -= box.width() * 0.0005
        elif anchor == "right":
            x -= box.width() * 0.001

        # Mirror the glyphs into image rows at 1000 units a pixel and take each pixel's covered area
        moved = region.transformed(kdb.Trans(kdb.Trans.M0, kdb.Vector(round(x * 1000) - box.left, round(y * 1000))))
        left = math.floor(x)
        top = math.floor(y - box.top * 0.001)
        columns = math.ceil(x + box.width() * 0.001) - left + 1
        rows = math.ceil(y - box.bottom * 0.001) - top + 1
        areas = moved.rasterize(kdb.Point(left * 1000, top * 1000), kdb.Vector(1000, 1000), columns, rows)
        self.paste(left, top, np.array(areas, dtype=float) / 1e6, paint)

    def paste(self, left, top, cover, paint):
        rows, columns = cover.shape
        row0, column0 = max(top, 0), max(left, 0)
        row1, column1 = min(top + rows, self.height), min(left + columns, self.width)
        if row1 <= row0 or column1 <= column0:
            return
        weight = np.clip(cover[row0 - top:row1 - top, column0 - left:column1 - left], 0, 1)[:, :, None]
        area = self.pixels[row0:row1, column0:column1]
        area[:] = area * (1 - weight) + np.asarray(paint) * weight

    def write(self, path, comment):
        data = (np.clip(self.pixels, 0, 1) * 255 + 0.5).astype(np.uint8)
        raw = np.concatenate([np.zeros((self.height, 1), np.uint8), data.reshape(self.height, -1)], axis=1)

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        png = b"\x89PNG\r\n\x1a\n"
        png += chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
        png += chunk(b"tEXt", b"Software\x00" + comment.encode("latin-1"))
        png += chunk(b"IDAT", zlib.compress(raw.tobytes(), 9))
        png += chunk(b"IEND", b"")
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_bytes(png)


def smooth(grid, radius):
    """Box filter over (2 radius + 1) pixels each way"""
    span = 2 * radius + 1
    for axis in (0, 1):
        padding = [(0, 0), (0, 0)]
        padding[axis] = (radius + 1, radius)
        total = np.cumsum(np.pad(grid, padding, mode="edge"), axis=axis)
        grid = (np.take(total, range(span, total.shape[axis]), axis=axis)
                - np.take(total, range(0, total.shape[axis] - span), axis=axis)) / span
    return grid


def coverage(boxes, width, height):
    """Share of each pixel covered by boxes given in pixels from the top left"""
    grid = np.zeros(width * height)
    if not len(boxes):
        return grid.reshape(height, width)
    x0, y0, x1, y1 = (np.asarray(v, dtype=float) for v in np.asarray(boxes).T)
    first_x = np.floor(x0).astype(int)
    first_y = np.floor(y0).astype(int)
    span_x = int((np.ceil(x1) - first_x).max())
    span_y = int((np.ceil(y1) - first_y).max())
    for step_x in range(span_x):
        column = first_x + step_x
        cover_x = np.clip(np.minimum(x1, column + 1) - np.maximum(x0, column), 0, None)
        for step_y in range(span_y):
            row = first_y + step_y
            cover_y = np.clip(np.minimum(y1, row + 1) - np.maximum(y0, row), 0, None)
            weight = cover_x * cover_y
            keep = (weight > 0) & (column >= 0) & (column < width) & (row >= 0) & (row < height)
            grid += np.bincount(row[keep] * width + column[keep], weight[keep], minlength=width * height)
    return grid.reshape(height, width)


class View:
    """Layout microns to image pixels, y down"""

    def __init__(self, area, left, top, scale):
        self.area = area
        self.left = left
        self.top = top
        self.scale = scale

    def box(self, box):
        x0, y0, x1, y1 = box
        return (self.left + (x0 - self.area[0]) * self.scale, self.top + (self.area[3] - y1) * self.scale,
                self.left + (x1 - self.area[0]) * self.scale, self.top + (self.area[3] - y0) * self.scale)


def fitted_label(canvas, box, lines, size, paint):
    # Shrink the label until its widest line fits the box
    x0, y0, x1, y1 = box
    while size > 5 and max(canvas.text_size(line, size)[0] for line in lines) > 0.9 * (x1 - x0):
        size -= 0.5
    gap = 1.6 * size
    base = (y0 + y1) / 2 - gap * (len(lines) - 1) / 2 + size / 2
    for index, line in enumerate(lines):
        canvas.text((x0 + x1) / 2, base + index * gap, line, size, paint, anchor="centre")


def legend_size(canvas, lines, room, size):
    # Largest text size up to size at which every legend line fits the room
    widest = max(canvas.text_size(line, 10.0)[0] for line in lines if line)
    return min(size, 10.0 * room / widest)


def draw_memories(canvas, view, memories, tint, size):
    for name, _, box, _ in memories:
        unit, label = MEMORIES[name]
        pixels = view.box(box)
        canvas.blend(*pixels, colour(tint[unit]) if tint else (1.0, 1.0, 1.0), 0.22 if tint else 0.45)
        canvas.outline(*pixels, (0.2, 0.2, 0.2), line=max(1.0, size / 7))
        fitted_label(canvas, pixels, [label], size, (0.1, 0.1, 0.1))


def draw_corner(canvas, view, corner, size):
    pixels = view.box(corner)
    canvas.hatch(*pixels, (0.55, 0.55, 0.55), spacing=max(4.0, size * 0.6), alpha=0.5)
    canvas.outline(*pixels, (0.35, 0.35, 0.35), line=max(1.0, size / 9))
    fitted_label(canvas, pixels, ["reserved", "corner"], size, (0.1, 0.1, 0.1))


def draw_units(path, layout, cells, memories, pads, bond_pads, corner, core, counts, width, source):
    die = tuple(v / layout.units for v in layout.die)
    height = round(width * 0.64)
    margin = height * 0.015
    view = View(die, margin, margin, (height - 2 * margin) / (die[2] - die[0]))
    canvas = Canvas(width, height)
    size = height / 70

    # Die, pad ring and core outline, drawn lightly
    canvas.outline(*view.box(die), (0.75, 0.75, 0.75))
    for box in pads:
        canvas.blend(*view.box(box), (0.9, 0.9, 0.9))
        canvas.outline(*view.box(box), (0.78, 0.78, 0.78))
    for box in bond_pads:
        canvas.outline(*view.box(box), (0.82, 0.82, 0.82))
    canvas.outline(*view.box(core), (0.8, 0.8, 0.8))

    # Cells: each pixel takes its units' colours in proportion to their cell area in the 3 x 3
    # pixels around it, at full strength from 60% cover on, so that the usual 50 to 60% cell
    # density reads as solid colour rather than as rows and gaps
    shares = np.zeros((height, width, 3))
    total = np.zeros((height, width))
    for key, _, _, paint in UNITS + (OTHER,):
        boxes = [view.box(cell[2]) for cell in cells.values() if cell[0] == key]
        cover = smooth(coverage(boxes, width, height), 1)
        shares += cover[:, :, None] * colour(paint)
        total += cover
    strength = np.clip(total / 0.6, 0, 1)[:, :, None]
    mixed = shares / np.maximum(total, 1e-9)[:, :, None]
    canvas.pixels = canvas.pixels * (1 - strength) + mixed * strength

    draw_memories(canvas, view, memories, {unit[0]: unit[3] for unit in UNITS}, size * 1.1)
    draw_corner(canvas, view, corner, size)

    # Legend
    x = height + margin
    right = width - margin
    notes = ["Counts include the buffers, clock-tree,", "hold and repair cells that drive one",
             "unit only. Grey cells drive several", "units, pads or nothing.", "",
             "Memories outlined and named. Fillers", "and I/O fill are not drawn.", "", f"Made by {source}"]
    entries = [(key, name, paint, f"{counts[key][0]:,}") for key, name, _, paint in UNITS + (OTHER,)]
    size = min(legend_size(canvas, [f"MM {name} 00,000" for _, name, _, _ in entries], right - x, size),
               legend_size(canvas, notes, right - x, size * 0.85) / 0.85)
    y = margin + 2 * size
    canvas.text(x, y, "Conversano-USBL cells by unit", size * 1.15)
    y += 1.7 * size
    canvas.text(x, y, f"routed layout, {die[2] - die[0]:.0f} um die", size * 0.9, (0.3, 0.3, 0.3))
    y += 2.8 * size
    for key, name, paint, count in entries:
        canvas.blend(x, y - size * 1.3, x + size * 1.8, y + size * 0.3, colour(paint))
        canvas.text(x + size * 2.6, y, name, size)
        canvas.text(right, y, count, size, anchor="right")
        y += 2.2 * size
    y += 0.6 * size
    for line in notes:
        canvas.text(x, y, line, size * 0.85, (0.3, 0.3, 0.3))
        y += 1.6 * size
    canvas.write(path, source)


def ramp(value):
    anchors = ((0.0, (1.0, 0.98, 0.9)), (0.3, (0.99, 0.85, 0.45)), (0.6, (0.95, 0.5, 0.15)),
               (0.85, (0.75, 0.18, 0.08)), (1.0, (0.4, 0.05, 0.05)))
    value = np.clip(value, 0, 1)
    result = np.zeros(np.shape(value) + (3,))
    for (low, low_colour), (high, high_colour) in zip(anchors, anchors[1:]):
        inside = (value >= low) & (value <= high)
        share = ((value - low) / (high - low))[..., None]
        blend = np.asarray(low_colour) * (1 - share) + np.asarray(high_colour) * share
        result = np.where(inside[..., None], blend, result)
    return result


def draw_routing(path, tiles, use, top_tiles, memories, corner, core, regions, width, source, tile_size):
    height = round(width * 0.64)
    margin = height * 0.015
    view = View(core, margin, margin, (height - 2 * margin) / max(core[2] - core[0], core[3] - core[1]))
    canvas = Canvas(width, height)
    size = height / 70
    scale_top = max(0.1, math.ceil(float(np.nanmax(use)) * 10) / 10)

    # Tiles by use of the routing tracks left free by the grid, the memories and the corner
    for (row, column), box in tiles.items():
        if np.isnan(use[row, column]):
            continue
        canvas.blend(*view.box(box), ramp(use[row, column] / scale_top))
    canvas.outline(*view.box(core), (0.5, 0.5, 0.5))
    for name, box in regions:
        pixels = view.box(box)
        canvas.outline(*pixels, (0.25, 0.25, 0.25), line=max(1.0, size / 8))
        label = (pixels[0], pixels[1], pixels[2], pixels[1] + 6 * size)
        fitted_label(canvas, label, name.replace("_", " ").split(), size, (0.1, 0.1, 0.1))
    draw_memories(canvas, view, memories, None, size * 1.1)
    draw_corner(canvas, view, corner, size)
    for rank, (row, column) in enumerate(top_tiles, 1):
        pixels = view.box(tiles[(row, column)])
        canvas.outline(*pixels, (0, 0, 0), line=max(1.0, size / 6))
        canvas.text((pixels[0] + pixels[2]) / 2, (pixels[1] + pixels[3]) / 2 + size / 2, str(rank), size,
                    (1, 1, 1) if use[row, column] / scale_top > 0.6 else (0, 0, 0), anchor="centre")

    # Colour scale and the densest tiles
    x = height + margin
    right = width - margin
    notes = ["Signal wire on Metal2 to Metal5 in each", f"{tile_size:.0f} um tile, as a share of the tracks",
             "left free by the supply grid, the", "memories and the reserved corner.", "", f"Made by {source}"]
    listed = [f"{rank}  x {tiles[index][0]:.0f}-{tiles[index][2]:.0f}  y {tiles[index][1]:.0f}-{tiles[index][3]:.0f}"
              f"  {100 * use[index]:.0f}%" for rank, index in enumerate(top_tiles, 1)]
    size = min(legend_size(canvas, listed, right - x, size * 0.9) / 0.9,
               legend_size(canvas, notes, right - x, size * 0.85) / 0.85)
    y = margin + 2 * size
    canvas.text(x, y, "Conversano-USBL routing density", size * 1.15)
    y += 2.2 * size
    for line in notes[:4]:
        canvas.text(x, y, line, size * 0.85, (0.3, 0.3, 0.3))
        y += 1.6 * size
    y += 1.5 * size
    bar = 16 * size
    steps = 200
    for step in range(steps):
        canvas.blend(x, y + step * bar / steps, x + 1.8 * size, y + (step + 1) * bar / steps, ramp(1 - step / steps))
    canvas.outline(x, y, x + 1.8 * size, y + bar, (0.4, 0.4, 0.4))
    ticks = 5
    for tick in range(ticks + 1):
        tick_y = y + bar * (1 - tick / ticks)
        canvas.blend(x + 1.8 * size, tick_y - 0.5, x + 2.3 * size, tick_y + 0.5, (0.3, 0.3, 0.3))
        canvas.text(x + 2.8 * size, tick_y + size / 2, f"{100 * scale_top * tick / ticks:.0f}%", size)
    y += bar + 3 * size
    canvas.text(x, y, "Densest tiles (um)", size)
    y += 2 * size
    for line in listed:
        canvas.text(x, y, line, size * 0.9)
        y += 1.8 * size
    y += 0.6 * size
    canvas.text(x, y, notes[-1], size * 0.85, (0.3, 0.3, 0.3))
    canvas.write(path, source)


# Routing density

def run_lengths(low, high, fixed, weight, fixed_span, run_span, step):
    """Length of straight runs per tile, as rows of tiles across the fixed coordinate"""
    fixed_count = math.ceil((fixed_span[1] - fixed_span[0]) / step)
    run_count = math.ceil((run_span[1] - run_span[0]) / step)
    result = np.zeros((fixed_count, run_count))
    inside = (fixed >= fixed_span[0]) & (fixed <= fixed_span[1])
    index = np.clip(np.floor((fixed - fixed_span[0]) / step).astype(int), 0, fixed_count - 1)
    for run in range(run_count):
        edge0 = run_span[0] + run * step
        edge1 = min(edge0 + step, run_span[1])
        overlap = np.clip(np.minimum(high, edge1) - np.maximum(low, edge0), 0, None) * weight
        keep = inside & (overlap > 0)
        result[:, run] = np.bincount(index[keep], overlap[keep], minlength=fixed_count)
    return result


def routing_density(layout, directions, memories, corner, core, tile_size):
    units = layout.units
    origin = (round(core[0] * units), round(core[1] * units))
    core_box = kdb.Box(*(round(v * units) for v in core))
    step = round(tile_size * units)
    columns = math.ceil(core_box.width() / step)
    rows = math.ceil(core_box.height() / step)
    tiles = {}
    for row in range(rows):
        for column in range(columns):
            tiles[(row, column)] = (core[0] + column * tile_size, core[1] + row * tile_size,
                                    min(core[2], core[0] + (column + 1) * tile_size),
                                    min(core[3], core[1] + (row + 1) * tile_size))
    tile_area = np.zeros((rows, columns))
    for (row, column), box in tiles.items():
        tile_area[row, column] = (box[2] - box[0]) * (box[3] - box[1]) * units * units

    length = {}
    capacity = {}
    drawn = {}
    for layer in SIGNAL_LAYERS:
        horizontal = directions.get(layer) == "HORIZONTAL"
        if directions.get(layer) not in ("HORIZONTAL", "VERTICAL"):
            raise ParseError(f"no routing direction for {layer} in the LEF")
        pitch = layout.tracks.get((layer, "Y" if horizontal else "X"))
        if pitch is None:
            raise ParseError(f"no {layer} tracks in the DEF")

        # Free area: less the grid, the memories' obstructions and the reserved corner
        blocked = kdb.Region()
        for box in layout.special.get(layer, ()):
            blocked.insert(kdb.Box(*(round(v) for v in box)))
        for _, master, box, orientation in memories:
            for obstruction in master.obstructions.get(layer, ()):
                local = oriented(obstruction, master.size, orientation)
                blocked.insert(kdb.Box(*(round((box[index % 2] + local[index]) * units) for index in range(4))))
        blocked.insert(kdb.Box(*(round(v * units) for v in corner)))
        blocked &= kdb.Region(core_box)
        blocked.merge()
        areas = np.array(blocked.rasterize(kdb.Point(*origin), kdb.Vector(step, step), columns, rows), dtype=float)
        capacity[layer] = np.clip(tile_area - areas, 0, None) / pitch

        # Wire length, clipped to the core, in tracks of the default rule
        segments = np.array([wire[:4] for wire in layout.wires.get(layer, [])], dtype=float).reshape(-1, 4)
        weights = {rule: max(1.0, sum(layers.get(layer, (0, 0))) / pitch) for rule, layers in layout.rules.items()}
        weight = np.array([weights.get(wire[4], 1.0) for wire in layout.wires.get(layer, [])])
        x0, x1 = np.minimum(segments[:, 0], segments[:, 2]), np.maximum(segments[:, 0], segments[:, 2])
        y0, y1 = np.minimum(segments[:, 1], segments[:, 3]), np.maximum(segments[:, 1], segments[:, 3])
        flat = y0 == y1
        across = run_lengths(x0[flat], x1[flat], y0[flat], weight[flat], (core_box.bottom, core_box.top),
                             (core_box.left, core_box.right), step)
        up = run_lengths(y0[~flat], y1[~flat], x0[~flat], weight[~flat], (core_box.left, core_box.right),
                         (core_box.bottom, core_box.top), step)
        total = across + up.T
        drawn[layer] = float(((x1 - x0) + (y1 - y0)).sum()) / units
        length[layer] = total
    return tiles, length, capacity, drawn


def neighbours(box, cells_area, memories, corner, reach=20.0):
    """Units with most cell area in a tile, and the memories within reach of it"""
    shares = sorted(cells_area.items(), key=lambda item: -item[1])
    total = sum(cells_area.values()) or 1.0
    units = ", ".join(f"{NAMES[key]} {100 * area / total:.0f}%" for key, area in shares[:2] if area > 0)
    near = [MEMORIES[name][1] for name, _, other, _ in memories
            if other[0] - reach < box[2] and box[0] < other[2] + reach
            and other[1] - reach < box[3] and box[1] < other[3] + reach]
    if corner[0] - reach < box[2] and box[0] < corner[2] + reach and corner[1] - reach < box[3] \
            and box[1] < corner[3] + reach:
        near.append("reserved corner")
    return units or "no cells", ", ".join(near) or "no memory"


def full_tracks(layout, directions, layer, tile):
    """Track length of a whole free tile in database units"""
    pitch = layout.tracks[(layer, "Y" if directions[layer] == "HORIZONTAL" else "X")]
    return (tile * layout.units) ** 2 / pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and memory LEFs")
    parser.add_argument("--units-png", help="unit placement picture")
    parser.add_argument("--routing-png", help="routing density picture")
    parser.add_argument("--summary", help="text copy of the printed summary")
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    parser.add_argument("--tile", type=float, default=100.0, help="routing density tile in um")
    parser.add_argument("--top", type=int, default=8, help="densest tiles listed")
    args = parser.parse_args()
    source = "scripts/unit_map.py from 6_final.def"
    started = time.time()
    summary = []

    def report(line):
        log(line)
        summary.append(line)

    # Check the inputs
    missing = [path for path in [args.def_file] + args.lef if not Path(path).is_file()]
    if missing:
        log(f"FAIL missing input {', '.join(missing)}")
        return 1
    if not (args.units_png or args.routing_png):
        log("FAIL nothing to draw: give --units-png or --routing-png")
        return 1

    # Read the views and the routed layout
    try:
        masters, directions, sites, vias = read_lefs(args.lef)
        log(f"reading {args.def_file}")
        layout = read_def(args.def_file, vias)
        log(f"read {len(layout.components):,} instances and {len(layout.nets):,} nets in {time.time() - started:.0f} s; "
            f"{layout.patches:,} pin patches not counted as wire")
        if layout.units is None or layout.die is None or not layout.rows:
            raise ParseError("the DEF has no units, die area or rows")
        cells, memories, pads, bond_pads, prefix_counts, skipped = classify(layout, masters)
    except ParseError as error:
        log(f"FAIL {error}")
        return 1

    # Every unit and all nine memories must be there
    failures = [f"no cell under {prefix}" for _, _, prefixes, _ in UNITS for prefix in prefixes
                if not prefix_counts[prefix]]
    found = {name for name, *_ in memories}
    failures += [f"memory {name} not found" for name in MEMORIES if name not in found]
    if len(memories) != len(MEMORIES):
        failures.append(f"{len(memories)} memories, {len(MEMORIES)} expected")
    placement = [box for kind, box in layout.blockages if kind == "PLACEMENT"]
    if len(placement) != 1:
        failures.append(f"{len(placement)} placement blockages, the reserved corner only expected")
    unknown_sites = {row[3] for row in layout.rows} - set(sites)
    if unknown_sites:
        failures.append(f"no LEF size of site {', '.join(sorted(unknown_sites))}")
    if failures:
        for failure in failures:
            log(f"FAIL {failure}")
        return 1
    units = layout.units
    corner = tuple(v / units for v in placement[0])
    core = (min(row[0] for row in layout.rows) / units, min(row[1] for row in layout.rows) / units,
            max(row[2] for row in layout.rows) / units,
            max(row[1] / units + sites[row[3]][1] for row in layout.rows))
    report(f"core {core[0]:.2f} {core[1]:.2f} to {core[2]:.2f} {core[3]:.2f} um, "
           f"reserved corner {corner[0]:.2f} {corner[1]:.2f} to {corner[2]:.2f} {corner[3]:.2f} um")
    report(f"not drawn: {', '.join(f'{count:,} {kind}' for kind, count in sorted(skipped.items()))}")

    # Cells outside the units take the unit they drive
    flat = sum(1 for cell in cells.values() if cell[0] is None)
    by_load, waiting = attribute_by_load(cells, memories, layout.nets)
    counts = defaultdict(lambda: [0, 0])
    for cell in cells.values():
        counts[cell[0]][0] += 1
    for key, count in by_load.items():
        counts[key][1] = count
    report(f"{flat:,} cells outside the units: {sum(by_load.values()):,} drive one unit only, "
           f"{counts['other'][0]:,} drawn grey ({waiting:,} of them in loops)")
    report(f"{'unit':28} {'cells':>8} {'by load':>8} {'cell area um2':>14}")
    for key, name, _, _ in UNITS + (OTHER,):
        area = sum((cell[2][2] - cell[2][0]) * (cell[2][3] - cell[2][1]) for cell in cells.values() if cell[0] == key)
        report(f"{name:28} {counts[key][0]:>8,} {counts[key][1]:>8,} {area:>14,.0f}")
    for name, _, box, orientation in sorted(memories):
        report(f"{MEMORIES[name][1]:16} {box[0]:8.1f} {box[1]:8.1f} to {box[2]:8.1f} {box[3]:8.1f} um, {orientation}")

    if args.units_png:
        step = time.time()
        draw_units(args.units_png, layout, cells, memories, pads, bond_pads, corner, core, counts,
                   args.width, source)
        log(f"wrote {args.units_png} in {time.time() - step:.0f} s")

    # Routing density against the free tracks
    step = time.time()
    try:
        tiles, length, capacity, drawn = routing_density(layout, directions, memories, corner, core, args.tile)
    except ParseError as error:
        log(f"FAIL {error}")
        return 1
    used = sum(length[layer] for layer in MAP_LAYERS)
    free = sum(capacity[layer] for layer in MAP_LAYERS)
    use = np.where(free > 0, used / np.maximum(free, 1e-9), np.nan)
    # A layer with under a tenth of its tracks free in a tile counts as blocked there
    full = {layer: full_tracks(layout, directions, layer, args.tile) for layer in SIGNAL_LAYERS}
    report(f"{'layer':8} {'wire m':>8} {'in core m':>10} {'tracks m':>9} {'free m':>7} {'use':>6} {'densest tile':>13}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    for layer in SIGNAL_LAYERS:
        in_core = length[layer].sum() / units / 1e6
        tracks = capacity[layer].sum() / units / 1e6
        all_tracks = core_area * full[layer] / (units * args.tile ** 2) / 1e6
        open_tiles = capacity[layer] > 0.1 * full[layer]
        densest = (length[layer][open_tiles] / capacity[layer][open_tiles]).max() if open_tiles.any() else 0.0
        report(f"{layer:8} {drawn[layer] / 1e6:8.2f} {in_core:10.2f} {all_tracks:9.2f} {tracks:7.2f} "
               f"{100 * in_core / max(tracks, 1e-9):5.1f}% {100 * densest:12.1f}%")
    report(f"Metal2 to Metal5: {100 * used.sum() / free.sum():.1f}% of the free tracks in the core, "
           f"median tile {100 * np.nanmedian(use):.1f}%, densest {100 * np.nanmax(use):.1f}%")

    # Densest tiles and what they lie beside
    tile_cells = defaultdict(lambda: defaultdict(float))
    for cell in cells.values():
        x = (cell[2][0] + cell[2][2]) / 2
        y = (cell[2][1] + cell[2][3]) / 2
        key = (int((y - core[1]) // args.tile), int((x - core[0]) // args.tile))
        tile_cells[key][cell[0]] += (cell[2][2] - cell[2][0]) * (cell[2][3] - cell[2][1])
    order = [tuple(index) for index in np.argwhere(~np.isnan(use))]
    order.sort(key=lambda index: -use[index])
    top_tiles = order[:args.top]
    report(f"densest {len(top_tiles)} tiles of {args.tile:.0f} um, Metal2 to Metal5 use and per layer:")
    for rank, index in enumerate(top_tiles, 1):
        box = tiles[index]
        layers = " ".join(f"M{layer[-1]} blocked" if capacity[layer][index] < 0.1 * full[layer] else
                          f"M{layer[-1]} {100 * length[layer][index] / capacity[layer][index]:.0f}%"
                          for layer in MAP_LAYERS)
        units_here, near = neighbours(box, tile_cells[index], memories, corner)
        report(f"{rank}. x {box[0]:.0f}-{box[2]:.0f} y {box[1]:.0f}-{box[3]:.0f} um: {100 * use[index]:.1f}% "
               f"({layers}); cells {units_here}; beside {near}")
    if args.routing_png:
        regions = [(name, tuple(v / units for v in box)) for name, box in layout.regions]
        draw_routing(args.routing_png, tiles, use, top_tiles, memories, corner, core, regions, args.width, source,
                     args.tile)
        log(f"wrote {args.routing_png}")
    log(f"routing density in {time.time() - step:.0f} s")

    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text("\n".join(summary) + "\n")
    log(f"done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

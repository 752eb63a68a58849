#!/usr/bin/env python3
"""Gate-level X check and memory BIST"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_RESULTS = ROOT / "build/flow/results/ihp-sg13g2/conversano/base"
FINAL_NETLIST = "6_final.v"
DEFAULT_OUT = ROOT / "build/gatesim"
SIMULATOR = ROOT / "tools/gate_sim.sh"

LANES = 4
SYMBOL_CYCLES = 4608

# Length of a BIST run. March C- takes ten operations on each of the 512 words (the 256-word
# feedback store idles through the upper half), one operation a cycle, and the compare stages
# drain for five cycles more: bist_busy is high for 5,125 cycles. The interrupt leaves the
# irq pad three cycles after bist_busy falls, counted from the end of the SPI write that starts
# the BIST. A run of another length has skipped or repeated operations.
BIST_OPERATIONS = 10 * 512
BIST_DRAIN_CYCLES = 5
BIST_BUSY_CYCLES = BIST_OPERATIONS + BIST_DRAIN_CYCLES
BIST_IRQ_CYCLES = BIST_BUSY_CYCLES + 3
PERIOD_NS = 1000.0 / 115.2

KIT_MODELS = [
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]
BENCH_FILES = ["tb/adc_source.sv", "tb/spi_host.sv", "tb/bench_hooks.sv", "tb/gate_tb.sv"]
NETLIST_STUBS = ["tb/bondpad_70x70.sv"]

# Memories in the order of bist_map: lane c's tap store is bit 2c, its sample ring 2c+1,
# and the shared feedback store the last bit
MEMORIES = [f"u_lane[{lane}].u_eq.{store}.u_macro" for lane in range(LANES) for store in ("u_taps", "u_ring")]
MEMORIES.append("u_fb.u_store.u_macro")

# Stuck cells of the faulty BIST runs, one in every memory: memory, word, bit, stuck value
DEFAULT_FAULTS = ["0:0:0:1", "1:511:31:0", "2:100:7:1", "3:257:16:0", "4:33:24:1", "5:346:19:0", "6:480:2:1",
                  "7:129:11:0", "8:255:4:1"]


def lanes(template):
    return [template.format(lane=lane) for lane in range(LANES)]


# Registers of the X check, by unit, named as in the RTL below the core
REGISTERS = [
    ("Reset synchronizer", ["u_test_ctrl.u_reset_sync.meta", "u_test_ctrl.u_reset_sync.released"]),
    ("Test control", ["u_test_ctrl.stagger", "u_test_ctrl.scan_en_retimed"]),
    ("ADC timing", ["u_adc.cycle", "u_adc.adc_bclk", "u_adc.adc_frame", "u_adc.framing", "u_adc.shift_enable",
                    "u_adc.load_enable"]),
    ("Datapath controller", ["u_dp_ctrl.dp_rst_func_n", "u_dp_ctrl.boundary_next", "u_dp_ctrl.running",
                             "u_dp_ctrl.symbol_number", "u_dp_ctrl.lane_active"]),
    ("Memory clear", ["u_dp_ctrl.clear_busy", "u_dp_ctrl.clear_done", "u_dp_ctrl.clear_addr",
                      "u_dp_ctrl.lane_clear_busy", "u_dp_ctrl.lane_clear_addr"]),
    ("Result FIFO pointers", ["u_fifo.write_bin", "u_fifo.write_gray", "u_fifo.level", "u_fifo.u_read_sync.meta",
                              "u_fifo.u_read_sync.q", "u_fifo.read_bin", "u_fifo.read_gray",
                              "u_fifo.u_write_sync.meta", "u_fifo.u_write_sync.q"]),
    ("SPI slave", ["u_spi.count", "u_spi.command", "u_spi.shifter", "u_spi.miso", "u_spi.pending",
                   "u_spi.hold_addr", "u_spi.hold_data", "u_spi.hold_toggle"]),
    ("Registers", ["u_regs.dp_reset", "u_regs.lane_en", "u_regs.irq_level", "u_regs.ien_bist",
                   "u_regs.ien_overflow", "u_regs.bist_start", "u_regs.done_flag", "u_regs.overflow_flag",
                   "u_regs.irq", "u_regs.spi_armed", "u_regs.u_toggle_sync.meta", "u_regs.u_toggle_sync.q",
                   "u_regs.toggle_seen", "u_regs.u_select_sync.meta", "u_regs.u_select_sync.q",
                   "u_regs.select_seen", "u_regs.snap_clear_busy", "u_regs.snap_running", "u_regs.snap_bist_busy",
                   "u_regs.snap_bist_done", "u_regs.snap_bist_fail", "u_regs.snap_overflow", "u_regs.snap_irq",
                   "u_regs.snap_fifo_level", "u_regs.snap_bist_map", "u_regs.merged_done", "u_regs.merged_cycles",
                   "u_regs.symbol_max", "u_regs.loop_max", "u_regs.mu", "u_regs.power_floor", "u_regs.kp_shift",
                   "u_regs.ki_shift", "u_regs.detect_level", "u_regs.cursor", "u_regs.train_len",
                   "u_regs.payload_words", "u_regs.bearing_level"]
     + lanes("u_regs.g_carrier[{lane}].freq_value") + lanes("u_regs.g_carrier[{lane}].spacing_value")),
    ("Memory BIST", ["u_mbist.stepping", "u_mbist.element", "u_mbist.address", "u_mbist.second", "u_mbist.drain",
                     "u_mbist.busy", "u_mbist.done"]
     + [name for stage in ("en_stage", "men_stage", "wen_stage", "ren_stage", "clear_stage", "addr_stage",
                           "value_stage", "check_read", "check", "expect_read", "expect_value", "fail_taps",
                           "fail_ring")
        for name in lanes("u_mbist.g_lane[{lane}]." + stage)]
     + ["u_mbist.fb_en_stage", "u_mbist.fb_men_stage", "u_mbist.fb_wen_stage", "u_mbist.fb_ren_stage",
        "u_mbist.fb_clear_stage", "u_mbist.fb_addr_stage", "u_mbist.fb_value_stage", "u_mbist.fb_check_read",
        "u_mbist.fb_check", "u_mbist.fb_expect_read", "u_mbist.fb_expect", "u_mbist.fb_fail"]),
]

# Pins of the kit cells that the RTL instantiates by name: the clock selects and gates of the
# test control, and the control pins of the nine memories
CELL_PINS = (
    [("Clock selects", f"u_test_ctrl.g_group[{group}].u_clk_mux.u_cell", pins)
     for group in range(4) for pins in (["S"], ["X"])]
    + [("Clock selects", "u_test_ctrl.g_group[2].g_sck.u_sck_mux.u_cell", ["X"])]
    + [("Clock selects", f"u_test_ctrl.g_shift[{group}].u_gate.u_cell", ["GCLK"]) for group in range(4)]
)

OUTPUT_PINS = ["adc_bclk", "adc_frame", "irq", "spi_miso"]

# Flops and latches of the kit, but not its delay cells (dlygate)
FLOP_CELL = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")
# Spare cells, which the census leaves out unless an ECO has joined a spare
# flop's clock pin to a clock net: the others are never clocked
SPARE = re.compile(r"spare_\d+_\d+_\w+$")
SPARE_TIE = re.compile(r"spare_\d+_\d+_tie_\w+$")
CLOCK_PIN = re.compile(r"\.CLK\(\s*(\\\S+|[\w$]+)\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"gate_sim: {message}", flush=True)
    sys.exit(1)


def read_netlist(path):
    """Instances by name, without the escape, with their cell, and the spare flops whose clock pin is on a clock"""
    instances = {}
    clocked_spares = set()
    spare = None
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2).lstrip("\\")
                instances[name] = match.group(1)
                spare = name if SPARE.match(name) and FLOP_CELL.match(match.group(1)) else None
            clock = CLOCK_PIN.search(line) if spare else None
            if clock and not SPARE_TIE.match(clock.group(1).lstrip("\\")):
                clocked_spares.add(spare)
    read_netlist.clocked_spares = clocked_spares
    return instances


def register_name(instance):
    """The register a flop holds: its instance name up to the suffix that synthesis appends"""
    return instance.split("$", 1)[0]


def netlist_ref(instance, pin):
    return f"gate_tb.dut.\\{instance} .{pin}"


def rtl_ref(path):
    return f"gate_tb.dut.{path}"


class Probe:
    def __init__(self, group, name, expression, register):
        self.group = group
        self.name = name
        self.expression = expression
        self.register = register


def netlist_probes(instances):
    """Probes of the netlist: each register's flops, MSB first, and the named cell pins"""
    # Find each register's flops: a one-bit register by its own name, a vector's bits by index
    single = {}
    vectors = defaultdict(dict)
    for instance, cell in instances.items():
        if not FLOP_CELL.match(cell):
            continue
        name = register_name(instance)
        single[name] = instance
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            vectors[match.group(1)][int(match.group(2))] = instance

    probes = []
    missing = []
    for group, names in REGISTERS:
        for name in names:
            key = "u_core." + name
            if key in vectors:
                parts = [netlist_ref(vectors[key][index], "Q") for index in sorted(vectors[key], reverse=True)]
            elif key in single:
                parts = [netlist_ref(single[key], "Q")]
            else:
                missing.append(name)
                continue
            probes.append(Probe(group, name, "{" + ", ".join(parts) + "}", True))
    for instance in sorted(read_netlist.clocked_spares):
        probes.append(Probe("Spare flops on a clock", instance, "{" + netlist_ref(instance, "Q") + "}", True))
    for group, instance, pins in CELL_PINS + memory_pins():
        if "u_core." + instance not in instances:
            missing.append(instance)
            continue
        probes.append(cell_probe(group, instance, pins, lambda pin: netlist_ref("u_core." + instance, pin)))
    if missing:
        fail("the netlist has no " + ", ".join(missing))
    return probes


def rtl_probes():
    probes = []
    for group, names in REGISTERS:
        for name in names:
            probes.append(Probe(group, name, rtl_ref("u_core." + name), True))
    for group, instance, pins in CELL_PINS + memory_pins():
        probes.append(cell_probe(group, instance, pins, lambda pin: rtl_ref(f"u_core.{instance}.{pin}")))
    return probes


def memory_pins():
    """Control pins of every memory; a port's write, read and address pins count only while it is enabled"""
    rows = []
    for memory in MEMORIES:
        rows.append(("Memory ports", memory, ["A_CLK", "A_MEN", "A_BIST_EN", "A_BIST_MEN"]))
        rows.append(("Memory ports", memory, [("A_MEN", ["A_WEN", "A_REN", "A_ADDR"])]))
        rows.append(("Memory ports", memory, [("A_BIST_MEN", ["A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR"])]))
    return rows


def cell_probe(group, instance, pins, reference):
    if isinstance(pins[0], tuple):
        enable, gated = pins[0]
        value = "{" + ", ".join(reference(pin) for pin in gated) + "}"
        expression = f"(({reference(enable)}) === 1'b0 ? '0 : {value})"
        name = f"{instance}.{'/'.join(gated)} while {enable}"
    else:
        expression = "{" + ", ".join(reference(pin) for pin in pins) + "}"
        name = f"{instance}.{'/'.join(pins)}"
    return Probe(group, name, expression, False)


def census_registers(instances):
    """Every flop of the netlist by register, for the count of unknown bits at the end of the X check"""
    registers = defaultdict(list)
    for instance, cell in sorted(instances.items()):
        if FLOP_CELL.match(cell) and (not SPARE.match(instance) or instance in read_netlist.clocked_spares):
            registers[re.sub(r"(\[\d+\])+$", "", register_name(instance))].append(netlist_ref(instance, "Q"))
    return registers


def unit_of(register):
    parts = register.split(".")
    return parts[1] if parts[0] == "u_core" and len(parts) > 2 else "other"


def memory_reference(design, memory):
    if design == "netlist":
        return f"gate_tb.dut.\\u_core.{memory} .i_SRAM_1P_behavioral_bm_bist.memory"
    return rtl_ref(f"u_core.{memory}.i_SRAM_1P_behavioral_bm_bist.memory")


def write_probes(path, design, probes, registers, source):
    """The probe module of one design under test"""
    busy = [probe for probe in probes if probe.name == "u_mbist.busy"][0]
    lines = [
        f"// Probes of the {design}, written by scripts/gate_sim.py from {source}",
        "",
        "module gate_probes;",
        "",
        "  task automatic list();",
    ]
    for probe in probes:
        lines.append(f'    $display("PROBE %s|%s|%0d", "{probe.group}", "{probe.name}", $bits({probe.expression}));')
    lines += ["  endtask", "", "  task automatic check_known();"]
    for probe in probes:
        lines.append(f'    if ($isunknown({probe.expression})) gate_tb.unknown("{probe.name}");')
    lines += ["  endtask", "", "  task automatic count_register_bits(output int known, output int total);",
              "    known = 0;", "    total = 0;"]
    for probe in probes:
        if probe.register:
            lines.append(f"    known += $countbits({probe.expression}, 1'b0, 1'b1);")
            lines.append(f"    total += $bits({probe.expression});")
    lines += ["  endtask", "", "  function automatic logic bist_busy();", f"    return {busy.expression};",
              "  endfunction", "", "  task automatic census();"]
    for register, references in registers.items():
        lines.append(f'    $display("CENSUS %s %0d %0d", "{register}", $countbits({{{", ".join(references)}}}, '
                     f"1'bx, 1'bz), {len(references)});")
    lines += ["  endtask", "", "  task automatic memory_census(input string label, output int total);",
              "    int unknown;", "    total = 0;"]
    for memory in MEMORIES:
        words = 256 if memory.startswith("u_fb") else 512
        lines += ["    unknown = 0;", f"    for (int word = 0; word < {words}; word++)",
                  f"      if ($isunknown({memory_reference(design, memory)}[word]))", "        unknown++;",
                  f'    $display("MEMORY %s %s %0d %0d", label, "{memory}", unknown, {words});',
                  "    total += unknown;"]
    lines += ["  endtask", "", "  // Hold the stuck cell of a faulty run after every write",
              "  always @(negedge gate_tb.clk)", "    if (gate_tb.fault_armed)", "      case (gate_tb.fault_memory)"]
    for index, memory in enumerate(MEMORIES):
        lines.append(f"        {index}: {memory_reference(design, memory)}"
                     "[gate_tb.fault_address][gate_tb.fault_bit] = gate_tb.fault_value;")
    lines += ["        default: ;", "      endcase", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def rtl_files(file_list):
    """The RTL list: one path a line, comments after '#' or '//'"""
    if not file_list.is_file():
        fail(f"no RTL file list {file_list}")
    files = []
    for line in file_list.read_text().splitlines():
        entry = line.split("#")[0].split("//")[0].strip()
        if not entry:
            continue
        path = ROOT / entry
        if not path.is_file():
            path = file_list.parent / Path(entry).name
        if not path.is_file():
            fail(f"{file_list} names {entry}, which does not exist")
        files.append(path)
    if not files:
        fail(f"{file_list} names no file")
    return files


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    models = [kit / model for model in KIT_MODELS]
    for model in models:
        if not model.is_file():
            fail(f"no cell model {model}")
    return models


class Run:
    def __init__(self, name, plusargs, expect_pass=True):
        self.name = name
        self.plusargs = plusargs
        self.expect_pass = expect_pass
        self.lines = []
        self.code = None
        self.wall = 0.0
        self.verdict = None
        self.reason = ""
        self.unknown = []
        self.census = []
        self.probes = []
        self.bist = None
        self.window = None
        self.start = None
        self.scan_out = None
        self.memories = []
        self.notes = []


PATTERNS = {
    "PROBE": re.compile(r"^PROBE (.+)\|(.+)\|(\d+)$"),
    "START": re.compile(r"^START known (\d+) of (\d+)$"),
    "UNKNOWN": re.compile(r"^UNKNOWN (.+) first (\d+) last (\d+) cycles (\d+)$"),
    "CENSUS": re.compile(r"^CENSUS (\S+) (\d+) (\d+)$"),
    "BIST": re.compile(r"^BIST status ([0-9a-f]{8}) map ([0-9a-f]{3}) expected ([0-9a-f]{3}) busy (\d+) irq (\d+)$"),
    "WINDOW": re.compile(r"^WINDOW cycles (\d+)$"),
    "MEMORY": re.compile(r"^MEMORY (\S+) (\S+) (\d+) (\d+)$"),
    "SCAN_OUT": re.compile(r"^SCAN_OUT high cycles (\d+) first (\d+) bits ([0-9a-f]{2}) unknown cycles (\d+)$"),
    "GATE": re.compile(r"^GATE (PASS|FAIL)(?: (.*))?$"),
}


def parse_line(run, line):
    """Take one line of the testbench; a line that starts with a result keyword must parse"""
    keyword = line.split(" ", 1)[0]
    if keyword not in PATTERNS:
        if line.startswith("["):
            run.notes.append(line)
        return True
    match = PATTERNS[keyword].match(line)
    if not match:
        return False
    if keyword == "PROBE":
        run.probes.append((match.group(1), match.group(2), int(match.group(3))))
    elif keyword == "START":
        run.start = (int(match.group(1)), int(match.group(2)))
    elif keyword == "UNKNOWN":
        run.unknown.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
    elif keyword == "CENSUS":
        run.census.append((match.group(1), int(match.group(2)), int(match.group(3))))
    elif keyword == "BIST":
        run.bist = {"status": int(match.group(1), 16), "map": int(match.group(2), 16),
                    "expected": int(match.group(3), 16), "busy": int(match.group(4)), "irq": int(match.group(5))}
    elif keyword == "MEMORY":
        run.memories.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    elif keyword == "SCAN_OUT":
        run.scan_out = (int(match.group(1)), int(match.group(2)), int(match.group(3), 16), int(match.group(4)))
    elif keyword == "WINDOW":
        run.window = int(match.group(1))
    elif keyword == "GATE":
        run.verdict = match.group(1)
        run.reason = match.group(2) or ""
    return True


def simulate(run, file_list, folder, timeout, simulator):
    """One run of the simulator, with the testbench's notes shown as they come"""
    log_path = folder / (re.sub(r"[^A-Za-z0-9_.]+", "_", run.name) + ".log")
    command = [str(simulator), str(file_list), "gate_tb"] + run.plusargs
    print(f"gate_sim: {run.name}: {' '.join(run.plusargs)}", flush=True)
    started = time.monotonic()
    unparsed = []
    expired = threading.Event()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=folder)

        # Stop a run that outlives its time, even one that prints nothing
        def expire():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, expire)
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            if not parse_line(run, line):
                unparsed.append(line)
            if line.startswith(("[", "GATE", "BIST")):
                print(f"  {line}", flush=True)
        process.wait()
        timer.cancel()
    run.code = process.returncode
    run.wall = time.monotonic() - started
    if unparsed:
        run.verdict = "FAIL"
        run.reason = f"unparsed line: {unparsed[0]}"
    if expired.is_set():
        run.verdict = "FAIL"
        run.reason = f"time-out after {timeout:.0f} s"
    return log_path


def judge(run, log_path):
    """Whether a run ended as it should; a run that did not end with its own verdict fails"""
    passed = run.code == 0 and run.verdict == "PASS" and run.start is not None and run.window is not None
    if run.expect_pass:
        ok = passed
        detail = "passed" if ok else f"failed: {run.reason or f'exit {run.code}, no verdict'}"
    else:
        ok = run.verdict == "FAIL" and run.code != 0 and (run.unknown or run.bist)
        detail = (f"failed as it must ({run.reason})" if ok
                  else f"did not fail as it must: exit {run.code}, verdict {run.verdict}")
    print(f"gate_sim: {run.name} {detail}, {run.wall:.1f} s", flush=True)
    if not ok:
        print(f"gate_sim: last lines of {log_path}:", flush=True)
        for line in log_path.read_text().splitlines()[-15:]:
            print(f"  | {line}", flush=True)
    return ok


def compact(names):
    """Names with their instance indices folded, and the unit's prefix said once"""
    counts = defaultdict(int)
    for name in names:
        counts[re.sub(r"\[\d+\]", "[*]", name)] += 1
    folded = [name + (f" (x{count})" if count > 1 else "") for name, count in counts.items()]
    prefixes = {name.split(".", 1)[0] for name in folded}
    if len(prefixes) == 1 and all("." in name for name in folded):
        prefix = prefixes.pop()
        return f"{prefix}: " + ", ".join(name.split(".", 1)[1] for name in folded)
    return ", ".join(folded)


def probe_table(run):
    rows = ["| Unit | Signals | Bits |", "|---|---|---|"]
    groups = defaultdict(list)
    for group, name, bits in run.probes:
        groups[group].append((name, bits))
    rows.append(f"| Chip outputs | {compact(OUTPUT_PINS)} | {len(OUTPUT_PINS)} |")
    for group, members in groups.items():
        rows.append(f"| {group} | {compact([name for name, _ in members])} | {sum(bits for _, bits in members)} |")
    return rows


def census_table(run):
    units = defaultdict(lambda: [0, 0, []])
    for register, unknown, total in run.census:
        entry = units[unit_of(register)]
        entry[0] += total
        entry[1] += unknown
        if unknown:
            entry[2].append(f"{register.split('.', 1)[-1]} ({unknown})")
    rows = ["| Unit | Flops | Unknown | Registers holding them |", "|---|---|---|---|"]
    for unit in sorted(units):
        total, unknown, holders = units[unit]
        shown = ", ".join(holders[:6]) + (f" and {len(holders) - 6} more" if len(holders) > 6 else "")
        rows.append(f"| {unit} | {total} | {unknown} | {shown or '-'} |")
    return rows


def named(path):
    """A file by its name and SHA-256, as the hand-off manifest names it"""
    path = Path(path)
    if not path.is_file():
        return f"`{path.name}`"
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return f"`{path.name}` (SHA-256 {digest.hexdigest()})"


def write_results(path, title, design, source, runs, extra):
    lines = [f"# {title}", "", f"Design under test: {design}, {named(source)}.", "",
             "| Run | Result | Simulated cycles | Wall time |", "|---|---|---|---|"]
    for run in runs:
        verdict = "passed" if run.verdict == "PASS" else f"failed ({run.reason})"
        if not run.expect_pass:
            verdict += ", as it must"
        lines.append(f"| {run.name} | {verdict} | {run.window if run.window is not None else '-'} | "
                     f"{run.wall:.1f} s |")
    lines += [""] + extra
    path.write_text("\n".join(lines) + "\n")


def print_table(rows):
    cells = [[cell.strip() for cell in row.strip("|").split("|")] for row in rows if not row.startswith("|---")]
    widths = [max(len(row[column]) for row in cells) for column in range(len(cells[0]))]
    for row in cells:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)), flush=True)


def prepare(args, check):
    """File list and probes of the design under test, in the run folder"""
    if args.rtl:
        design = "rtl"
        source = Path(args.rtl).resolve()
        design_files = rtl_files(source)
        probes = rtl_probes()
        registers = {}
        print(f"gate_sim: {check} on the RTL of {source}", flush=True)
    else:
        design = "netlist"
        source = Path(args.netlist).resolve()
        if source.is_dir():
            source = source / FINAL_NETLIST
        if not source.is_file():
            fail(f"no netlist {source}")
        print(f"gate_sim: {check} on the netlist {source}", flush=True)
        instances = read_netlist(source)
        probes = netlist_probes(instances)
        registers = census_registers(instances) if check == "xcheck" else {}
        flop_count = sum(len(references) for references in registers.values())
        print(f"gate_sim: {len(instances)} instances, {len(probes)} probes"
              + (f", {flop_count} flops in the census" if registers else ""), flush=True)
        design_files = [source] + [ROOT / stub for stub in NETLIST_STUBS]
    folder = Path(args.out).resolve() / f"{check}_{design}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    probe_file = folder / "gate_probes.sv"
    write_probes(probe_file, design, probes, registers, source)
    bench = [ROOT / name for name in BENCH_FILES]
    for path in bench:
        if not path.is_file():
            fail(f"no bench file {path}")
    file_list = folder / "files.txt"
    file_list.write_text("\n".join(str(path) for path in kit_models() + design_files + bench + [probe_file]) + "\n")
    return design, source, folder, file_list


def limit_us(cycles):
    return f"+limit_us={(cycles * PERIOD_NS / 1000.0) * 1.5 + 50.0:.0f}"


def run_xcheck(args):
    design, source, folder, file_list = prepare(args, "xcheck")
    runs = [Run("xcheck", ["+test=xcheck", f"+cycles={args.cycles}", limit_us(args.cycles)]),
            Run("xcheck without reset", ["+test=xcheck", "+no_reset", "+cycles=2000", limit_us(2000)], False)]
    results = []
    for run in runs:
        log_path = simulate(run, file_list, folder, args.timeout, args.simulator)
        results.append(judge(run, log_path))
    main = runs[0]

    extra = [f"The X check starts from all-X, applies the chip reset for 100 ns with clk at 115.2 MHz and "
             f"tclk, test_mode and scan_en low, and samples every probe below at every falling clk edge "
             f"for {main.window} cycles after the reset ends: through the memory clear, the datapath start "
             f"at the first symbol boundary (cycle {SYMBOL_CYCLES}), a datapath reset, and a second memory "
             f"clear and start with all four lanes enabled and the ADC lines at 0. "
             f"A second run without the chip reset must fail.", ""]
    if main.start:
        extra += [f"Probed register bits known before the reset: {main.start[0]} of {main.start[1]}.", ""]
    extra += ["## Signals checked", ""] + probe_table(main) + [""]
    extra += ["## Unknown values found", ""]
    if main.unknown:
        extra += ["| Signal | First cycle | Last cycle | Cycles |", "|---|---|---|---|"]
        extra += [f"| {name} | {first} | {last} | {cycles} |" for name, first, last, cycles in main.unknown]
    else:
        extra += ["None."]
    if main.memories:
        labels = list(dict.fromkeys(label for label, _, _, _ in main.memories))
        extra += ["", "## Memory words unknown", "",
                  "Every word of the nine memories must be known after the first memory clear and at the end "
                  "of the window.", "",
                  "| Memory | Words | " + " | ".join(f"Unknown {label.replace('_', ' ')}" for label in labels) + " |",
                  "|---|---|" + "---|" * len(labels)]
        for memory in MEMORIES:
            counts = {label: unknown for label, name, unknown, _ in main.memories if name == memory}
            words = [total for _, name, _, total in main.memories if name == memory][0]
            extra.append(f"| {memory} | {words} | " + " | ".join(str(counts.get(label, "-")) for label in labels)
                         + " |")
    if main.census:
        extra += ["", "## Unknown flop bits at the end of the window, by unit (not judged)", ""]
        extra += census_table(main)
    if main.scan_out and (main.scan_out[0] or main.scan_out[3]):
        extra += ["", "## Other findings (not judged)", "",
                  f"scan_out was nonzero in functional mode in {main.scan_out[0]} of {main.window} cycles, "
                  f"first at cycle {main.scan_out[1]}, on bits 0x{main.scan_out[2]:02X}, and unknown in "
                  f"{main.scan_out[3]} cycles. It follows the last flop of each chain, and the interface gives "
                  f"it no function outside shift."]
    results_path = Path(args.out).resolve() / f"xcheck_{design}.md"
    write_results(results_path, "X check after reset", design, source, runs, extra)

    print("gate_sim: results", flush=True)
    print_table(["| Run | Result | Cycles | Unknown probes | Wall |"]
                + [f"| {run.name} | {run.verdict} | {run.window} | {len(run.unknown)} | {run.wall:.1f} s |"
                   for run in runs])
    if main.census:
        unknown_bits = sum(unknown for _, unknown, _ in main.census)
        total_bits = sum(total for _, _, total in main.census)
        print(f"gate_sim: {unknown_bits} of {total_bits} flops unknown at the end (not judged)", flush=True)
    if main.scan_out and (main.scan_out[0] or main.scan_out[3]):
        print(f"gate_sim: scan_out nonzero in functional mode in {main.scan_out[0]} cycles, bits "
              f"{main.scan_out[2]:02x}, unknown in {main.scan_out[3]} cycles (not judged)", flush=True)
    print(f"gate_sim: results in {results_path}", flush=True)
    return all(results)


def parse_fault(text):
    match = re.match(r"^(\d+):(\d+):(\d+):([01])$", text)
    if not match:
        fail(f"a fault is MEMORY:WORD:BIT:VALUE, not {text}")
    return [int(value) for value in match.groups()]


def run_bist(args):
    design, source, folder, file_list = prepare(args, "bist")
    cycles = 2 * 512 + 3 * 5126
    runs = [Run("bist", ["+test=bist", limit_us(cycles)])]
    for text in args.fault or DEFAULT_FAULTS:
        memory, word, bit, value = parse_fault(text)
        runs.append(Run(f"bist with {MEMORIES[memory]} word {word} bit {bit} stuck at {value}",
                        ["+test=bist", limit_us(cycles), f"+fault_memory={memory}", f"+fault_address={word}",
                         f"+fault_bit={bit}", f"+fault_value={value}"]))
    results = []
    for run in runs:
        log_path = simulate(run, file_list, folder, args.timeout, args.simulator)
        ok = judge(run, log_path)
        if ok and run.bist is None:
            print(f"gate_sim: {run.name} gave no BIST result", flush=True)
            ok = False
        if ok and (run.bist["busy"], run.bist["irq"]) != (BIST_BUSY_CYCLES, BIST_IRQ_CYCLES):
            run.verdict = "FAIL"
            run.reason = (f"bist_busy for {run.bist['busy']} cycles and irq after {run.bist['irq']}, "
                          f"expected {BIST_BUSY_CYCLES} and {BIST_IRQ_CYCLES}")
            print(f"gate_sim: {run.name} failed: {run.reason}", flush=True)
            ok = False
        results.append(ok)

    table = ["| Run | STATUS | bist_fail | bist_map | Expected map | BIST busy cycles | Cycles to irq | Wall |",
             "|---|---|---|---|---|---|---|---|"]
    for run in runs:
        if run.bist:
            status = run.bist["status"]
            table.append(f"| {run.name} | 0x{status:08X} | {(status >> 4) & 1} | 0x{run.bist['map']:03X} | "
                         f"0x{run.bist['expected']:03X} | {run.bist['busy']} | {run.bist['irq']} | "
                         f"{run.wall:.1f} s |")
        else:
            table.append(f"| {run.name} | - | - | - | - | - | - | {run.wall:.1f} s |")
    extra = ["The BIST is started by an SPI write of CONTROL.bist_start after the memory clear, with "
             "IRQ_CTRL.ien_bist set, and waited for by the interrupt. A faulty run holds one cell of one "
             "memory's array at a stuck value; it passes only when STATUS shows bist_fail and exactly that "
             "memory's bit of bist_map, and every run passes only when bist_busy is high for "
             f"{BIST_BUSY_CYCLES} cycles (ten March C- operations on each of 512 words and "
             f"{BIST_DRAIN_CYCLES} cycles of compare drain) and irq rises {BIST_IRQ_CYCLES} cycles after "
             "the end of the SPI write.", "",
             "## Results", ""] + table + ["", "Memories by bist_map bit: " +
                                          ", ".join(f"{index} {memory}" for index, memory in enumerate(MEMORIES))
                                          + "."]
    results_path = Path(args.out).resolve() / f"bist_{design}.md"
    write_results(results_path, "Memory BIST", design, source, runs, extra)

    print("gate_sim: results", flush=True)
    rows = ["| Fault | STATUS | bist_map | Expected | Busy cycles | Cycles to irq | Wall |"]
    for run in runs:
        fault = run.name.split(" with ", 1)[1].split(" word")[0] if " with " in run.name else "none"
        if run.bist:
            rows.append(f"| {fault} | {run.bist['status']:08x} | {run.bist['map']:03x} | {run.bist['expected']:03x} | "
                        f"{run.bist['busy']} | {run.bist['irq']} | {run.wall:.1f} s |")
        else:
            rows.append(f"| {fault} | - | - | - | - | - | {run.wall:.1f} s |")
    print_table(rows)
    print(f"gate_sim: results in {results_path}", flush=True)
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["xcheck", "bist"])
    parser.add_argument("--netlist", default=str(DEFAULT_RESULTS),
                        help=f"netlist, or a results folder with {FINAL_NETLIST} (default {DEFAULT_RESULTS})")
    parser.add_argument("--rtl", nargs="?", const=str(ROOT / "rtl/files.f"),
                        help="run on the RTL of this file list instead (default rtl/files.f)")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help=f"output folder (default {DEFAULT_OUT})")
    parser.add_argument("--cycles", type=int, default=4 * SYMBOL_CYCLES,
                        help="cycles of the X check after the reset (default 18432)")
    parser.add_argument("--fault", action="append",
                        help="stuck cell MEMORY:WORD:BIT:VALUE of a faulty BIST run, by bist_map bit "
                             f"(default {' and '.join(DEFAULT_FAULTS)})")
    parser.add_argument("--timeout", type=float, default=900.0, help="wall seconds a run (default 900)")
    parser.add_argument("--simulator", default=str(SIMULATOR), help=f"simulation script (default {SIMULATOR})")
    args = parser.parse_args()
    if args.cycles < 3 * SYMBOL_CYCLES:
        fail(f"the X check needs at least {3 * SYMBOL_CYCLES} cycles to cover two datapath starts")
    if not Path(args.simulator).is_file():
        fail(f"no simulation script {args.simulator}")

    ok = run_xcheck(args) if args.check == "xcheck" else run_bist(args)
    print(f"gate_sim: {args.check} {'PASSED' if ok else 'FAILED'}", flush=True)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()

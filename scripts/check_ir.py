#!/usr/bin/env python3
"""Static IR drop of the core rails"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/conversano/base"
SCRIPT = ROOT / "flow/final_ir.tcl"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
OPENROAD = os.environ.get("OPENROAD", "openroad")

# Typical corner, as sign-off's power check uses
STDCELL_LIB = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
IO_LIB = KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
SRAM_LIB = str(KIT / "sg13g2_sram/lib/{}_typ_1p20V_25C.lib")
WIRE_RC = FLOW_HOME / "platforms/ihp-sg13g2/setRC.tcl"

BENCH_FILES = ["tb/adc_source.sv", "tb/spi_host.sv", "tb/result_board.sv", "tb/conversano_tb.sv"]
MODELS = [
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]
SAIF_SCOPE = "ir_trace/bench/dut"
SUPPLY_PADS = 5
SYMBOL_FRAMES = 18
FLOP_MATCH = 0.95
CLOCK_SLOW = 0.01

# Dump the bench's activity once every carrier has sent its burst start word, so that the
# span holds only the four carriers adapting. With +frames=N the dump starts at the next frame
# boundary instead and the run stops N frames later, before the bench ends.
TRACE_TOP = """// Workload activity of the chip testbench, written by scripts/check_ir.py
module ir_trace;
  conversano_tb bench ();
  string path;
  int frames;
  int frames_begun;

  // Count the frames that the chip's cycle counter has begun since the chip reset
  always @(negedge bench.rst_n)
    frames_begun = 0;
  always @(negedge bench.clk)
    if (bench.dut.u_core.u_adc.cycle[7:0] == 8'd0)
      frames_begun++;

  initial begin
    if (!$value$plusargs("saif=%s", path))
      path = "workload.saif";
    wait (bench.board.received_by_carrier[0] > 0 && bench.board.received_by_carrier[1] > 0
          && bench.board.received_by_carrier[2] > 0 && bench.board.received_by_carrier[3] > 0);
    if ($value$plusargs("frames=%d", frames)) begin
      @(negedge bench.clk iff bench.dut.u_core.u_adc.cycle[7:0] == 8'd255);
      $display("ir_trace: activity from %0.3f ns, frame %0d after the reset, frame %0d of the symbol",
               $realtime, frames_begun, ((bench.dut.u_core.u_adc.cycle + 1) % 4608) / 256);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      repeat (256 * frames)
        @(negedge bench.clk);
      $display("ir_trace: activity to %0.3f ns, cycle %0d, bench %s", $realtime,
               bench.dut.u_core.u_adc.cycle, bench.failed ? "failed" : "running");
      #1 $finish;
    end
    else begin
      $display("ir_trace: activity from %0.3f ns", $realtime);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end
endmodule
"""


class InputError(Exception):
    pass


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


def escaped(name):
    """Pattern that matches exactly one flat name"""
    return name.replace("[", "\\[").replace("]", "\\]")


def hierarchy(name):
    """Parts of a flat instance name, split at the dots outside brackets"""
    return re.split(r"\.(?![^\[]*\])", name)


def read_lef_pins(paths):
    """Output pins and class of each macro"""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"class": "", "outputs": []})
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro["outputs"].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def sequential_cells(path):
    """Cells of a Liberty file that hold a flop or a latch"""
    cells = set()
    current = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            current = found.group(1)
        elif current and re.match(r"\s*(ff|latch)\s*\(", line):
            cells.add(current)
    return cells


def read_components(path):
    """Instances, their masters and the input ports of a DEF"""
    text = Path(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path} has no COMPONENTS")
    for found in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        components[plain(found.group(1))] = found.group(2)
    inputs = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for statement in (section.group(1) if section else "").split(";"):
        found = re.match(r"\s*- (\S+) .*?\+ DIRECTION INPUT", statement, re.S)
        if found and not re.search(r"USE (POWER|GROUND)", statement):
            inputs.append(plain(found.group(1)))
    return components, inputs


def read_chains(path):
    """Flops and lockup latches of each shift group"""
    groups = {}
    group = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        found = re.match(r"chain (\d+) group (\d+) ", line)
        if found:
            group = int(found.group(2))
            groups.setdefault(group, [])
            continue
        found = re.match(r"\s+(flop|lockup) (\S+)$", line)
        if found and group is not None:
            groups[group].append(found.group(2))
        elif line.strip():
            raise InputError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    return groups


def read_saif(path):
    """Time at one and toggle count of every net, by its path; any line not understood is an error"""
    nets = {}
    duration = None
    stack = []
    kinds = []
    net = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\).*?\(TC (\d+)\)\)$")
    header = re.compile(r'\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER) .*\)$')
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            found = net.match(text)
            if found and kinds:
                nets["/".join(stack + [plain(found.group(1))])] = (int(found.group(2)), int(found.group(3)))
            elif text.startswith("(INSTANCE ") and kinds:
                stack.append(plain(text.split()[1]))
                kinds.append("instance")
            elif text in ("(SAIFILE", "(NET", "(PORT"):
                kinds.append("group")
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text == ")" and kinds:
                if kinds.pop() == "instance":
                    stack.pop()
            elif text == "(TIMESCALE 1ps)" or header.match(text) or text.startswith("//") or not text:
                continue
            else:
                raise InputError(f"{path}:{number}: line not understood: {text[:80]}")
    if duration is None or kinds:
        raise InputError(f"{path} is not a complete SAIF file")
    return nets, duration


def run(command, log, env=None, cwd=ROOT):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=cwd).returncode


def build_bench(work, jobs):
    """Build the bench under the trace top, once for the workload run and its frames"""
    bench = work / "bench"
    bench.mkdir(parents=True, exist_ok=True)
    top = bench / "ir_trace.sv"
    top.write_text(TRACE_TOP)
    rtl = [line.split("#")[0].split("//")[0].strip() for line in (ROOT / "rtl/files.f").read_text().splitlines()]
    rtl = [path for path in rtl if path]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MODDUP",
               "-DFUNCTIONAL", "--assert", "--x-initial", "unique", "--x-assign", "unique", "--trace-saif",
               "--trace-underscore", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Irtl",
               "--top-module", "ir_trace", "--Mdir", str(bench / "obj"), "-o", "bench",
               *rtl, *map(str, MODELS), *BENCH_FILES, str(top)]
    print(f"check_ir: building the traced bench in {bench}", flush=True)
    if run(command, bench / "build.log") != 0:
        raise InputError(f"the traced bench did not build, see {bench / 'build.log'}")
    return bench


def bench_run(bench, name, period, extra=()):
    """Run the workload with a SAIF dump and return the SAIF and the log's text"""
    saif = bench / f"{name}.saif"
    saif.unlink(missing_ok=True)
    log = bench / f"{name}.log"
    code = run([str(bench / "obj/bench"), "+test=workload", "+seed=1", f"+period_ns={period}", f"+saif={saif}",
                *extra], log)
    return saif, code, log.read_text()


def trace_workload(bench, period):
    """Run the whole workload, and return its SAIF and the start of its span in ns"""
    print("check_ir: running the workload (+test=workload) with a SAIF dump", flush=True)
    saif, code, text = bench_run(bench, "workload", period)
    log = bench / "workload.log"
    if code != 0 or not re.search(r"^BENCH PASS$", text, re.M) or not saif.is_file():
        raise InputError(f"the workload run did not pass or wrote no SAIF, see {log}")
    start = re.search(r"^ir_trace: activity from ([0-9.]+) ns$", text, re.M)
    if not start:
        raise InputError(f"the workload run never had all four carriers running, see {log}")
    return saif, float(start.group(1))


def frame_runs(bench, frames, period):
    """The SAIF and start of each frame run, each checked to end a whole number of frames after the first's start"""
    runs = []
    for count in range(1, frames + 2):
        saif = bench / f"frames_{count}.saif"
        log = bench / f"frames_{count}.log"
        if not log.is_file():
            raise InputError(f"no log of the run over {count} frames, {log}")
        text = log.read_text()
        start = re.search(r"^ir_trace: activity from ([0-9.]+) ns, frame (\d+) after the reset, "
                          r"frame (\d+) of the symbol$", text, re.M)
        end = re.search(r"^ir_trace: activity to ([0-9.]+) ns, cycle (\d+), bench (\w+)$", text, re.M)
        if not start or not end:
            raise InputError(f"the run over {count} frames did not reach its end, see {log}")
        if end.group(3) != "running" or re.search(r"^\[.*\] error: |%Error|%Fatal", text, re.M):
            raise InputError(f"the bench failed in the run over {count} frames, see {log}")
        if int(end.group(2)) % 256 != 255:
            raise InputError(f"the run over {count} frames ended in frame cycle {int(end.group(2)) % 256}, see {log}")
        if not saif.is_file():
            raise InputError(f"the run over {count} frames wrote no SAIF, see {log}")
        expected = float(start.group(1)) + count * 256 * period
        if abs(float(end.group(1)) - expected) > 0.01:
            raise InputError(f"the run over {count} frames ended at {end.group(1)} ns, not {expected:.3f} ns")
        if runs and start.groups() != runs[0]["start"]:
            raise InputError(f"the runs over 1 and {count} frames started apart, see {log}")
        runs.append({"saif": saif, "start": start.groups()})
    return runs


def write_activity(path, nets, window_ns, source, components, inputs, macros, sequential):
    """Activity of the registers, memory outputs and input ports from the workload, as power commands"""
    def activity(key):
        high, toggles = nets[key]
        return toggles / window_ns, min(1.0, high / 1000.0 / window_ns)

    lines = ["# Workload activity, written by scripts/check_ir.py from " + source,
             "set_power_activity -input -density 0.0 -duty 0.5"]
    for port in inputs:
        key = f"{SAIF_SCOPE}/{port}"
        if key in nets:
            density, duty = activity(key)
            lines.append(f"set_power_activity -input_ports [get_ports {{{escaped(port)}}}] "
                         f"-density {density:.6g} -duty {duty:.4f}")
    flops = matched = memories = toggles = 0
    for name, master in components.items():
        outputs = macros.get(master, {}).get("outputs", [])
        if master in sequential:
            flops += 1
            key = f"{SAIF_SCOPE}/" + "/".join(hierarchy(re.sub(r"\$.*$", "", name)))
            if key not in nets:
                continue
            matched += 1
            toggles += nets[key][1]
            density, duty = activity(key)
            for pin in outputs:
                pin_duty = 1.0 - duty if pin.endswith("_N") else duty
                lines.append(f"set_power_activity -pins [get_pins {{{escaped(name)}/{pin}}}] "
                             f"-density {density:.6g} -duty {pin_duty:.4f}")
        elif macros.get(master, {}).get("class") == "BLOCK":
            for pin in outputs:
                key = f"{SAIF_SCOPE}/" + "/".join(hierarchy(name)) + "/" + pin
                if key in nets:
                    memories += 1
                    density, duty = activity(key)
                    lines.append(f"set_power_activity -pins [get_pins {{{escaped(name)}/{pin}}}] "
                                 f"-density {density:.6g} -duty {duty:.4f}")
    path.write_text("\n".join(lines) + "\n")
    return flops, matched, memories, toggles


def workload_activity(path, saif, start_ns, components, inputs, macros, sequential):
    """Activity of the workload's whole span"""
    nets, duration = read_saif(saif)
    window_ns = duration / 1000.0 - start_ns
    if window_ns < 1000.0:
        raise InputError(f"the activity span of {saif} is only {window_ns:.0f} ns")
    flops, matched, memories, _ = write_activity(path, nets, window_ns, str(saif), components, inputs, macros,
                                                 sequential)
    return flops, matched, memories, window_ns


def frame_activity(work, runs, period, components, inputs, macros, sequential):
    """Activity of each frame, as the difference of the runs that end either side of it"""
    frame_ns = 256 * period
    windows = []
    earlier, earlier_duration = read_saif(runs[0]["saif"])
    start_ns = float(runs[0]["start"][0])
    after_reset = int(runs[0]["start"][1])
    of_symbol = int(runs[0]["start"][2])
    for number, run in enumerate(runs[1:], 1):
        later, later_duration = read_saif(run["saif"])
        window_ns = (later_duration - earlier_duration) / 1000.0
        if abs(window_ns - frame_ns) > 2.0:
            raise InputError(f"window {number} spans {window_ns:.3f} ns, not one frame of {frame_ns:.3f} ns "
                             f"({run['saif']})")
        if later.keys() != earlier.keys():
            raise InputError(f"{run['saif']} and the run before it dump different nets")

        # Compare the chip's nets only, since the trace top's own count of frames differs by run
        nets = {}
        for key, (high, count) in later.items():
            if not key.startswith(SAIF_SCOPE + "/"):
                continue
            high_before, count_before = earlier[key]
            if high < high_before or count < count_before:
                raise InputError(f"{key} has less activity in {run['saif']} than in the run before it, "
                                 f"so the runs differ")
            nets[key] = (high - high_before, count - count_before)
        path = work / f"activity_window{number}.tcl"
        flops, matched, memories, toggles = write_activity(path, nets, window_ns, f"{run['saif']} less the run "
                                                           f"before it", components, inputs, macros, sequential)
        if matched < FLOP_MATCH * flops:
            raise InputError(f"only {matched} of {flops} registers found in {run['saif']}")
        if toggles == 0:
            raise InputError(f"window {number} has no register activity ({run['saif']})")
        windows.append({"number": number, "activity": path, "toggles": toggles,
                        "start_ns": start_ns + number * frame_ns, "after_reset": after_reset + number,
                        "of_symbol": (of_symbol + number) % SYMBOL_FRAMES})
        earlier, earlier_duration = later, later_duration
    return windows


def power_step(work, mode, env_common, extra, threads):
    """Run the power step of the flow script for one mode and return its power file"""
    power = work / f"power_{mode}.tsv"
    power.unlink(missing_ok=True)
    env = dict(os.environ, **env_common, IR_STEP="power", IR_POWER=str(power), **extra)
    log = work / f"power_{mode}.log"
    started = time.time()
    code = run([OPENROAD, "-no_init", "-threads", str(threads), "-exit", str(SCRIPT)], log, env=env)
    text = log.read_text()
    total = re.search(r"^final_ir: \S+ power ([0-9.]+) mW", text, re.M)
    if code != 0 or not total or not power.is_file():
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        raise InputError(f"power of {mode} failed: {(errors or ['no power written'])[0]}, see {log}")
    if float(total.group(1)) <= 0.0:
        raise InputError(f"power of {mode} is zero, see {log}")
    missing = len(re.findall(r"STA-0363", text))
    if missing:
        raise InputError(f"{missing} pins of the activity of {mode} are not in the layout, see {log}")
    clocks = re.search(r"^final_ir: (\d+) of (\d+) register clock pins too slow", text, re.M)
    if not clocks:
        raise InputError(f"no count of the register clock pins of {mode}, see {log}")
    print(f"check_ir: {mode} power {float(total.group(1)):.2f} mW before scaling ({time.time() - started:.0f} s)",
          flush=True)
    return power, int(clocks.group(1)), int(clocks.group(2))


def window_name(window):
    return (f"window {window['number']}, frame {window['after_reset']} after the reset (frame {window['of_symbol']} "
            f"of its symbol) from {window['start_ns'] / 1000.0:.3f} us")


def window_session(work, index, windows, env_common, period):
    """Power of several windows in one session of the flow script"""
    files = [work / f"power_window{window['number']}.tsv" for window in windows]
    for path in files:
        path.unlink(missing_ok=True)
    env = dict(os.environ, **env_common, IR_STEP="power", IR_MODE="func", IR_PERIOD=str(period),
               IR_ACTIVITY=" ".join(str(window["activity"]) for window in windows),
               IR_POWER=" ".join(str(path) for path in files))
    log = work / f"power_windows{index}.log"
    code = run([OPENROAD, "-no_init", "-threads", "1", "-exit", str(SCRIPT)], log, env=env)
    text = log.read_text()
    if code != 0:
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        raise InputError(f"power of windows failed: {(errors or ['exit ' + str(code)])[0]}, see {log}")
    missing = len(re.findall(r"STA-0363", text))
    if missing:
        raise InputError(f"{missing} pins of the window activity are not in the layout, see {log}")
    for window, path in zip(windows, files):
        found = re.search(rf"^final_ir: func power ([0-9.]+) mW in {re.escape(str(path))}, "
                          rf"west half of the core ([0-9.]+) mW$", text, re.M)
        if not found or not path.is_file():
            raise InputError(f"no power of window {window['number']}, see {log}")
        window.update(power=path, power_mw=float(found.group(1)), west_mw=float(found.group(2)))
        if window["west_mw"] <= 0.0:
            raise InputError(f"window {window['number']} has no power in the west half, see {log}")


def grid_step(work, rail, scenarios, env_common, args):
    """Solve one rail for every scenario and return what the flow script and the solver printed"""
    env = dict(os.environ, **env_common, IR_STEP="grid", IR_RAILS=rail, IR_SUPPLY=str(args.supply),
               IR_SCALE=str(args.scale), IR_FEED=" ".join(args.feed or []),
               IR_SCENARIOS=" ".join(f"{name} {path}" for name, path in scenarios))
    log = work / f"grid_{rail}.log"
    started = time.time()
    code = run([OPENROAD, "-no_init", "-threads", "2", "-exit", str(SCRIPT)], log, env=env)
    text = log.read_text()
    print(f"check_ir: {rail} solved for {len(scenarios)} cases ({time.time() - started:.0f} s)", flush=True)
    return code, text, log


def parse_grid(text, rail):
    """Fed pads and, per scenario, the solver's worst drop"""
    pads = re.findall(rf"^final_ir: pad {rail} (\S+) (\S+) fed at \(([-0-9.]+), ([-0-9.]+)\)", text, re.M)
    solved = {}
    blocks = re.split(r"^final_ir: solve ", text, flags=re.M)[1:]
    for block in blocks:
        head = re.match(rf"(\S+) {rail}, (\d+) instances, ([0-9.]+) mW, pads ([0-9.]+) mW left out", block)
        drop = re.search(r"Worstcase IR drop: ([-0-9.e+]+) V", block)
        if head and drop:
            solved[head.group(1)] = {"instances": int(head.group(2)), "power_mw": float(head.group(3)),
                                     "pads_mw": float(head.group(4)), "drop_v": float(drop.group(1))}
    return pads, solved


def worst_pin(path, rail, supply):
    """Instance pin of the largest drop in a solver voltage file"""
    worst = None
    with open(path) as stream:
        next(stream)
        for line in stream:
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                continue
            voltage = float(fields[5])
            drop = supply - voltage if rail == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, plain(fields[0]), float(fields[3]), float(fields[4]))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, default=RESULTS, help="layout results folder")
    parser.add_argument("--def", dest="layout", type=Path, help="layout DEF (default RESULTS/6_final.def)")
    parser.add_argument("--spef", type=Path,
                        help="parasitics (default the DEF's .spef when it exists, else estimated from placement)")
    parser.add_argument("--chains", type=Path, help="chain order file (default RESULTS/scan_chains.txt)")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="technology, cell, pad and memory LEFs")
    parser.add_argument("--work", type=Path, default=ROOT / "build/ir", help="output folder")
    parser.add_argument("--pending", type=Path, help="pending list whose own rows are listed misses")
    parser.add_argument("--saif", type=Path, help="workload SAIF to use instead of running the bench")
    parser.add_argument("--saif-start-ns", type=float, default=0.0, help="start of the SAIF's activity window")
    parser.add_argument("--power-from", type=Path, help="folder with power files of an earlier run to reuse")
    parser.add_argument("--frames", type=int, default=18, help="frames of the workload, each a window of func mode")
    parser.add_argument("--windows-from", type=Path,
                        help="bench folder of an earlier run whose frame runs to use instead of running them")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--groups", nargs="+", type=int, default=[0, 1, 2, 3], help="shift groups, each in turn")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"], choices=["VDD", "VSS"])
    parser.add_argument("--feed", nargs="+", help="feed only these pads (default every core supply pad)")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the worst power of each mode")
    parser.add_argument("--limit", type=float, default=2.0, help="largest drop, percent of the supply")
    parser.add_argument("--supply", type=float, default=1.2, help="core supply of the typical corner, V")
    parser.add_argument("--period", type=float, default=8.68, help="main clock period, ns")
    parser.add_argument("--shift-period", type=float, default=12.5, help="test clock period, ns")
    parser.add_argument("--jobs", type=int, default=4, help="simulations and power runs at once, one thread each")
    args = parser.parse_args()
    if args.frames < 1:
        parser.error("--frames must be at least 1")

    started = time.time()
    listed = pending_keys(args.pending)
    layout = args.layout or args.results / "6_final.def"
    chains_file = args.chains or args.results / "scan_chains.txt"
    spef = args.spef or (layout.with_suffix(".spef") if layout.with_suffix(".spef").is_file() else None)
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    passed = 0

    def item(key, ok, detail):
        nonlocal passed
        print(f"{'PASS' if ok else 'FAIL'} {key}: {detail}", flush=True)
        if ok:
            passed += 1
        else:
            failures.append(key)
            if key in listed:
                print(f"  {key} is a listed miss in the pending list", flush=True)

    def finish():
        print(f"{passed} passed, {len(failures)} failed ({time.time() - started:.0f} s)")
        unlisted = [key for key in failures if key not in listed]
        if failures and not unlisted:
            print(f"check_ir: all {len(failures)} failures are listed misses")
        return 1 if unlisted else 0

    # Inputs
    try:
        for path in [layout, chains_file, SCRIPT, STDCELL_LIB, IO_LIB, *args.lef] + ([spef] if spef else []):
            if not path.is_file():
                raise InputError(f"missing file {path}")
        print(f"check_ir: reading {layout}", flush=True)
        components, inputs = read_components(layout)
        macros = read_lef_pins(args.lef)
        sequential = sequential_cells(STDCELL_LIB)
        memories = sorted({master for master in components.values() if macros.get(master, {}).get("class") == "BLOCK"})
        libs = [STDCELL_LIB, IO_LIB] + [Path(SRAM_LIB.format(master)) for master in memories]
        for path in libs:
            if not path.is_file():
                raise InputError(f"missing Liberty file {path}")
        groups = read_chains(chains_file)
        for group in args.groups:
            if not groups.get(group):
                raise InputError(f"{chains_file} lists no flops of shift group {group}")
    except InputError as error:
        item("inputs", False, str(error))
        return finish()
    print(f"check_ir: {len(components)} instances, memories {', '.join(memories)}; "
          f"parasitics {spef if spef else 'estimated from placement'}", flush=True)

    env_common = {"IR_LEFS": " ".join(str(path.resolve()) for path in args.lef), "IR_DEF": str(layout.resolve()),
                  "IR_WORK": str(work), "IR_LIBS": " ".join(str(path) for path in libs),
                  "IR_SPEF": str(spef.resolve()) if spef else "", "IR_WIRE_RC": str(WIRE_RC)}

    # Power of each mode, and of each frame of the workload in func mode
    scenarios = []
    clocks = {}
    windows = []
    worst = None
    window_error = None
    with_windows = "func" in args.modes
    reuse_window = with_windows and args.power_from and not args.windows_from
    if not reuse_window:
        (work / "window.json").unlink(missing_ok=True)
        (work / "power_window.tsv").unlink(missing_ok=True)
    try:
        if args.power_from:
            for mode in args.modes:
                names = ["func"] if mode == "func" else [f"shift{group}" for group in args.groups]
                for name in names:
                    power = args.power_from / f"power_{name}.tsv"
                    if not power.is_file():
                        raise InputError(f"no power file {power}")
                    scenarios.append((name, power))
            print(f"check_ir: power files from {args.power_from}", flush=True)
        run_average = "func" in args.modes and not args.power_from and not args.saif
        run_frames = with_windows and not args.power_from and not args.windows_from
        bench = build_bench(work, args.jobs) if run_average or run_frames else None

        # Run the workload and its frames side by side
        if run_frames:
            print(f"check_ir: running the workload {args.frames + 1} times more, dumping 1 to {args.frames + 1} "
                  f"frames from one frame boundary", flush=True)
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            average = pool.submit(trace_workload, bench, args.period) if run_average else None
            frame_jobs = [pool.submit(bench_run, bench, f"frames_{count}", args.period, [f"+frames={count}"])
                          for count in range(1, args.frames + 2)] if run_frames else []
            failed_runs = [count for count, job in enumerate(frame_jobs, 1) if job.result()[1] != 0]
            if average:
                saif, start_ns = average.result()
            elif "func" in args.modes and not args.power_from:
                saif, start_ns = args.saif, args.saif_start_ns

        tasks = []
        if "func" in args.modes and not args.power_from:
            activity = work / "activity_func.tcl"
            flops, matched, outputs, span_ns = workload_activity(activity, saif, start_ns, components, inputs,
                                                                 macros, sequential)
            print(f"check_ir: workload activity over {span_ns / 1e6:.3f} ms from {start_ns / 1e6:.3f} ms: "
                  f"{matched} of {flops} registers matched by name, {outputs} memory outputs", flush=True)
            if matched < FLOP_MATCH * flops:
                raise InputError(f"only {matched} of {flops} registers found in {saif}")
            tasks.append(("func", {"IR_MODE": "func", "IR_PERIOD": str(args.period),
                                   "IR_ACTIVITY": str(activity)}))
        if "shift" in args.modes and not args.power_from:
            for group in args.groups:
                cells = work / f"group{group}.txt"
                cells.write_text("\n".join(groups[group]) + "\n")
                tasks.append((f"shift{group}", {"IR_MODE": "shift", "IR_PERIOD": str(args.shift_period),
                                                "IR_GROUP": str(group), "IR_GROUP_CELLS": str(cells)}))

        # Form the windows: a frame's activity is the run that ends after it less the run before
        if with_windows and not reuse_window:
            try:
                if failed_runs:
                    raise InputError(f"the runs over {', '.join(map(str, failed_runs))} frames exited with an error, "
                                     f"see {bench}")
                runs = frame_runs(args.windows_from or bench, args.frames, args.period)
                windows = frame_activity(work, runs, args.period, components, inputs, macros, sequential)
                print(f"check_ir: {len(windows)} windows of one frame from {windows[0]['start_ns'] / 1e6:.6f} ms",
                      flush=True)
            except InputError as error:
                window_error = str(error)

        # Take the power of each mode and window, the windows in as many sessions as jobs
        sessions = max(1, min(args.jobs, len(windows)))
        names = [name for name, _ in tasks] + ([f"{len(windows)} windows in {sessions} sessions"] if windows else [])
        if names:
            print(f"check_ir: power of {', '.join(names)}, {args.jobs} at once", flush=True)
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            runs = [pool.submit(power_step, work, name, env_common, extra, 1) for name, extra in tasks]
            window_jobs = [pool.submit(window_session, work, index, windows[index::sessions], env_common, args.period)
                           for index in range(sessions)] if windows else []
            results = [job.result() for job in runs]
            for job in window_jobs:
                try:
                    job.result()
                except InputError as error:
                    window_error = window_error or str(error)
        for (name, _), (power, slow, count) in zip(tasks, results):
            scenarios.append((name, power))
            clocks.setdefault(name.rstrip("0123456789"), []).append((name, slow, count))
    except InputError as error:
        item("power", False, str(error))
        return finish()

    # Pick the window with the most power in the west half of the core
    if windows and not window_error:
        for window in windows:
            print(f"check_ir: {window_name(window)}: {window['power_mw']:.2f} mW, west half {window['west_mw']:.2f} mW",
                  flush=True)
        worst = max(windows, key=lambda window: window["west_mw"])
        shutil.copyfile(worst["power"], work / "power_window.tsv")
        record = {key: worst[key] for key in ("number", "start_ns", "after_reset", "of_symbol", "power_mw", "west_mw")}
        (work / "window.json").write_text(json.dumps(record, indent=1) + "\n")
    elif reuse_window:
        try:
            record = args.power_from / "window.json"
            if not record.is_file() or not (args.power_from / "power_window.tsv").is_file():
                raise InputError(f"no window power in {args.power_from}")
            worst = json.loads(record.read_text())
            if not {"number", "start_ns", "after_reset", "of_symbol", "power_mw", "west_mw"} <= set(worst):
                raise InputError(f"{record} does not name a window")
            if args.power_from.resolve() != work:
                shutil.copyfile(args.power_from / "power_window.tsv", work / "power_window.tsv")
                shutil.copyfile(record, work / "window.json")
        except (InputError, ValueError) as error:
            worst = None
            window_error = str(error)
    if worst:
        scenarios.append(("window", work / "power_window.tsv"))
        print(f"check_ir: worst {window_name(worst)}, {worst['power_mw']:.2f} mW before scaling, "
              f"west half {worst['west_mw']:.2f} mW", flush=True)

    # A clock net too slow for its clock caps its activity, as on a layout without its tree
    for mode, counts in clocks.items():
        slow = sum(count[1] for count in counts)
        total = sum(count[2] for count in counts)
        item(f"ir_clock_{mode}", slow <= CLOCK_SLOW * total,
             f"{slow} of {total} register clock pins have a slew over half the clock period, so their clock "
             f"power is under-counted" + ("; the layout needs its clock tree" if slow > CLOCK_SLOW * total else ""))

    # Drop on each rail
    with ThreadPoolExecutor(max_workers=len(args.rails)) as pool:
        solves = {rail: pool.submit(grid_step, work, rail, scenarios, env_common, args) for rail in args.rails}
    rows = []
    for rail in args.rails:
        code, text, log = solves[rail].result()
        pads, solved = parse_grid(text, rail)
        unfed = re.findall(rf"^final_ir: pad {rail} (\S+) \S+ unfed", text, re.M)
        straps = dict(re.findall(rf"^final_ir: pad {rail} (\S+) has its nearest strap to the core ring ([0-9.]+|inf) um",
                                 text, re.M | re.I))
        found = len(pads) + len(unfed)
        item(f"ir_pads_{rail.lower()}", found == SUPPLY_PADS,
             f"{found} core supply pads on {rail} (expected {SUPPLY_PADS}), fed at their bond pads: "
             + ", ".join(name for name, _, _, _ in pads) + (f"; not fed: {', '.join(unfed)}" if unfed else ""))
        if straps:
            print(f"check_ir: {rail} pads reach the core ring through the pad ring's supply bus, to the nearest strap: "
                  + ", ".join(f"{name} {float(gap):.0f} um" for name, gap in sorted(straps.items())), flush=True)
        if code != 0:
            errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
            item(f"ir_grid_{rail.lower()}", False,
                 f"the solver failed: {(errors or ['exit ' + str(code)])[0]}, see {log}")
            continue
        for mode in (["func", "window"] if with_windows else []) + (["shift"] if "shift" in args.modes else []):
            key = f"ir_{mode}_{rail.lower()}"
            if mode == "window" and not worst:
                item(key, False, f"no worst window: {window_error or 'no window was formed'}")
                continue
            cases = []
            for name, _ in scenarios:
                if name != mode and not (mode == "shift" and name.startswith("shift")):
                    continue
                voltage_file = work / f"{name}.{rail}.voltage"
                if name not in solved or not voltage_file.is_file():
                    cases = None
                    break
                # The solver's report rounds its worst drop to three digits, so the worst instance
                # pin counts where it is the larger
                pin = worst_pin(voltage_file, rail, args.supply)
                solved[name]["drop_mv"] = max(solved[name]["drop_v"], pin[0] if pin else 0.0) * 1000.0
                cases.append((solved[name]["drop_mv"], name, solved[name], pin))
                rows.append((name, rail, solved[name], pin))
            if not cases:
                item(key, False, f"no solution for {mode}, see {log}")
                continue
            drop_mv, name, result, pin = max(cases, key=lambda case: case[0])
            where = f"at ({pin[2]:.1f}, {pin[3]:.1f}) um, {pin[1]}" if pin else "at no instance pin"
            named = f"the worst {window_name(worst)}" if mode == "window" else name
            item(key, drop_mv <= args.limit / 100.0 * args.supply * 1000.0,
                 f"{drop_mv:.2f} mV = {drop_mv / 10.0 / args.supply:.3f}% of {args.supply:.2f} V "
                 f"(limit {args.limit:g}%) {where}; {named} at {result['power_mw']:.2f} mW ({args.scale:g} x)")

    # Every case
    if rows:
        print()
        print(f"{'Case':8} {'Rail':4} {'Power mW':>9} {'Pads mW':>8} {'Drop mV':>8} {'Drop %':>7}  Worst instance pin")
        for name, rail, result, pin in rows:
            drop_mv = result["drop_mv"]
            where = f"({pin[2]:.1f}, {pin[3]:.1f}) {pin[1]}" if pin else "-"
            print(f"{name:8} {rail:4} {result['power_mw']:9.2f} {result['pads_mw']:8.2f} {drop_mv:8.2f} "
                  f"{drop_mv / 10.0 / args.supply:7.3f}  {where}")
        print(f"Power is {args.scale:g} times each case's own, at the typical corner; pads' own power is left out.")
        print()
    return finish()


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan shift simulation of every chain"""

import argparse
import hashlib
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/conversano/base"
CHAINS = 8
TOP = "conversano_chip"
BENCH = ROOT / "tb/shift_tb.sv"
BENCH_TOP = "shift_tb"

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MODELS = [
    KIT / "sg13g2_io/verilog/sg13g2_io.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]

# Cells without function that may lack a model: fill, decap, tap and bond pads
PHYSICAL_ONLY = re.compile(r"fill|decap|tap|bondpad", re.I)

# Spare cells, whose flops belong to no chain
SPARE = re.compile(r"spare_\d+_\d+_\w+$")

NOT_INSTANCES = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam"}

LEGEND = [
    "Length is the flop count of the chain file. Shift count is the delay, among length - 2 to length + 1",
    "shifts, at which scan_out matched the pattern at every sample. scan_out is checked after every shift from",
    "the chain length on, against the pattern delayed by the length, and X or Z there counts as a mismatch too.",
    "Position checks compare the output of every flop and lockup latch of the chain file, after every shift",
    "that has reached it, with the pattern bit that must have arrived there. Off-edge changes count the times",
    "a flop of the chain changed other than at a rising edge of its own group's shift clock.",
]


class InputError(Exception):
    pass


def escaped(name):
    """Verilog form of a flat instance name"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_chains(path):
    chains = []
    header = re.compile(r"chain (\d+) group (\d+) length (\d+) scan_in (\S+) scan_out (\S+)$")
    position = re.compile(r"\s+(flop|lockup) (\S+)$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        found = header.match(line)
        if found:
            chain, group, length = (int(value) for value in found.group(1, 2, 3))
            chains.append({"chain": chain, "group": group, "length": length, "scan_in": found.group(4),
                           "scan_out": found.group(5), "entries": [], "line": number})
            continue
        found = position.match(line)
        if found and chains:
            chains[-1]["entries"].append((found.group(1), found.group(2), number))
            continue
        raise InputError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    return chains


def read_netlist(path, top):
    text = path.read_text()
    modules = {}
    for found in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
        modules[found.group(1)] = found.group(2)
    if top not in modules:
        raise InputError(f"{path}: no module {top}")
    body = modules[top]
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
    instances = {}
    for found in instance.finditer(body):
        cell, name, connections = found.groups()
        if cell in NOT_INSTANCES:
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for part in re.split(r",\s*(?=\.)", connections.strip()):
            connected = pin.match(part.strip())
            if connected and connected.group(2):
                pins[connected.group(1)] = connected.group(2)
        instances[name] = (cell, pins)
    return instances, set(modules) - {top}


def check_inputs(chains, instances):
    errors = []
    numbers = sorted(chain["chain"] for chain in chains)
    if numbers != list(range(CHAINS)):
        errors.append(f"chain file lists chains {numbers}, expected 0 to {CHAINS - 1}")
    seen = {}
    for chain in chains:
        number = chain["chain"]
        if chain["group"] != number // 2:
            errors.append(f"chain {number} is in group {chain['group']}, expected {number // 2}")
        if chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
            errors.append(f"chain {number} runs from {chain['scan_in']} to {chain['scan_out']}")
        flops = sum(1 for kind, _, _ in chain["entries"] if kind == "flop")
        if flops != chain["length"] or flops == 0:
            errors.append(f"chain {number} has length {chain['length']} but lists {flops} flops")
        if chain["entries"] and chain["entries"][0][0] != "flop":
            errors.append(f"chain {number} starts with a lockup latch")
        for kind, name, line in chain["entries"]:
            if name in seen:
                errors.append(f"line {line}: {name} is also at line {seen[name]}")
            seen[name] = line
            if name not in instances:
                errors.append(f"line {line}: chain {number} {kind} {name} is not in the netlist")
                continue
            cell, pins = instances[name]
            needed = ("CLK", "SCD", "SCE", "Q") if kind == "flop" else ("D", "Q")
            missing = [pin for pin in needed if pin not in pins]
            if kind == "lockup" and "GATE_N" not in pins and "GATE" not in pins:
                missing.append("GATE_N")
            if missing:
                errors.append(f"line {line}: {kind} {name} ({cell}) has no {', '.join(missing)}")
    for name, (cell, pins) in instances.items():
        if "SCD" in pins and name not in seen and not SPARE.match(name):
            errors.append(f"scan flop {name} ({cell}) of the netlist is in no chain")
    return errors


def cell_models(instances, library):
    """Models of the cells that the kit lacks: the bench's own, else empty ones for cells without function"""
    own = []
    stubs = {}
    for cell in sorted({cell for cell, _ in instances.values()} - library):
        if (ROOT / "tb" / f"{cell}.sv").is_file():
            own.append(ROOT / "tb" / f"{cell}.sv")
        elif PHYSICAL_ONLY.search(cell):
            stubs[cell] = sorted({pin for kind, pins in instances.values() if kind == cell for pin in pins})
        else:
            count = sum(1 for kind, _ in instances.values() if kind == cell)
            raise InputError(f"no model for cell {cell} ({count} instances)")
    return own, stubs


def write_probes(path, chains, source):
    chains = sorted(chains, key=lambda chain: chain["chain"])
    longest = max(chain["length"] for chain in chains)
    lockups = []
    lines = [
        f"// Chain probes written by scripts/shift_sim.py from {source}",
        "",
        f"localparam int CHAINS = {CHAINS};",
        f"localparam int MAX_LENGTH = {longest};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
    ]
    assigns = []
    counts = []
    for chain in chains:
        number = chain["chain"]
        position = -1
        count = 0
        for kind, name, _ in chain["entries"]:
            if kind == "flop":
                position += 1
                assigns.append(f"assign flop_q[{number}][{position}] = dut.{escaped(name)}.Q;")
            else:
                assigns.append(f"assign lockup_q[{len(lockups)}] = dut.{escaped(name)}.Q;")
                lockups.append((number, position))
                count += 1
        if chain["length"] < longest:
            assigns.append(f"assign flop_q[{number}][MAX_LENGTH-1:{chain['length']}] = '0;")
        counts.append(count)
    slots = max(1, len(lockups))
    padded = lockups + [(0, 0)] * (slots - len(lockups))
    lines += [
        "localparam int LOCKUPS_OF [CHAINS] = '{" + ", ".join(str(count) for count in counts) + "};",
        f"localparam int LOCKUPS = {len(lockups)};",
        "localparam int LOCKUP_CHAIN [" + str(slots) + "] = '{" + ", ".join(str(c) for c, _ in padded) + "};",
        "localparam int LOCKUP_AFTER [" + str(slots) + "] = '{" + ", ".join(str(p) for _, p in padded) + "};",
        "wire [MAX_LENGTH-1:0] flop_q [CHAINS];",
        f"wire [{slots - 1}:0] lockup_q;",
    ]
    if not lockups:
        lines.append("assign lockup_q = '0;")
    path.write_text("\n".join(lines + assigns) + "\n")
    return lockups


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_simulation(simulator, file_list, log, extra_shifts, timeout):
    command = [*simulator.split(), str(file_list), BENCH_TOP, f"+extra_shifts={extra_shifts}"]
    print("shift_sim: running " + " ".join(command), flush=True)
    with open(log, "w") as stream:
        run = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                               start_new_session=True)

        # Stop the run's own process group once it is over time
        expired = threading.Event()

        def expire():
            expired.set()
            os.killpg(run.pid, signal.SIGTERM)

        timer = threading.Timer(timeout, expire)
        timer.start()
        lines = []
        for line in run.stdout:
            stream.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("shift:", "  ", "SHIFT")):
                print("  " + line.rstrip(), flush=True)
        code = run.wait()
        timer.cancel()
    if expired.is_set():
        print(f"shift_sim: the simulation ran past {timeout:.0f} s and was stopped")
        lines.append(f"TIMEOUT {timeout:.0f} s")
    return code, lines


def parse_results(lines):
    results = {}
    for line in lines:
        if line.startswith("RESULT "):
            fields = dict(item.split("=") for item in line.split()[1:])
            results[int(fields["chain"])] = {key: int(value) for key, value in fields.items()}
    verdicts = [line for line in lines if line.startswith("SHIFT ")]
    return results, verdicts[-1] if verdicts else None


def chain_verdict(result):
    reasons = []
    if result["delay"] != result["length"]:
        reasons.append("shift count")
    if result["mismatches"]:
        reasons.append("scan_out")
    if result["unknown"]:
        reasons.append("X/Z")
    if result["position_mismatches"]:
        reasons.append("positions")
    if result["off_edge"]:
        reasons.append("off-edge")
    return reasons


def table(rows):
    head = ["Chain", "Group", "Length", "Lockups", "Shift count", "scan_out checked", "Mismatches",
            "X/Z after fill", "Position checks", "Position mismatches", "Off-edge changes", "Result"]
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(head[i].ljust(widths[i]) for i in range(len(head))).rstrip(), rule]
    out += ["  ".join(row[i].ljust(widths[i]) for i in range(len(head))).rstrip() for row in rows]
    out.append(rule)
    return out


def lockup_finding(results):
    """What the run shows of the lockup latches"""
    latched = [result for _, result in sorted(results.items()) if result["lockups"]]
    if not latched:
        return "No chain holds a lockup latch."
    names = ", ".join(str(result["chain"]) for result in latched)
    if all(result["delay"] == result["length"] for result in latched):
        return (f"Lockup latches add no position: chains {names} hold "
                f"{sum(result['lockups'] for result in latched)} latches and shift through exactly their flop count.")
    return "Lockup latches: " + ", ".join(
        f"chain {result['chain']} has {result['length']} flops and {result['lockups']} latches and shifts through "
        f"{result['delay'] if result['delay'] >= 0 else 'no clear number of'} positions" for result in latched) + "."


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain with the flush pattern")
    parser.add_argument("--results", type=Path, default=RESULTS, help="layout results folder")
    parser.add_argument("--netlist", type=Path, help="netlist (default RESULTS/6_final.v)")
    parser.add_argument("--chains", type=Path, help="chain order file (default RESULTS/scan_chains.txt)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/shift_sim", help="output folder")
    parser.add_argument("--extra-shifts", type=int, default=32, help="shifts past the longest chain (at least 8)")
    parser.add_argument("--timeout", type=float, default=600.0, help="wall seconds the simulation may take")
    parser.add_argument("--simulator", default=os.environ.get("SHIFT_SIM_RUN", str(ROOT / "tools/shift_sim.sh")),
                        help="command that simulates: FILE_LIST TOP PLUSARGS")
    args = parser.parse_args()
    netlist = args.netlist or args.results / "6_final.v"
    chains_file = args.chains or args.results / "scan_chains.txt"
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    results_file = out / "shift_results.txt"
    results_file.unlink(missing_ok=True)
    started = time.time()

    if args.extra_shifts < 8:
        print("shift_sim: --extra-shifts must be at least 8")
        return 2

    # Read both inputs and hold them to each other
    header = [f"Netlist      {netlist.name}", f"Chain order  {chains_file.name}"]
    try:
        for path in (netlist, chains_file, BENCH, *MODELS):
            if not path.is_file():
                raise InputError(f"missing file {path}")
        header = [f"Netlist      {netlist.name} (SHA-256 {sha256(netlist)})",
                  f"Chain order  {chains_file.name} (SHA-256 {sha256(chains_file)})"]
        print(f"shift_sim: reading {chains_file}", flush=True)
        chains = read_chains(chains_file)
        print(f"shift_sim: reading {netlist}", flush=True)
        instances, others = read_netlist(netlist, TOP)
        if others:
            raise InputError(f"netlist is not flat: it also holds {', '.join(sorted(others)[:5])}")
        errors = check_inputs(chains, instances)
        library = set()
        for model in MODELS:
            library |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.M))
        own_models, stubs = cell_models(instances, library)
    except InputError as error:
        errors = [str(error)]
    if errors:
        for error in errors[:20]:
            print(f"shift_sim: {error}")
        if len(errors) > 20:
            print(f"shift_sim: {len(errors) - 20} more disagreements")
        results_file.write_text("\n".join(["Scan shift simulation", "", *header, "",
                                           f"FAIL: the inputs disagree ({len(errors)} findings)",
                                           *errors[:100], ""]))
        print(f"SHIFT FAIL: the chain file and the netlist disagree, see {results_file}")
        return 1
    flops = sum(chain["length"] for chain in chains)
    print(f"shift_sim: chain file and netlist agree: {len(chains)} chains, {flops} flops, "
          f"{sum(1 for chain in chains for kind, _, _ in chain['entries'] if kind == 'lockup')} lockup latches, "
          f"{len(instances)} instances", flush=True)

    # Write the probes, the stubs and the file list
    probes = out / "shift_chains.svh"
    write_probes(probes, chains, chains_file)
    sources = [str(model) for model in MODELS + own_models]
    if stubs:
        stub_file = out / "physical_cells.v"
        text = "// Empty models of cells without function, written by scripts/shift_sim.py\n"
        for cell, pins in stubs.items():
            text += f"\nmodule {cell} ({', '.join(pins)});\n"
            text += "".join(f"  input {pin};\n" for pin in pins) + "endmodule\n"
        stub_file.write_text(text)
        sources.append(str(stub_file))
        print(f"shift_sim: empty models for {', '.join(stubs)}")
    file_list = out / "shift_sim.f"
    file_list.write_text("\n".join([f"+incdir+{out.resolve()}", *sources, str(netlist.resolve()),
                                    str(BENCH)]) + "\n")

    # Simulate
    log = out / "shift_sim.log"
    code, lines = run_simulation(args.simulator, file_list, log, args.extra_shifts, args.timeout)
    results, verdict = parse_results(lines)
    wall = time.time() - started

    # Tabulate by chain
    rows = []
    failed = []
    for chain in sorted(chains, key=lambda chain: chain["chain"]):
        number = chain["chain"]
        result = results.get(number)
        if result is None:
            rows.append([str(number), str(chain["group"]), str(chain["length"]), "-", "-", "-", "-", "-", "-", "-", "-",
                         "FAIL (no result)"])
            failed.append(number)
            continue
        reasons = chain_verdict(result)
        if result["length"] != chain["length"]:
            reasons.append("length")
        if result["samples"] < args.extra_shifts:
            reasons.append("too few samples")
        if reasons:
            failed.append(number)
        rows.append([str(number), str(result["group"]), str(chain["length"]), str(result["lockups"]),
                     str(result["delay"]) if result["delay"] >= 0 else "none", str(result["samples"]),
                     str(result["mismatches"]), str(result["unknown"]), str(result["position_checks"]),
                     str(result["position_mismatches"]), str(result["off_edge"]),
                     "PASS" if not reasons else "FAIL (" + ", ".join(reasons) + ")"])
    passed = code == 0 and verdict == "SHIFT PASS" and not failed
    if verdict is None or (code != 0 and verdict == "SHIFT PASS"):
        print(f"shift_sim: the simulator exited with {code} and the testbench verdict {verdict}, see {log}")
        for line in [line for line in lines if "rror" in line][:5]:
            print("  " + line)

    summary = table(rows)
    longest = max(chain["length"] for chain in chains)
    protocol = [line.split(" ", 1)[1] for line in lines if line.startswith("PROTOCOL ")]
    report = ["Scan shift simulation", "", *header,
              f"Pattern      0011 repeated into all {CHAINS} chains, {longest + args.extra_shifts} shifts of each group",
              *(f"Protocol     {line}" for line in protocol),
              f"Run          exit code {code}, {wall:.0f} s wall", "", *summary, "",
              ("PASS" if passed else "FAIL") + f": {CHAINS - len(failed)} of {CHAINS} chains pass.", "",
              lockup_finding(results) if len(results) == CHAINS else "Lockup latches: not measured.", "",
              *LEGEND, ""]
    results_file.write_text("\n".join(report))
    print("\n".join(summary))
    print(f"shift_sim: results in {results_file}, log in {log}, {wall:.0f} s")
    print("SHIFT PASS" if passed else f"SHIFT FAIL: chains {failed}" if failed else "SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

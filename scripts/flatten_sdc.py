#!/usr/bin/env python3
"""Self-contained constraints of each mode"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONSTRAINTS = ROOT / "constraints"
READ_SCRIPT = ROOT / "flow/sdc_read.tcl"
DESIGN = "conversano_chip"

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    KIT / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
]

# The two lines by which a mode file finds its parts, and the command that reads one
LOOKUP = [
    re.compile(r"^set constraints \[file dirname \[info script\]\]$"),
    re.compile(r"^if \{\[info exists ::env\(CONSTRAINTS_DIR\)\]\} \{ set constraints \$::env\(CONSTRAINTS_DIR\) \}$"),
]
SOURCE = re.compile(r"^source \$constraints/([\w.-]+\.sdc)$")
SOURCE_ANYWHERE = re.compile(r"(^|[;\[{])\s*source\s")
LEFTOVER = re.compile(r"CONSTRAINTS_DIR|\$constraints\b|\$\{constraints\}|info script")

# Messages of the timer that make a read fail
PROBLEM = re.compile(r"\[(WARNING|ERROR|CRITICAL)\b|^(Warning|Error)\b", re.I)


class SdcError(Exception):
    pass


def say(message):
    print(f"flatten_sdc: {message}", flush=True)


def expand(path, stack, parts):
    """Lines of one file with every part it sources written in place"""
    if not path.is_file():
        raise SdcError(f"{stack[-1].name if stack else 'the command line'} sources {path}, which does not exist")
    if path in stack:
        raise SdcError(f"{path.name} sources itself through {' -> '.join(part.name for part in stack)}")
    out = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if any(pattern.match(text) for pattern in LOOKUP):
            # Drop the lookup and the comment block right above it, which only explains it
            while out and out[-1].lstrip().startswith("#") and len(out) > 1:
                out.pop()
            continue
        found = SOURCE.match(text)
        if found:
            part = path.parent / found.group(1)
            parts.append(part)
            out += [""] + expand(part, stack + [path], parts) + [""]
            continue
        if text.startswith("#"):
            out.append(line.rstrip())
            continue
        if SOURCE_ANYWHERE.search(text) or LEFTOVER.search(text):
            raise SdcError(f"{path.name}:{number}: line not understood: {text[:80]}")
        out.append(line.rstrip())
    return out


def flatten(mode_file):
    parts = []
    body = expand(mode_file, [], parts)

    # Collapse blank runs and keep the mode's title as the first line
    lines = []
    for line in body:
        if line == "" and (not lines or lines[-1] == ""):
            continue
        lines.append(line)
    while lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("#"):
        raise SdcError(f"{mode_file.name} does not begin with its title")
    names = ", ".join(part.name for part in parts) or "none"
    header = [lines[0],
              f"# Written by scripts/flatten_sdc.py from constraints/{mode_file.name} and the parts it sources,",
              f"# each in place of its source command: {names}."]
    text = "\n".join(header + lines[1:]) + "\n"

    # Hold the result to its promise
    for number, line in enumerate(text.splitlines(), 1):
        code = "" if line.lstrip().startswith("#") else line
        if SOURCE_ANYWHERE.search(code) or LEFTOVER.search(line):
            raise SdcError(f"{mode_file.name}: flat line {number} still reads another file: {line.strip()[:80]}")
    return text, parts


def read_check(args, mode, sdc, log):
    """Read the flat constraints with the libraries and the netlist in the timer; the problems it reports"""
    environment = dict(os.environ)
    environment.update({
        "SDC_READ_LEFS": " ".join(str(Path(lef).resolve()) for lef in args.lef),
        "SDC_READ_LIBS": " ".join(str(path) for path in LIBERTY),
        "SDC_READ_NETLIST": str(args.netlist.resolve()),
        "SDC_READ_DESIGN": DESIGN,
        "SDC_READ_FILE": str(sdc.resolve()),
    })
    environment.pop("CONSTRAINTS_DIR", None)
    command = [args.openroad, "-no_init", "-threads", "1", "-exit", str(READ_SCRIPT)]
    started = time.time()
    try:
        with open(log, "w") as stream:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                  cwd=log.parent, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return [f"the read ran past {args.timeout:.0f} s"], []
    except OSError as error:
        return [f"the timer did not start: {error}"], []
    lines = log.read_text(errors="replace").splitlines()
    problems = []
    facts = []
    inside = False
    finished = False
    for line in lines:
        if line.startswith("sdc_read: reading"):
            inside = True
            continue
        if line.startswith("sdc_read: done"):
            finished = True
            inside = False
            continue
        if line.startswith("sdc_read: "):
            facts.append(line.split(": ", 1)[1])
        if inside and PROBLEM.search(line):
            problems.append(line.strip())
    if code != 0:
        problems.append(f"the timer exited with {code}")
    if not finished:
        problems.append("the read did not reach its end")
    say(f"{mode}: read in {time.time() - started:.0f} s, log {log}")
    return problems, facts


def main():
    parser = argparse.ArgumentParser(description="Write each mode's constraints as one file and read it back")
    parser.add_argument("modes", nargs="+", help="modes, each with its file in constraints/")
    parser.add_argument("--out", type=Path, required=True, help="folder of the flat files")
    parser.add_argument("--work", type=Path, required=True, help="folder of the read logs")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist the constraints are read with")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and memory LEF")
    parser.add_argument("--openroad", default="openroad", help="timer that reads them")
    parser.add_argument("--timeout", type=float, default=900.0, help="wall seconds one read may take")
    args = parser.parse_args()

    missing = [str(path) for path in [args.netlist, READ_SCRIPT, *LIBERTY, *map(Path, args.lef)] if not path.is_file()]
    if missing:
        for path in missing:
            say(f"missing file {path}")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    args.work.mkdir(parents=True, exist_ok=True)

    # Flatten every mode before anything is written
    written = {}
    try:
        for mode in args.modes:
            text, parts = flatten(CONSTRAINTS / f"{mode}.sdc")
            written[mode] = text
            say(f"{mode}: {len(parts)} parts put in place, {len(text.splitlines())} lines")
    except SdcError as error:
        say(f"FAIL: {error}")
        return 1

    # Read each one back with the netlist
    failed = []
    for mode, text in written.items():
        flat = args.work / f"{mode}.sdc"
        flat.write_text(text)
        problems, facts = read_check(args, mode, flat, args.work / f"sdc_read_{mode}.log")
        for fact in facts:
            say(f"{mode}: {fact}")
        if problems:
            failed.append(mode)
            for problem in problems[:20]:
                say(f"{mode}: {problem}")
            if len(problems) > 20:
                say(f"{mode}: {len(problems) - 20} more problems")

    # Write all modes or none
    if failed:
        for mode in written:
            (args.out / f"{mode}.sdc").unlink(missing_ok=True)
        say(f"FAIL: the timer reported problems reading {', '.join(failed)}, so no mode was written")
        return 1
    for mode, text in written.items():
        partial = args.out / f"{mode}.sdc.partial"
        partial.write_text(text)
        partial.replace(args.out / f"{mode}.sdc")
    say(f"PASS: {', '.join(f'{mode}.sdc' for mode in written)} written to {args.out} and read without a problem")
    return 0


if __name__ == "__main__":
    sys.exit(main())

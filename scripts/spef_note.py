#!/usr/bin/env python3
"""Note of how the routed chip's parasitics were extracted"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

HEADER_FIELDS = ["DESIGN", "PROGRAM", "VERSION", "DESIGN_FLOW", "T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT"]


class InputError(Exception):
    pass


def say(message):
    print(f"spef_note: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_spef(path):
    """Header fields, net count and coupling capacitor count of a SPEF file"""
    header = {}
    nets = 0
    couplings = 0
    in_caps = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
                in_caps = False
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_caps = False
            elif in_caps:
                if len(line.split()) == 4:
                    couplings += 1
            elif nets == 0 and line.startswith("*"):
                words = line.split(None, 1)
                key = words[0][1:]
                if key in HEADER_FIELDS and len(words) == 2:
                    header[key] = words[1].strip()
    missing = [field for field in HEADER_FIELDS if field not in header]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)} in its header")
    if nets == 0:
        raise InputError(f"{path} holds no net")
    return header, nets, couplings


def main():
    parser = argparse.ArgumentParser(description="Write the note that goes with the hand-off SPEF")
    parser.add_argument("--spef", type=Path, required=True, help="SPEF of the routed chip")
    parser.add_argument("--log", type=Path, required=True, help="log of the flow step that extracted it")
    parser.add_argument("--step-script", type=Path, required=True, help="the flow script of that step")
    parser.add_argument("--rules", type=Path, required=True, help="extraction rules file the flow names")
    parser.add_argument("--corners", nargs="+", required=True, help="timing corners of the hand-off Liberty")
    parser.add_argument("--out", type=Path, required=True, help="note to write")
    args = parser.parse_args()
    args.out.unlink(missing_ok=True)

    try:
        if str(args.rules) in ("", "."):
            raise InputError("the flow names no extraction rules file (RCX_RULES)")
        for path in (args.spef, args.log, args.step_script, args.rules):
            if not path.is_file():
                raise InputError(f"missing file {path}")

        # The step's own commands and what its log says it did
        commands = [line.strip() for line in args.step_script.read_text().splitlines()
                    if re.match(r"\s*(define_process_corner|extract_parasitics|write_spef)\b", line)]
        if not any(command.startswith("extract_parasitics") for command in commands):
            raise InputError(f"{args.step_script} runs no extract_parasitics")
        log = args.log.read_text(errors="replace").splitlines()
        extracted = [line.strip() for line in log if "RCX-0045" in line or "RCX-0443" in line]
        if not extracted:
            raise InputError(f"{args.log} shows no extraction")
        if any("Falling back to global route-based estimates" in line for line in log):
            raise InputError(f"{args.log} shows parasitics estimated from the global route, not extracted")
        spef_written = any(args.spef.name in line for line in log)
        if not spef_written:
            raise InputError(f"{args.log} does not name {args.spef.name}")

        # The rules: one RC model per process corner in the file
        rules_text = args.rules.read_text(errors="replace")
        models = re.findall(r"^DensityModel (\d+)", rules_text, re.M)
        if not models:
            raise InputError(f"{args.rules} holds no DensityModel")
        say(f"reading {args.spef}")
        header, nets, couplings = read_spef(args.spef)
    except InputError as error:
        say(f"FAIL: {error}")
        return 1

    rules = args.rules.resolve()
    lines = [
        "Parasitics of conversano_chip.spef",
        "Written by scripts/spef_note.py from the SPEF header, the extraction step's log and script, and the rules file.",
        "",
        f"Copy of          {args.spef.name} of the layout flow (sha256 {sha256(args.spef)})",
        f"Design           {header['DESIGN']}",
        f"Written by       {header['PROGRAM']} {header['VERSION']}",
        f"Units            time {header['T_UNIT']}, capacitance {header['C_UNIT']}, resistance {header['R_UNIT']}",
        f"Content          {nets} nets, {couplings} coupling capacitance entries, {header['DESIGN_FLOW']}",
        "",
        f"Extraction step  {args.log.stem} of the layout flow ({args.step_script.name}), on the final routed database",
        *(f"                 {command}" for command in commands),
        *(f"Log              {line}" for line in extracted),
        f"Rules file       {rules}",
        f"                 (sha256 {sha256(args.rules)}), the file the flow's RCX_RULES names",
        f"RC corner        model {models[0]}, the only model in the rules file" if len(models) == 1
        else f"RC corner        model 0 of the {len(models)} models in the rules file ({', '.join(models)})",
        "",
        ("The rules file names no process or temperature corner and holds one RC model, so the same"
         if len(models) == 1 else "The same"),
        "parasitics stand for every timing corner: the hand-off Liberty models of the",
        f"{', '.join(args.corners)} corners were all written with this one SPEF, and no RC-worst or",
        "RC-best extraction was made.",
        "",
    ]
    partial = args.out.with_name(args.out.name + ".partial")
    partial.write_text("\n".join(lines))
    partial.replace(args.out)
    say(f"wrote {args.out}: {nets} nets, {couplings} coupling capacitance entries, rules {rules.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

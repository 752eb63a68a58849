#!/usr/bin/env python3
# Changed FIFO words between two case trees

import argparse
import os
import sys


class TreeError(Exception):
    pass


def find_cases(root):
    """Case folders under root, by their path relative to it: every folder with an expected.hex"""
    if not os.path.isdir(root):
        raise TreeError("%s is no folder" % root)
    cases = {}
    for folder, _, files in os.walk(root):
        if "expected.hex" in files:
            cases[os.path.relpath(folder, root)] = os.path.join(folder, "expected.hex")
    if not cases:
        raise TreeError("%s holds no case (no expected.hex below it)" % root)
    return cases


def read_words(path):
    """(file line, word) of every word of an expected.hex"""
    words = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TreeError("cannot read %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != 8:
            raise TreeError("%s line %d: '%s' is no 8-digit word" % (path, number, line))
        try:
            words.append((number, int(text, 16)))
        except ValueError:
            raise TreeError("%s line %d: '%s' is no 8-digit word" % (path, number, line))
    return words


def kind_of(word):
    if word >> 31:
        return "payload"
    return {0: "start", 1: "bearing"}.get((word >> 26) & 3, "unknown")


def fields(word):
    carrier = (word >> 28) & 7
    kind = kind_of(word)
    if kind == "payload":
        return "carrier %d decisions %07x" % (carrier, word & 0xFFFFFFF)
    if kind == "start":
        return "carrier %d count %d parity %d symbol %d" % (
            carrier, (word >> 21) & 31, (word >> 20) & 1, word & 0xFFFFF)
    if kind == "bearing":
        azimuth = (word >> 15) & 1023
        elevation = (word >> 7) & 255
        return "carrier %d valid %d azimuth %d (%.1f deg) elevation %d (%.1f deg) magnitude %d" % (
            carrier, (word >> 25) & 1, azimuth, azimuth * 360.0 / 1024, elevation, elevation * 90.0 / 256,
            word & 127)
    return "carrier %d kind %d" % (carrier, (word >> 26) & 3)


def compare(name, old_path, new_path):
    """Rows of (case, line, old word, new word, kind, old fields, new fields) for every changed word"""
    old_words = read_words(old_path)
    new_words = read_words(new_path)
    rows = []
    for index in range(max(len(old_words), len(new_words))):
        old = old_words[index] if index < len(old_words) else None
        new = new_words[index] if index < len(new_words) else None
        if old and new and old[1] == new[1]:
            continue
        line = (old or new)[0]
        kind = kind_of((old or new)[1])
        rows.append((name, line, "%08x" % old[1] if old else "-", "%08x" % new[1] if new else "-", kind,
                     fields(old[1]) if old else "-", fields(new[1]) if new else "-"))
    return rows, len(old_words)


def main():
    parser = argparse.ArgumentParser(description="List the FIFO words that differ between two case trees")
    parser.add_argument("old", help="case tree with the old words, such as tests/cases")
    parser.add_argument("new", help="case tree with the new words")
    parser.add_argument("cases", nargs="*", help="cases to compare, by folder below the trees (all if none)")
    args = parser.parse_args()

    try:
        old_cases = find_cases(args.old)
        new_cases = find_cases(args.new)
        names = args.cases or sorted(old_cases)
        missing = [name for name in names if name not in old_cases or name not in new_cases]
        if missing:
            raise TreeError("case missing from a tree: %s" % ", ".join(missing))

        # compare each case's words in order
        rows = []
        changed_cases = 0
        total = 0
        for name in names:
            case_rows, count = compare(name, old_cases[name], new_cases[name])
            total += count
            changed_cases += 1 if case_rows else 0
            rows += case_rows
            print("%-24s %4d words, %d changed" % (name, count, len(case_rows)), flush=True)
    except TreeError as error:
        print("case_words: %s" % error, file=sys.stderr)
        print("CASE WORDS FAILED")
        return 1

    extra = sorted(set(new_cases) - set(old_cases))
    if extra and not args.cases:
        print("only in %s, not compared: %s" % (args.new, ", ".join(extra)))
    print()
    print("%-16s %5s  %-8s  %-8s  %-8s  %s" % ("case", "line", "old", "new", "kind", "fields, old then new"))
    for name, line, old, new, kind, old_fields, new_fields in rows:
        print("%-16s %5d  %-8s  %-8s  %-8s  %s" % (name, line, old, new, kind, old_fields))
        print("%-16s %5s  %-8s  %-8s  %-8s  %s" % ("", "", "", "", "", new_fields))
    print()
    print("%d of %d words changed, in %d of %d cases" % (len(rows), total, changed_cases, len(names)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

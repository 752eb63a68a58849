#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MANIFEST = "manifest.txt"


def say(message):
    print(f"handoff_manifest: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    finished = subprocess.run(["git", "-C", str(ROOT), *words], capture_output=True, text=True)
    if finished.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)} failed: {finished.stderr.strip()}")
    return finished.stdout


def main():
    parser = argparse.ArgumentParser(description="Write the checksums of the hand-off and the commit it was built from")
    parser.add_argument("--folder", type=Path, required=True, help="hand-off folder")
    parser.add_argument("files", nargs="+", help="every file the hand-off must hold")
    args = parser.parse_args()
    folder = args.folder
    manifest = folder / MANIFEST
    manifest.unlink(missing_ok=True)

    # The folder must hold exactly the files of the hand-off
    present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
    expected = set(args.files)
    missing = sorted(expected - present)
    unexpected = sorted(present - expected)
    for name in missing:
        say(f"missing {name}")
    for name in unexpected:
        say(f"{name} is no part of the hand-off; remove it from {folder}")
    others = [name for name in sorted(expected & present) if not (folder / name).is_file()]
    for name in others:
        say(f"{name} is not a plain file")
    if missing or unexpected or others:
        say("FAIL: the folder does not hold exactly the hand-off")
        return 1

    try:
        commit = git("rev-parse", "HEAD").strip()
        branch = git("rev-parse", "--abbrev-ref", "HEAD").strip()
        changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, RuntimeError) as error:
        say(f"FAIL: {error}")
        return 1
    state = f"with uncommitted changes ({len(changes)} paths)" if changes else "clean"

    lines = [
        "# Hand-off of conversano_chip, written by scripts/handoff_manifest.py",
        f"# Built from commit {commit} (branch {branch}), {state}",
        f"# Written {time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime())}",
        "# SHA-256 and name of every other file in this folder, in the form sha256sum -c reads once",
        "# these comment lines are left out.",
    ]
    started = time.time()
    for name in sorted(expected):
        lines.append(f"{sha256(folder / name)}  {name}")
    partial = folder / (MANIFEST + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(manifest)
    say(f"{len(expected)} files hashed in {time.time() - started:.0f} s, commit {commit[:12]} {state}")
    say(f"wrote {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

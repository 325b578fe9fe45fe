# ==============================================================================
# views.py
# Corner scaling, notes and manifest of the hand-off views
# ==============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def fail(text):
    sys.exit(f"views.py: {text}")


# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------

def scale_spef(args):
    factor = float(args.factor)
    in_cap = False
    nets = 0
    caps = 0
    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{args.input}: unparsed net line: {line.strip()}")
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                in_cap = False
            elif in_cap and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    fail(f"{args.input}: unparsed capacitance line: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                caps += 1
            target.write(line)
            if line.startswith("*SPEF"):
                target.write(f"// {args.note}\n")
    if nets == 0 or caps == 0:
        fail(f"{args.input}: no nets or capacitances found")
    print(f"{args.output}: {nets} nets, {caps} capacitances times {factor}")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def open_layer(args):
    # The layer may lose its blanket obstruction only while no signal route
    # uses it: supply routes are SPECIALNETS, signal routes NETS.
    with open(args.def_file) as stream:
        text = stream.read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets is None:
        fail(f"{args.def_file}: no NETS section")
    if re.search(rf"\b{re.escape(args.layer)}\b", nets.group(1)):
        fail(f"{args.def_file}: signal routes on {args.layer}, so its obstruction must stay")

    with open(args.input) as stream:
        lef = stream.read()
    pattern = rf"\n\s*LAYER {re.escape(args.layer)} ;\n\s*RECT[^;]*;(?=\n\s*END)"
    lef, count = re.subn(pattern, "", lef)
    if count != 1:
        fail(f"{args.input}: expected one blanket {args.layer} obstruction, found {count}")
    with open(args.output, "w") as stream:
        stream.write(lef)
    print(f"{args.output}: {args.layer} obstruction dropped")


# ------------------------------------------------------------------------------
# Liberty notes
# ------------------------------------------------------------------------------

def note_liberty(args):
    with open(args.input) as stream:
        lines = stream.readlines()
    if not lines or not any(line.startswith("library") for line in lines[:5]):
        fail(f"{args.input}: no library group at the top")
    notes = [f"/* Note: {text} */\n" for text in args.note]
    at = 1 if lines[0].startswith("/*") else 0
    lines[at:at] = notes
    with open(args.output, "w") as stream:
        stream.writelines(lines)
    print(f"{args.output}: {len(notes)} notes")


# ------------------------------------------------------------------------------
# SDC for timing models
# ------------------------------------------------------------------------------

def drop_drivers(args):
    kept = []
    dropped = 0
    with open(args.input) as stream:
        for line in stream:
            if line.startswith("set_driving_cell"):
                dropped += 1
            else:
                kept.append(line)
    if dropped == 0:
        fail(f"{args.input}: no set_driving_cell line to drop")
    with open(args.output, "w") as stream:
        stream.writelines(kept)
    print(f"{args.output}: {dropped} set_driving_cell lines dropped")


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def manifest(args):
    writers = []
    for entry in args.writer:
        pattern, _, script = entry.partition("=")
        writers.append((re.compile(pattern), script))

    rows = []
    for folder, _, files in sorted(os.walk(args.dir)):
        for name in sorted(files):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.dir)
            if relative == os.path.basename(args.output) or relative.split(os.sep)[0] in args.skip:
                continue
            script = next((script for pattern, script in writers if pattern.fullmatch(relative)), None)
            if script is None:
                fail(f"no writer known for {relative}")
            rows.append((relative, os.path.getsize(path), sha256(path), script))
    if not rows:
        fail(f"{args.dir}: no views")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    state = "clean" if not changed else f"dirty ({len(changed)} tracked files changed)"

    width = max(len(row[0]) for row in rows)
    with open(args.output, "w") as stream:
        stream.write("Eddy-PIC hand-off views\n\n")
        stream.write(f"commit    {commit}\n")
        stream.write(f"tree      {state}\n")
        stream.write(f"written   {time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime())}\n")
        for label, value in args.source:
            stream.write(f"{label:<9} {value}\n")
        stream.write("\n")
        stream.write(f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  written by\n")
        for relative, size, digest, script in rows:
            stream.write(f"{relative:<{width}}  {size:>11}  {digest}  {script}\n")
        if changed:
            stream.write("\nTracked files changed against the commit:\n")
            for line in changed:
                stream.write(f"  {line}\n")
    print(f"{args.output}: {len(rows)} files, commit {commit[:12]}, tree {state}")


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("scale-spef")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--factor", required=True)
    command.add_argument("--note", required=True)
    command.set_defaults(run=scale_spef)

    command = commands.add_parser("open-layer")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--layer", required=True)
    command.set_defaults(run=open_layer)

    command = commands.add_parser("note-liberty")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--note", action="append", required=True)
    command.set_defaults(run=note_liberty)

    command = commands.add_parser("drop-drivers")
    command.add_argument("input")
    command.add_argument("output")
    command.set_defaults(run=drop_drivers)

    command = commands.add_parser("manifest")
    command.add_argument("dir")
    command.add_argument("output")
    command.add_argument("--writer", action="append", default=[])
    command.add_argument("--source", action="append", nargs=2, default=[])
    command.add_argument("--skip", action="append", default=[])
    command.set_defaults(run=manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

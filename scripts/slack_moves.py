#!/usr/bin/env python3
# ==============================================================================
# slack_moves.py
# Endpoint slack changes between two sign-off timing runs
# ==============================================================================

import argparse
import os
import sys


def fail(text):
    sys.exit(f"slack_moves.py: FAIL: {text}")


# Slack rows of sign-off's sta.tsv: kind, check, -, slack, endpoint, startpoint
def read_slacks(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    slacks = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{path}: unparsed slack row: {line.strip()}")
            start = fields[6] if len(fields) > 6 else ""
            slacks[(fields[1], fields[2], fields[5])] = (float(fields[4]), start)
    if not slacks:
        fail(f"{path}: no slack rows")
    return slacks


def summary(label, keys, old, new):
    if not keys:
        print(f"  {label}: none")
        return
    changes = [(new[key][0] - old[key][0]) * 1000 for key in keys]
    least = min(keys, key=lambda key: new[key][0])
    print(f"  {label}: {len(keys)} endpoints, change {min(changes):+.1f} to {max(changes):+.1f} ps, "
          f"mean {sum(changes) / len(changes):+.1f}; least {least[1]} {old[least][0]:.4f} -> {new[least][0]:.4f} ns "
          f"at {least[2]} from {new[least][1]}")


def main():
    parser = argparse.ArgumentParser(description="Endpoint slack changes between two sign-off timing runs")
    parser.add_argument("old", help="timing folder of the first run (OUT/timing)")
    parser.add_argument("new", help="timing folder of the second run")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--block", required=True, help="instance prefix of the hardened blocks, such as u_engine")
    args = parser.parse_args()

    for mode in args.mode:
        for corner in args.corner:
            old = read_slacks(os.path.join(args.old, mode, corner, "sta.tsv"))
            new = read_slacks(os.path.join(args.new, mode, corner, "sta.tsv"))
            if set(old) != set(new):
                fail(f"{mode} {corner}: the runs list other endpoints ({len(old)} against {len(new)})")
            moved = [key for key in old if abs(new[key][0] - old[key][0]) > 1e-6]
            print(f"{mode} {corner}: {len(old)} endpoints listed, {len(moved)} moved")
            for kind in ("min", "max"):
                from_block = [key for key in old if key[0] == kind and new[key][1].startswith(args.block)]
                into_block = [key for key in old if key[0] == kind and key[2].startswith(args.block)]
                others = [key for key in moved if key[0] == kind
                          and key not in set(from_block) | set(into_block)]
                summary(f"{kind} from a block output", from_block, old, new)
                summary(f"{kind} into a block input", into_block, old, new)
                summary(f"{kind} elsewhere, moved", others, old, new)


if __name__ == "__main__":
    main()

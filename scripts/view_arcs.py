#!/usr/bin/env python3
# ==============================================================================
# view_arcs.py
# Arc changes between two timing views of a block
# ==============================================================================

import argparse
import bisect
import re
import sys


def fail(text):
    sys.exit(f"view_arcs.py: FAIL: {text}")


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_view(path):
    with open(path) as stream:
        text = stream.read()
    templates = {"scalar": []}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        axes = [numbers(axis) for axis in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = axes

    arcs = {}
    pin = None
    timing = None
    for line in text.splitlines():
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            continue
        if re.match(r"\s*timing\(\)", line):
            timing = {"related": "", "type": "combinational", "early": False}
            continue
        if timing is None:
            continue
        found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if found:
            timing["related"] = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            timing["type"] = found.group(1)
        if re.match(r"\s*sdf_cond\s*:", line):
            timing["early"] = True
        found = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)", line)
        if found:
            timing["table"] = (found.group(1), found.group(2), [])
            continue
        if "table" in timing:
            kind, template, rows = timing["table"]
            if "values(" in line or line.lstrip().startswith('"'):
                rows.append(numbers(line.replace("values(", "")))
            if line.rstrip().endswith(");"):
                key = (pin, timing["related"], timing["type"], "early" if timing["early"] else "late", kind)
                if template not in templates:
                    fail(f"{path}: table of {key} names no known template {template}")
                arcs[key] = (templates[template], rows)
                del timing["table"]
    if not arcs:
        fail(f"{path}: no timing tables found")
    return arcs


# ------------------------------------------------------------------------------
# Table lookup
# ------------------------------------------------------------------------------

def weights(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    at = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return at, at + 1, (value - axis[at]) / (axis[at + 1] - axis[at])


def lookup(axes, rows, first, second):
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        values = rows[0]
        low, high, part = weights(axes[0], first)
        return values[low] + part * (values[high] - values[low])
    low, high, part = weights(axes[0], first)
    left, right, share = weights(axes[1], second)

    def row_value(row):
        return rows[row][left] + share * (rows[row][right] - rows[row][left])

    return row_value(low) + part * (row_value(high) - row_value(low))


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Arc changes between two timing views")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--slew", type=float, default=0.10, help="clock and data slew, ns")
    parser.add_argument("--load", type=float, default=0.01, help="output load, pF")
    parser.add_argument("--worst", type=int, default=5, help="arcs listed for each group")
    args = parser.parse_args()

    old = read_view(args.old)
    new = read_view(args.new)
    if set(old) != set(new):
        only_old = sorted(set(old) - set(new))[:5]
        only_new = sorted(set(new) - set(old))[:5]
        fail(f"the views hold other arcs: only in old {only_old}, only in new {only_new}")

    groups = {}
    for key in old:
        pin, related, kind, edge, table = key
        second = args.load if table.startswith("cell_") and kind not in ("min_clock_tree_path", "max_clock_tree_path") else args.slew
        before = lookup(*old[key], args.slew, second)
        after = lookup(*new[key], args.slew, second)
        groups.setdefault((kind, edge), []).append((after - before, before, after, pin, table))

    print(f"slew {args.slew} ns, load {args.load} pF; change is new less old, ps")
    print(f"{'arc':<28} {'times':<6} {'tables':>6} {'mean':>8} {'least':>8} {'most':>8}")
    for (kind, edge), items in sorted(groups.items()):
        changes = [item[0] * 1000 for item in items]
        print(f"{kind:<28} {edge:<6} {len(items):>6} {sum(changes) / len(changes):>8.1f} "
              f"{min(changes):>8.1f} {max(changes):>8.1f}")
    for (kind, edge), items in sorted(groups.items()):
        print(f"\n{kind} {edge}, largest moves")
        for change, before, after, pin, table in sorted(items, key=lambda item: -abs(item[0]))[:args.worst]:
            print(f"  {pin:<24} {table:<16} {before:8.4f} -> {after:8.4f} ns  {change * 1000:+7.1f} ps")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# slew_summary.py
# Slew, clock pin and correlation tables of both levels
# ==============================================================================

import json
import os
import re
import statistics
import sys
from pathlib import Path

LEVELS  = ("eddy_engine", "eddy_pic")
SLOW    = "slow_1p08V_125C"
FAST    = "fast_1p32V_m40C"
WORST   = 200
FACTORS = os.environ.get("SLEW_FACTORS", "1.04 1.06 1.08 1.10 1.12 1.12r2").split()

# Bank stacks and strips of the top, from the floorplan note
BANK_WEST   = 1636.74
BANK_EAST   = 2421.22
BANK_HEIGHT = 191.34

CLOCK_TARGET = 0.15
KINDER_GOAL  = 0.05
SLEW_MARKS   = (0.5, 0.75, 1.0)
SLEW_BANDS   = ((0.5, "up to 0.5 ns"), (0.75, "0.5 to 0.75 ns"), (1.0, "0.75 to 1.0 ns"),
                (1.25, "1.0 to 1.25 ns"), (float("inf"), "over 1.25 ns"))


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty input {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def read_tsv(path):
    lines = need(path).read_text().splitlines()
    header = lines[0].split("\t")
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]
    if not rows:
        fail(f"no rows in {path}")
    return rows


def read_checks(path):
    text = need(path).read_text()
    start = text.find('{"checks"')
    if start < 0:
        fail(f"no paths in {path}")
    checks = json.loads(text[start:])["checks"]
    if not checks:
        fail(f"no paths in {path}")
    return checks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


# ------------------------------------------------------------------------------
# Net kinds
# ------------------------------------------------------------------------------

# A column crossing runs at least one bank's height of wire in the strips
# beside a bank stack, or spans the column from west of the stacks to east
# of them.
def is_crossing(net):
    spans = float(net["x0"]) <= BANK_WEST and float(net["x1"]) >= BANK_EAST
    return spans or float(net["strip_um"]) >= BANK_HEIGHT


def net_kinds(level, net):
    if level == "eddy_engine":
        return ["inside"]
    kinds = []
    if is_crossing(net):
        kinds.append("crossing")
    if net["bank"] == "1":
        kinds.append("bank")
    if net["engine"] == "1":
        kinds.append("engine")
    if not kinds:
        kinds.append("other")
    return kinds


KIND_NAMES = {
    "inside": "inside the engine",
    "crossing": "column crossings",
    "bank": "bank buses",
    "engine": "engine ports",
    "other": "other top nets",
}


# ------------------------------------------------------------------------------
# Liberty limits
# ------------------------------------------------------------------------------

def liberty_limits(run_tcl):
    # Each pin's max_transition, and each cell's library default under None
    text = need(run_tcl).read_text()
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not found:
        fail(f"no libraries named in {run_tcl}")
    limits = {}
    for lib in re.findall(r'"([^"]+)"', found.group(1)):
        default = None
        cells = []
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in need(lib).read_text().splitlines():
            stripped = line.strip()
            opened = re.match(r'(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if opened and opened.group(1) == "cell":
                cell, cell_depth = opened.group(2), depth
                cells.append(cell)
            elif opened and cell:
                pin, pin_depth = opened.group(2), depth
            value = re.match(r'(default_max_transition|max_transition)\s*:\s*"?([0-9.eE+-]+)', stripped)
            if value and value.group(1) == "default_max_transition":
                default = float(value.group(2))
            elif value and cell and pin:
                limits[(cell, pin)] = float(value.group(2))
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None
        for name in cells:
            limits[(name, None)] = default
    return limits


def limit_of(limits, cell, pin):
    return limits.get((cell, pin)) or limits.get((cell, None))


# ------------------------------------------------------------------------------
# Slews
# ------------------------------------------------------------------------------

def slew_tables(folder, run_dirs):
    rows = []
    nets = {}
    for level in LEVELS:
        for corner in (SLOW, FAST):
            records = read_tsv(folder / "signoff" / level / corner / "nets.tsv")
            if corner == SLOW:
                nets[level] = {plain(record["net"]): record for record in records}
            groups = {}
            for record in records:
                for kind in net_kinds(level, record):
                    groups.setdefault(kind, []).append(record)
            for kind in ("inside", "crossing", "bank", "engine", "other"):
                if kind not in groups:
                    continue
                group = groups[kind]
                worst = max(group, key=lambda record: float(record["slew_ns"]))
                counts = [sum(float(record["slew_ns"]) > mark for record in group) for mark in SLEW_MARKS]
                rows.append([level, corner, KIND_NAMES[kind], len(group), f'{float(worst["slew_ns"]):.3f}',
                             plain(worst["net"]), *counts])
    table("Data slews, sign-off's parasitics (worst of rise and fall at any pin of the net)",
          ["Level", "Corner", "Kind", "Nets", "Worst ns", "Worst net", *[f"> {mark} ns" for mark in SLEW_MARKS]], rows)

    rows = []
    for level in LEVELS:
        for corner in (SLOW, FAST):
            limits = liberty_limits(run_dirs[level] / "timing" / "func" / corner / "sta.tcl")
            records = read_tsv(folder / "signoff" / level / corner / "clock_pins.tsv")
            groups = {"all": records}
            for record in records:
                groups.setdefault(record["kind"], []).append(record)
            for kind in ("buffer", "gate", "flop", "sram", "engine", "all"):
                if kind not in groups:
                    continue
                group = groups[kind]
                slews = [float(record["slew_ns"]) for record in group]
                ratios = []
                for record in group:
                    limit = limit_of(limits, record["cell"], record["pin"].rsplit("/", 1)[-1])
                    if limit:
                        ratios.append(float(record["slew_ns"]) / limit)
                worst = max(group, key=lambda record: float(record["slew_ns"]))
                rows.append([level, corner, kind, len(group), f"{statistics.median(slews):.3f}",
                             f"{percentile(slews, 0.95):.3f}", f'{float(worst["slew_ns"]):.3f}', plain(worst["pin"]),
                             sum(slew > CLOCK_TARGET for slew in slews),
                             f"{max(ratios):.2f}" if ratios else "-", sum(ratio > 1 for ratio in ratios)])
    table("Clock-tree pins, sign-off's parasitics",
          ["Level", "Corner", "Pins", "Count", "Median ns", "95% ns", "Worst ns", "Worst pin",
           f"> {CLOCK_TARGET} ns", "Of limit", "Over limit"], rows)
    return nets


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

def read_spef(path):
    names = {}
    nets = {}
    unit = 1.0
    current = None
    section = None
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                unit = float(parts[1]) * {"PF": 1.0, "FF": 1e-3}[parts[2].upper()]
            elif line.startswith("*D_NET"):
                parts = line.split()
                name = plain(names.get(parts[1], parts[1]))
                current = [float(parts[2]) * unit, 0.0, 0.0, 0.0]
                nets[name] = current
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = section = None
            elif line.startswith("*CONN"):
                section = None
            elif current is None and line.startswith("*") and line[1:2].isdigit():
                key, _, name = line.strip().partition(" ")
                names[key] = name
            elif current is not None and section and line[:1].isdigit():
                parts = line.split()
                if section == "cap" and len(parts) == 3:
                    current[1] += float(parts[2]) * unit
                elif section == "cap" and len(parts) == 4:
                    current[2] += float(parts[3]) * unit
                elif section == "res" and len(parts) == 4:
                    current[3] += float(parts[3])
    if not nets:
        fail(f"no nets in {path}")
    return nets


def ratio_summary(pairs):
    # Median of the nets' ratios, and the ratio of the sums
    ratios = sorted(signoff / layout for layout, signoff in pairs if layout > 0)
    if not ratios:
        return "-", "-"
    total = sum(signoff for _, signoff in pairs) / max(sum(layout for layout, _ in pairs), 1e-30)
    return f"{statistics.median(ratios):.3f}", f"{total:.3f}"


def parasitic_table(build, run_dirs, path_nets):
    rows = []
    shares = []
    for level in LEVELS:
        layout = read_spef(build / level / "final.spef")
        signoff = read_spef(run_dirs[level] / "parasitics" / f"{SLOW}.spef")
        common = [name for name in layout if name in signoff]
        on_paths = [name for name in path_nets[level] if name in layout and name in signoff]
        groups = [("all nets", [name for name in common if layout[name][0] > 1e-3]),
                  ("nets on the worst paths", [name for name in on_paths if layout[name][0] > 1e-3])]
        for low, high, label in ((1e-3, 0.01, "1 to 10 fF"), (0.01, 0.05, "10 to 50 fF"), (0.05, 1e9, "over 50 fF")):
            groups.append((f"nets of {label}", [name for name in common if low <= layout[name][0] < high]))
        for label, chosen in groups:
            capacitance = [(layout[name][0], signoff[name][0]) for name in chosen]
            resistance = [(layout[name][3], signoff[name][3]) for name in chosen if layout[name][3] > 1.0]
            rows.append([level, label, len(chosen), *ratio_summary(capacitance), *ratio_summary(resistance)])
        for label, nets in (("layout tool", layout), ("sign-off", signoff)):
            total = sum(net[0] for net in nets.values())
            ground = sum(net[1] for net in nets.values())
            coupled = sum(net[2] for net in nets.values())
            shares.append([level, label, len(nets), f"{total:.1f}", f"{ground:.1f}", f"{coupled:.1f}",
                           f"{100 * coupled / max(total, 1e-30):.1f}%"])
        print(f"spef: {level} {len(common)} nets in both files, "
              f"{len(layout) - len(common)} only in the layout tool's")
    print()
    table("Capacitance and resistance, sign-off's slow file (its C_UNIT applied) over the layout tool's "
          "(nets over 1 fF and 1 ohm)",
          ["Level", "Nets", "Count", "C median", "C total", "R median", "R total"], rows)
    table("Coupling in each file (pF summed over nets, each coupling counted on both nets)",
          ["Level", "File", "Nets", "Total", "Ground", "Coupling", "Share"], shares)


# ------------------------------------------------------------------------------
# Correlation
# ------------------------------------------------------------------------------

def endpoint_paths(path):
    worst = {}
    for check in read_checks(path):
        key = plain(check["endpoint"])
        if key not in worst or check["slack"] < worst[key]["slack"]:
            worst[key] = check
    return worst


def path_kind(level, check, nets):
    points = check.get("source_path", [])
    cells = {point["cell"] for point in points}
    if level == "eddy_engine":
        if any(cell.startswith("RM_IHPSG13") for cell in cells):
            return "SRAM pins"
        if points and (points[0]["instance"] == "" or points[-1]["instance"] == ""):
            return "engine ports"
        return "inside the engine"
    on_path = [nets.get(plain(point["net"])) for point in points if "net" in point]
    if any(net and is_crossing(net) for net in on_path):
        return "column crossings"
    if "eddy_engine" in cells:
        return "engine ports"
    if any(cell.startswith("RM_IHPSG13") for cell in cells):
        return "bank buses"
    return "other top paths"


def stages(check):
    # Arrival split into the launch (clock pin or port), wire and cell time, in ns
    points = check.get("source_path", [])
    wire = cell = 0.0
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if "capacitance" in point:
            cell += step
        else:
            wire += step
    return points[0]["arrival"] * 1e9, wire * 1e9, cell * 1e9


def input_slews(check):
    return {plain(point["pin"]): point["slew"] * 1e9
            for point in check.get("source_path", []) if "capacitance" not in point and "slew" in point}


def describe(values):
    if not values:
        return ["-"] * 4
    return [f"{statistics.mean(values):+.3f}", f"{min(values):+.3f}", f"{max(values):+.3f}",
            f"{statistics.pstdev(values):.3f}"]


def correlation_tables(folder, nets):
    rows = []
    kinder = []
    kind_rows = []
    band_rows = []
    factor_rows = []
    split_rows = []
    slew_rows = []
    step_rows = []
    path_nets = {}
    for level in LEVELS:
        for corner, check_name in ((SLOW, "setup"), (FAST, "setup"), (FAST, "hold")):
            signoff = endpoint_paths(folder / "signoff" / level / corner / f"{check_name}.json")
            layout = endpoint_paths(folder / "layout" / level / corner / f"{check_name}.json")
            chosen = sorted(signoff, key=lambda key: signoff[key]["slack"])[:WORST]
            matched = [key for key in chosen if key in layout]
            deltas = [(layout[key]["slack"] - signoff[key]["slack"]) * 1e9 for key in matched]
            worst_signoff = signoff[chosen[0]]["slack"] * 1e9
            rows.append([level, corner, check_name, len(matched), f"{worst_signoff:+.3f}",
                         f'{min(check["slack"] for check in layout.values()) * 1e9:+.3f}', *describe(deltas)])
            if deltas:
                most = max(range(len(matched)), key=lambda index: deltas[index])
                kinder.append([level, corner, check_name, f"{max(0.0, deltas[most]):+.3f}",
                               matched[most] if deltas[most] > 0 else "-"])
            if (corner, check_name) != (SLOW, "setup"):
                continue

            path_nets[level] = {plain(point["net"]) for key in matched
                                for point in signoff[key].get("source_path", []) if "net" in point}
            kinds = {}
            for key, delta in zip(matched, deltas):
                kinds.setdefault(path_kind(level, signoff[key], nets[level]), []).append(delta)
            for kind, values in sorted(kinds.items()):
                kind_rows.append([level, kind, len(values), *describe(values)])

            # Arrival and required time, on the endpoints whose worst path
            # passes the same pins in both views
            parts = {"launch clock": [], "wire": [], "cells": [], "required": []}
            same_path = 0
            ratios = []
            worst_slews = []
            bins = {}
            bands_of = {}
            for key, delta in zip(matched, deltas):
                ours, theirs = layout[key], signoff[key]
                slews_layout, slews_signoff = input_slews(ours), input_slews(theirs)
                worst_slews.append((max(slews_layout.values(), default=0), max(slews_signoff.values(), default=0)))
                band = next(label for mark, label in SLEW_BANDS if worst_slews[-1][1] <= mark)
                bins.setdefault(band, []).append(delta)
                bands_of[key] = band
                if slews_layout.keys() != slews_signoff.keys():
                    continue
                same_path += 1
                for name, mine, other in zip(("launch clock", "wire", "cells"), stages(ours), stages(theirs)):
                    parts[name].append(other - mine)
                parts["required"].append((theirs["required_time"] - ours["required_time"]) * 1e9)
                ratios.extend(slews_signoff[pin] / slews_layout[pin]
                              for pin in slews_layout if slews_layout[pin] > 0.01)
            for name, values in parts.items():
                split_rows.append([level, name, len(values), *describe(values)])
            slew_rows.append([level, len(matched), same_path, f"{statistics.median(ratios):.3f}",
                              f"{statistics.mean(ratios):.3f}",
                              f"{max(pair[0] for pair in worst_slews):.3f}",
                              f"{max(pair[1] for pair in worst_slews):.3f}"])
            scaled = endpoint_paths(folder / "layout_x1.12" / level / SLOW / "setup.json")
            for _, band in SLEW_BANDS:
                if band in bins:
                    at_scale = [(scaled[key]["slack"] - signoff[key]["slack"]) * 1e9
                                for key in matched if bands_of[key] == band and key in scaled]
                    band_rows.append([level, band, len(bins[band]), *describe(bins[band])[:3],
                                      *describe(at_scale)[:3]])

            # Steps from the layout tool's view to sign-off's on the same endpoints
            views = ["layout", "layout_rc", "layout_rc112", "signoff"]
            found = {view: endpoint_paths(folder / view / level / SLOW / "setup.json") for view in views[1:3]}
            found["layout"], found["signoff"] = layout, signoff
            common = [key for key in matched if all(key in found[view] for view in views)]
            kinds_of = {key: path_kind(level, signoff[key], nets[level]) for key in common}
            for before, after, label in zip(views, views[1:], ("timer, libraries and reading order",
                                                               "capacitance times 1.12",
                                                               "sign-off's own extraction")):
                values = {key: (found[after][key]["slack"] - found[before][key]["slack"]) * 1e9 for key in common}
                step_rows.append([level, label, "all", len(common), *describe(list(values.values()))])
                for kind in sorted(set(kinds_of.values())):
                    chosen_values = [value for key, value in values.items() if kinds_of[key] == kind]
                    step_rows.append([level, label, kind, len(chosen_values), *describe(chosen_values)])

            # The layout tool on its own extraction scaled by each factor
            for factor in ["1.00"] + FACTORS:
                scaled = layout if factor == "1.00" else \
                    endpoint_paths(folder / f"layout_x{factor}" / level / SLOW / "setup.json")
                keys = [key for key in chosen if key in scaled]
                values = [(scaled[key]["slack"] - signoff[key]["slack"]) * 1e9 for key in keys]
                crossing = [value for key, value in zip(keys, values)
                            if path_kind(level, signoff[key], nets[level]) in ("column crossings", "engine ports")]
                factor_rows.append([level, factor, f'{min(check["slack"] for check in scaled.values()) * 1e9:+.3f}',
                                    len(keys), *describe(values)[:3], f"{max(crossing):+.3f}" if crossing else "-",
                                    sum(value > 0 for value in values)])

    table(f"Layout tool's slack less sign-off's on sign-off's {WORST} worst endpoints (ns)",
          ["Level", "Corner", "Check", "Matched", "Sign-off worst", "Layout worst", "Mean", "Least", "Most", "Std"],
          rows)
    table(f"Largest amount by which the layout tool reads an endpoint kinder than sign-off, "
          f"of sign-off's {WORST} worst (ns, goal {KINDER_GOAL:.2f})",
          ["Level", "Corner", "Check", "Kinder by", "Endpoint"], kinder)
    for level, corner, check_name, amount, endpoint in kinder:
        print(f"kinder: {level} {corner} {check_name} {amount} ns at {endpoint}")
    print()
    table("Spread by kind of path, setup at the slow corner (ns)",
          ["Level", "Kind", "Endpoints", "Mean", "Least", "Most", "Std"], kind_rows)
    table("Spread by the worst input slew on sign-off's path, setup at the slow corner, the layout tool "
          "on its extraction as is and times 1.12 (ns)",
          ["Level", "Worst slew", "Endpoints", "Mean", "Least", "Most", "Mean x1.12", "Least x1.12", "Most x1.12"],
          band_rows)
    table("Where the time goes, sign-off's less the layout tool's, same pins in both views, "
          "setup at the slow corner (ns)",
          ["Level", "Part", "Endpoints", "Mean", "Least", "Most", "Std"], split_rows)
    table("Input slews on the worst paths, setup at the slow corner",
          ["Level", "Endpoints", "Same pins", "Median ratio", "Mean ratio", "Worst, layout ns", "Worst, sign-off ns"],
          slew_rows)
    table("Slack change from each step between the views, setup at the slow corner (ns)",
          ["Level", "Step", "Kind", "Endpoints", "Mean", "Least", "Most", "Std"], step_rows)
    table(f"Layout tool on its extraction times each factor, less sign-off, on sign-off's {WORST} worst "
          "endpoints, setup at the slow corner (ns)",
          ["Level", "Factor", "Layout worst", "Matched", "Mean", "Least", "Most", "Most, crossings and ports",
           "Kinder"], factor_rows)
    return path_nets


def main():
    if len(sys.argv) != 3:
        fail("usage: slew_summary.py REPORT_FOLDER BUILD_FOLDER")
    folder = Path(sys.argv[1])
    build = Path(sys.argv[2])
    # An absolute path names a run outside the build's sign-off folder
    run_dirs = {level: build / "signoff" / os.environ.get(key, default)
                for level, key, default in (("eddy_engine", "SLEW_ENGINE_RUN", "eddy_engine"),
                                            ("eddy_pic", "SLEW_TOP_RUN", "eddy_pic.extra"))}
    nets = slew_tables(folder, run_dirs)
    path_nets = correlation_tables(folder, nets)
    parasitic_table(build, run_dirs, path_nets)
    print("SLEW SUMMARY DONE")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# targets.py
# Engine utilization, engine channels and IR-drop sum
# ==============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def limit(name, default):
    return float(os.environ.get(name, default))


# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# The outline is sized for 52% once routed, from the growth that the clock
# tree and the repairs were measured to add to the placed cells (floorplan
# note, section 5.1). The target holds to within one point.
UTIL_TARGET = limit("UTIL_TARGET_PCT", 52.0)
UTIL_TOLERANCE = limit("UTIL_TOLERANCE_PCT", 1.0)
CHANNEL_MAX = limit("CHANNEL_MAX_UM", 40.0)
IR_LIMIT = limit("IR_LIMIT_PCT", 3.0)
IR_BUDGET = {"eddy_engine": limit("IR_ENGINE_BUDGET_PCT", 1.5),
             "eddy_pic": limit("IR_TOP_BUDGET_PCT", 1.2)}

ENGINE_PAIRS = {"west": ("u_engine0", "u_engine1"), "east": ("u_engine2", "u_engine3")}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"missing LEF {path}")
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                sizes[macro] = {"class": "", "size": None}
            elif macro and words[0] == "CLASS":
                sizes[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif macro and words[0] == "SIZE":
                sizes[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"missing DEF {path}")
    units = None
    rows = []
    components = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    record = ""
    with path.open(errors="replace") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                record += line
                if line.rstrip().endswith(";"):
                    match = pattern.search(record)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, int(x), int(y), orient)
                    record = ""
    if units is None or not components:
        raise Unreadable(f"no units or no placed components in {path}")
    return units, rows, components


def core_area(units, rows):
    if len(rows) < 2:
        raise Unreadable("fewer than two rows in the DEF")
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / units
    x0 = min(row[0] for row in rows) / units
    x1 = max((row[0] + row[2] * row[4]) for row in rows) / units
    y0 = heights[0] / units
    y1 = heights[-1] / units + row_height
    return (x1 - x0) * (y1 - y0)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(args, lefs):
    sizes = read_lef_sizes(lefs)
    units, rows, components = read_def(args.engine_def)
    used = 0.0
    counts = {"cells": 0, "taps": 0, "macros": 0}
    for name, (master, *_rest) in components.items():
        if master not in sizes or sizes[master]["size"] is None:
            raise Unreadable(f"no LEF size for {master} ({name})")
        kind = sizes[master]["class"]
        if kind == "CORE SPACER" or master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            continue
        width, height = sizes[master]["size"]
        used += width * height
        if kind == "BLOCK":
            counts["macros"] += 1
        elif kind == "CORE WELLTAP":
            counts["taps"] += 1
        else:
            counts["cells"] += 1
    core = core_area(units, rows)
    util = 100.0 * used / core
    low, high = UTIL_TARGET - UTIL_TOLERANCE, UTIL_TARGET + UTIL_TOLERANCE
    ok = low <= util <= high
    print(f"{'engine utilization':<22} {util:8.2f} %   target {UTIL_TARGET:g} %, "
          f"{low:g} to {high:g} %   {'ok' if ok else 'MISS'}")
    print(f"{'':<22} {counts['cells']} cells, {counts['taps']} taps, {counts['macros']} macros, "
          f"{used:,.0f} um2 over a core of {core:,.0f} um2")
    return ok


def check_channels(args):
    sizes = read_lef_sizes([args.engine_lef])
    if "eddy_engine" not in sizes or sizes["eddy_engine"]["size"] is None:
        raise Unreadable(f"no eddy_engine outline in {args.engine_lef}")
    width, height = sizes["eddy_engine"]["size"]
    units, _rows, components = read_def(args.top_def)
    ok = True
    for side, (south_name, north_name) in ENGINE_PAIRS.items():
        for name in (south_name, north_name):
            if name not in components:
                raise Unreadable(f"{name} is not placed in {args.top_def}")
        _m, sx, sy, _o = components[south_name]
        _m, nx, ny, _o = components[north_name]
        sx, sy, nx, ny = (value / units for value in (sx, sy, nx, ny))
        overlap = min(sx, nx) + width - max(sx, nx)
        channel = ny - (sy + height)
        good = overlap > 0 and 0 < channel <= CHANNEL_MAX
        ok &= good
        print(f"{side + ' channel':<22} {channel:8.2f} um  at most {CHANNEL_MAX:g} um, "
              f"{south_name} to {north_name}, {overlap:.2f} um facing   {'ok' if good else 'MISS'}")
    return ok


def ir_drop(report_path):
    if not report_path.is_file():
        raise Unreadable(f"missing sign-off report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        raise Unreadable(f"unreadable sign-off report {report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or "ir_drop_pct" not in check.get("figures", {}):
        raise Unreadable(f"no ir check with ir_drop_pct in {report_path}")
    if check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"the ir check in {report_path} is {check.get('status')}")
    value = check["figures"]["ir_drop_pct"]["value"]
    if not isinstance(value, (int, float)):
        raise Unreadable(f"ir_drop_pct in {report_path} is {value!r}")
    return float(value)


def check_ir(args):
    total = 0.0
    for level, path in (("eddy_engine", args.engine_report), ("eddy_pic", args.top_report)):
        drop = ir_drop(path)
        total += drop
        share = "within" if drop <= IR_BUDGET[level] else "over"
        print(f"{'IR drop ' + level:<22} {drop:8.3f} %   budget {IR_BUDGET[level]:g} % ({share})")
    ok = total <= IR_LIMIT
    print(f"{'IR drop, both levels':<22} {total:8.3f} %   at most {IR_LIMIT:g} % per rail   "
          f"{'ok' if ok else 'MISS'}")
    return ok


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2/lef"
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", nargs="*", help="utilization, channels or ir (default: all)")
    parser.add_argument("--engine-def", type=Path, default=ROOT / "build/eddy_engine/final.def")
    parser.add_argument("--top-def", type=Path, default=ROOT / "build/eddy_pic/final.def")
    parser.add_argument("--engine-lef", type=Path, default=ROOT / "build/eddy_engine/abstract/eddy_engine.lef")
    parser.add_argument("--engine-report", type=Path, default=ROOT / "build/signoff/eddy_engine/report.json")
    parser.add_argument("--top-report", type=Path, default=ROOT / "build/signoff/eddy_pic/report.json")
    args = parser.parse_args()

    srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
    lefs = [platform / "sg13g2_stdcell.lef"]
    for sram in srams:
        lef = platform / f"{sram}.lef"
        lefs.append(lef if lef.is_file() else kit / f"{sram}.lef")

    checks = {"utilization": lambda: check_utilization(args, lefs),
              "channels": lambda: check_channels(args),
              "ir": lambda: check_ir(args)}
    unknown = set(args.checks) - set(checks)
    if unknown:
        parser.error(f"unknown check {', '.join(sorted(unknown))}")
    failed = []
    for name in dict.fromkeys(args.checks or checks):
        try:
            if not checks[name]():
                failed.append(name)
        except (Unreadable, OSError, ValueError, IndexError) as error:
            print(f"FAIL: {name} can't run: {error}")
            failed.append(name)
    if failed:
        print(f"TARGETS FAIL: {', '.join(failed)}")
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

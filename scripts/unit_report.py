#!/usr/bin/env python3
# ==============================================================================
# unit_report.py
# Cells, flops, area and power of each unit
# ==============================================================================

import argparse
import collections
import json
import pathlib
import re
import sys

ENGINE_UNITS = ["u_seq", "u_cfg", "u_code", "u_state", "u_despread", "u_combine",
                "u_chest", "u_weight", "u_respread", "u_ring"]
TOP_UNITS = ["u_bank", "u_xbar", "u_resid", "u_cov", "u_solve", "u_seq", "u_cfg",
             "u_smp", "u_sym"]
OWN_ROWS = ["resets", "engines", "ties", "clock tree", "repair buffers", "scan", "fill"]

REPAIR = re.compile(r"^(rebuffer|fanout|hold|load_slew|max_cap|max_length|wire|wire_split|input|output)\d")
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cfg_clk_delay|clock_sharpen|clock_split)")
FILL = re.compile(r"^(FILLER|ANTENNA|antenna)")
SEQUENTIAL_MASTER = re.compile(r"^sg13g2_(s?df|dl|slgcp)")
MACRO_MASTER = re.compile(r"^(RM_IHPSG13_|eddy_engine)")
SCAN_PINS = {"SCD", "SCE"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')

CLOCK_RATE = 2.0 / 8.138e-9


class Failure(Exception):
    pass


def read_tsv(path, columns):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            raise Failure(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            rows.append(fields)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: unparsed number {text!r}") from None


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise Failure(f"{where}: unparsed number {text!r}") from None


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Layout: instances, areas and connections
# ------------------------------------------------------------------------------

def read_layout(folder):
    instances = {}
    for name, master, kind, source, area in read_tsv(folder / "instances.tsv",
                                                      ["instance", "master", "type", "source", "area_um2"]):
        instances[plain(name)] = {"master": master, "type": kind, "source": source,
                                  "area": number(area, name)}
    drivers, sinks, pins_of = {}, collections.defaultdict(list), collections.defaultdict(list)
    for name, pin, direction, net, signal in read_tsv(folder / "pins.tsv",
                                                      ["instance", "pin", "direction", "net", "signal"]):
        name = plain(name)
        if direction not in ("INPUT", "OUTPUT", "INOUT"):
            raise Failure(f"pins.tsv: unparsed direction {direction} on {name}/{pin}")
        if name != "<port>" and name not in instances:
            raise Failure(f"pins.tsv: unknown instance {name}")
        # A block output port is a load inside the block
        if name == "<port>":
            output = direction == "INPUT"
        else:
            output = direction == "OUTPUT"
        pins_of[name].append((pin, net, output, signal))
        if output:
            drivers[net] = (name, pin)
        else:
            sinks[net].append((name, pin))
    sizes = {figure: number(value, figure)
             for figure, value in read_tsv(folder / "sizes.tsv", ["figure", "value"])}
    return instances, drivers, sinks, pins_of, sizes


def classify(name, cell, units, level):
    """Row of an instance by its name, or None where only its connections tell."""
    if cell["type"].startswith("CORE_SPACER") or cell["type"] == "CORE_ANTENNACELL" or FILL.match(name):
        return "fill"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if REPAIR.match(name):
        return "repair buffers"
    if level == "top" and re.match(r"^u_engine\d$", name):
        return "engines"
    if level == "top" and re.match(r"^u_engine\d_\d+$", name):
        return "ties"
    if re.match(r"^(g_engine_reset|u_core_reset|u_cfg_reset)", name):
        return "resets"
    prefix = name.split(".")[0]
    if prefix in units:
        return prefix
    if re.match(r"^(_\d+_|remap\d)", name) or cell["master"].startswith("sg13g2_tie"):
        return None
    raise Failure(f"no row for instance {name} ({cell['master']})")


def attribute(instances, drivers, sinks, pins_of, rows):
    """Give each unnamed logic cell the nearest register, gate or SRAM that it feeds."""
    anchors = [name for name, row in rows.items() if row in ENGINE_UNITS + TOP_UNITS + ["resets", "engines"]]
    owner = {name: name for name in anchors}
    owner["<port>"] = "<port>"
    free = {name for name, row in rows.items() if row is None or row in ("repair buffers", "scan")}

    # Backward from every anchor's inputs, nearest first
    frontier = collections.deque(anchors + ["<port>"])
    while frontier:
        name = frontier.popleft()
        for pin, net, output, signal in pins_of.get(name, ()):
            if output:
                continue
            driver = drivers.get(net)
            if driver is None:
                continue
            source = driver[0]
            if source in free and source not in owner:
                owner[source] = owner[name]
                frontier.append(source)

    # Forward from registers for logic that feeds only the ports or nothing
    frontier = collections.deque(anchors)
    late = {}
    while frontier:
        name = frontier.popleft()
        for pin, net, output, signal in pins_of.get(name, ()):
            if not output:
                continue
            for sink, sink_pin in sinks.get(net, ()):
                if sink in free and owner.get(sink) in (None, "<port>") and sink not in late:
                    late[sink] = owner.get(name, late.get(name))
                    frontier.append(sink)
    owner.update(late)
    return owner


def scan_only(name, drivers, sinks, pins_of):
    """A buffer whose every load is a scan data or scan enable pin."""
    loads = []
    for pin, net, output, signal in pins_of.get(name, ()):
        if output:
            loads += sinks.get(net, ())
    return bool(loads) and all(pin in SCAN_PINS for sink, pin in loads)


# ------------------------------------------------------------------------------
# Sign-off's power run
# ------------------------------------------------------------------------------

def read_power(folder):
    power = {}
    for fields in read_tsv(folder / "power" / "instances.tsv",
                           ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        power[plain(fields[0])] = {"cell": fields[1], "total": number(fields[5], fields[0]) * 1e3}
    groups = {"sequential": set(), "clock": set()}
    path = folder / "power" / "clocks.log"
    if not path.is_file():
        raise Failure(f"missing {path}")
    for number_, line in enumerate(path.open(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "GROUP" and len(words) == 3 and words[1] in groups:
            groups[words[1]].add(plain(words[2]))
        elif words[0] not in ("CLOCK", "SCRIPT"):
            raise Failure(f"{path}:{number_}: unparsed line: {line.strip()[:80]}")
    report = folder / "report.json"
    if not report.is_file():
        raise Failure(f"missing {report}")
    figures = json.load(report.open())["figures"]
    return power, groups, figures


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        raise Failure(f"missing {path}")
    activity = {}
    tail = False
    for number_, line in enumerate(path.open(), 1):
        match = ACTIVITY.match(line.rstrip("\n"))
        if match:
            activity[plain(match.group(1))] = number(match.group(2), f"{path}:{number_}")
        elif line.startswith("foreach {objects setter}"):
            tail = True
        elif not tail:
            raise Failure(f"{path}:{number_}: unparsed line: {line.strip()[:80]}")
    if not tail:
        raise Failure(f"{path}: activity ends early")
    return activity


def read_probe(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing {path}")
    window, run, enables = None, None, []
    for number_, line in enumerate(path.open(), 1):
        if not line.startswith("PROBE "):
            continue
        words = line.split()
        where = f"{path}:{number_}"
        if words[1] == "window" and len(words) == 8:
            window = {"periods": integer(words[3], where), "busy": integer(words[5], where),
                      "idle": integer(words[7], where)}
        elif words[1] == "run" and len(words) == 6:
            run = {"cycles": integer(words[3], where), "idle": integer(words[5], where)}
        elif words[1] in ("gate", "sram") and len(words) == 10:
            enables.append({"kind": words[1], "path": words[2], "port": words[3],
                            "idle": integer(words[5], where), "busy": integer(words[7], where),
                            "rises": integer(words[9], where)})
        elif words[1] not in ("period", "engine"):
            raise Failure(f"{path}:{number_}: unparsed line: {line.strip()[:80]}")
    if window is None or run is None or not enables:
        raise Failure(f"{path}: no window, run or enable lines")
    return window, run, enables


def clock_share(flops, activity, power):
    """Least-squares split of flop power into clock, data and scan parts, in mW per toggle a second."""
    import numpy
    names = sorted(flops)
    pins = ["CLK", "Q", "D", "SCD"]
    matrix = numpy.array([[activity.get(f"{name}.{pin}", 0.0) for pin in pins] + [1.0] for name in names])
    values = numpy.array([power[name]["total"] for name in names])
    coefficients, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    fitted = matrix @ coefficients
    spread = ((values - values.mean()) ** 2).sum()
    quality = 1.0 - ((values - fitted) ** 2).sum() / spread if spread else 1.0
    return coefficients[0], quality


def power_kind(name, cell, groups):
    if MACRO_MASTER.match(cell):
        return "sram"
    if name in groups["clock"]:
        return "clock"
    if name in groups["sequential"]:
        return "register"
    return "logic"


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(columns, rows, formats):
    widths = [max(len(str(column)), *(len(fmt.format(row[i])) if isinstance(fmt, str) else 0
                                       for row in rows))
              for i, (column, fmt) in enumerate(zip(columns, formats))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)), rule]
    for row in rows:
        cells = [fmt.format(value) for value, fmt in zip(row, formats)]
        lines.append("  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                               for i, (cell, width) in enumerate(zip(cells, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["engine", "top"], required=True)
    parser.add_argument("--layout", required=True, help="folder written by unit_report.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the same layout")
    parser.add_argument("--engine-signoff", help="engine's sign-off run folder, for the top")
    parser.add_argument("--probe", help="workload log of scripts/idle_probe.sh")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    level = args.level
    units = ENGINE_UNITS if level == "engine" else TOP_UNITS
    layout, signoff, out = map(pathlib.Path, (args.layout, args.signoff, args.out))
    if level == "top" and not args.engine_signoff:
        raise Failure("--engine-signoff is needed for the top")
    out.mkdir(parents=True, exist_ok=True)

    instances, drivers, sinks, pins_of, sizes = read_layout(layout)
    power, groups, figures = read_power(signoff)
    activity = read_activity(signoff)

    missing = set(instances) ^ set(power)
    if missing:
        raise Failure(f"layout and power run differ in {len(missing)} instances, such as {sorted(missing)[0]}")

    # Rows
    rows = {name: classify(name, cell, units, level) for name, cell in instances.items()}
    for name, row in rows.items():
        if row == "repair buffers" and scan_only(name, drivers, sinks, pins_of):
            rows[name] = "scan"
    owner = attribute(instances, drivers, sinks, pins_of, rows)
    final = {}
    for name, row in rows.items():
        if row is None:
            anchor = owner.get(name)
            if anchor in (None, "<port>"):
                row = "ties" if instances[name]["master"].startswith("sg13g2_tie") else "ports"
            else:
                row = rows[anchor]
        final[name] = row

    # Flops gated or on the free-running clock
    free_running = {}
    for name in groups["sequential"]:
        cell = instances[name]["master"]
        if MACRO_MASTER.match(cell) or not SEQUENTIAL_MASTER.match(cell) or "slgcp" in cell:
            continue
        rate = activity.get(name + ".CLK")
        if rate is None:
            raise Failure(f"no clock activity on {name}")
        free_running[name] = rate > 0.99 * CLOCK_RATE

    order = units + [row for row in OWN_ROWS + ["ports"] if row in set(final.values())]
    unknown = set(final.values()) - set(order)
    if unknown:
        raise Failure(f"rows without a place: {sorted(unknown)}")

    # Cells, flops and area
    count = collections.Counter()
    flops = collections.Counter()
    free_flops = collections.Counter()
    gates = collections.Counter()
    area = collections.Counter()
    for name, row in final.items():
        cell = instances[name]
        area[row] += cell["area"]
        if MACRO_MASTER.match(cell["master"]):
            continue
        count[row] += 1
        if name in free_running:
            flops[row] += 1
            free_flops[row] += free_running[name]
        if "slgcp" in cell["master"]:
            gates[row] += 1
    macros = collections.Counter(final[name] for name, cell in instances.items()
                                 if MACRO_MASTER.match(cell["master"]))

    # Power by sign-off's groups
    split = collections.defaultdict(collections.Counter)
    for name, row in final.items():
        entry = power[name]
        split[row][power_kind(name, entry["cell"], groups)] += entry["total"]
    engine_mw = 0.0
    if level == "top":
        engine_figures = json.load(open(pathlib.Path(args.engine_signoff) / "report.json"))["figures"]
        engine_mw = engine_figures["power_mw"]
        split["engines"]["sram"] += 4 * engine_mw

    cell_rows, power_rows = [], []
    for row in order:
        cell_rows.append([row, count[row], flops[row], free_flops[row], gates[row], macros[row], area[row]])
        kinds = split[row]
        power_rows.append([row, kinds["clock"], kinds["register"], kinds["sram"], kinds["logic"],
                           sum(kinds.values())])
    cell_rows.append(["total", sum(count.values()), sum(flops.values()), sum(free_flops.values()),
                      sum(gates.values()), sum(macros.values()), sum(area.values())])
    totals = collections.Counter()
    for kinds in split.values():
        totals.update(kinds)
    power_rows.append(["total", totals["clock"], totals["register"], totals["sram"], totals["logic"],
                       sum(totals.values())])

    # Agreement with sign-off's own figures
    agreement = [
        ["clock", totals["clock"], figures["clock_power_mw"]],
        ["register", totals["register"], figures["sequential_power_mw"]],
        ["SRAM and macros", totals["sram"], figures["macro_power_mw"]],
        ["logic", totals["logic"], figures["combinational_power_mw"]],
        ["total", sum(totals.values()), figures["power_mw"]],
    ]
    for kind, ours, theirs in agreement:
        if abs(ours - theirs) > 0.005 * max(theirs, 1.0):
            raise Failure(f"{kind} sums to {ours:.3f} mW against sign-off's {theirs:.3f} mW")

    # Clock tree by what its buffers drive
    tree = collections.Counter()
    for name, row in final.items():
        if row != "clock tree":
            continue
        loads = []
        for pin, net, output, signal in pins_of.get(name, ()):
            if output:
                loads += sinks.get(net, ())
        kinds = set()
        for sink, pin in loads:
            if sink in free_running:
                kinds.add("free-running flops" if free_running[sink] else "gated flops")
            elif "slgcp" in instances.get(sink, {}).get("master", ""):
                kinds.add("clock gates")
            elif MACRO_MASTER.match(instances.get(sink, {}).get("master", "")):
                kinds.add("SRAMs and engines")
            elif final.get(sink) == "clock tree":
                kinds.add("tree")
            else:
                kinds.add("other")
        label = "trunk" if kinds <= {"tree"} else " and ".join(sorted(kinds - {"tree"}))
        tree[label, "cells"] += 1
        tree[label, "mw"] += power[name]["total"]
    tree_rows = sorted({label for label, _ in tree})

    # Clock part of the free-running flops
    per_toggle, quality = clock_share(free_running, activity, power)
    full_rate_uw = per_toggle * CLOCK_RATE * 1e3
    free_rows = []
    for label, test in (("enable flops ($_DFFE_)", lambda name: "$_DFFE_" in name),
                        ("plain flops ($_DFF_)", lambda name: "$_DFFE_" not in name)):
        chosen = [name for name, free in free_running.items() if free and test(name)]
        measured = sum(power[name]["total"] for name in chosen)
        clock = sum(per_toggle * activity[name + ".CLK"] for name in chosen)
        free_rows.append([label, len(chosen), measured, clock])
    free_rows.append(["all free-running", sum(row[1] for row in free_rows),
                      sum(row[2] for row in free_rows), sum(row[3] for row in free_rows)])

    # Registers by name, for the storage count
    def group(name):
        return re.sub(r"\[\d+\]", "[]", name.split("$")[0])

    registers = collections.defaultdict(lambda: [0, 0, 0.0, 0, 0.0, 0.0])
    for name, free in free_running.items():
        entry = registers[group(name)]
        entry[0] += 1
        entry[1] += free
        entry[2] += power[name]["total"]
        entry[4] += instances[name]["area"]
    for name, row in rows.items():
        anchor = owner.get(name)
        if row is None and anchor in free_running:
            entry = registers[group(anchor)]
            entry[3] += 1
            entry[4] += instances[name]["area"]
            entry[5] += power[name]["total"]

    # Output
    text = []
    text.append(f"LEVEL {level}")
    text.append(table(["Row", "Cells", "Flops", "Free-running", "Gates", "Macros", "Area um2"],
                      cell_rows, ["{}", "{:,}", "{:,}", "{:,}", "{:,}", "{:,}", "{:,.0f}"]))
    text.append(table(["Row", "Clock mW", "Register mW", "SRAM mW", "Logic mW", "Total mW"],
                      power_rows, ["{}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}"]))
    text.append(table(["Group", "Sum mW", "Sign-off mW"], agreement, ["{}", "{:.3f}", "{:.3f}"]))
    text.append(table(["Clock buffers driving", "Cells", "mW"],
                      [[label, tree[label, "cells"], tree[label, "mw"]] for label in tree_rows],
                      ["{}", "{:,}", "{:.3f}"]))
    text.append(table(["Free-running flops", "Flops", "Measured mW", "Clock part mW"],
                      free_rows, ["{}", "{:,}", "{:.3f}", "{:.3f}"]))
    text.append(f"CLOCK PART {full_rate_uw:.3f} uW a flop at the full clock, fit r2 {quality:.3f}")
    if args.probe:
        window, run, enables = read_probe(args.probe)
        text.append(f"WINDOW {window['periods']} periods, {window['busy']} busy and {window['idle']} idle cycles")
        text.append(f"RUN {run['cycles']} cycles, {run['idle']} idle")
        groups_ = collections.defaultdict(lambda: [0, 0, 0, 0])
        for enable in enables:
            where = re.sub(r"\[\d+\]", "[]", enable["path"].replace("eddy_pic_tb.dut.", ""))
            where = re.sub(r"^u_engine\d", "u_engine*", where)
            where = re.sub(r"\.u_idle_\w+$", "", where)
            entry = groups_[where, enable["port"]]
            entry[0] += 1
            entry[1] += enable["idle"]
            entry[2] += enable["busy"]
            entry[3] += enable["rises"]
        probe_rows = [[f"{where} {port}", *values] for (where, port), values in sorted(groups_.items())]
        text.append(table(["Enable", "Count", "Idle cycles open", "Busy cycles open", "Idle rises"],
                          probe_rows, ["{}", "{:,}", "{:,}", "{:,}", "{:,}"]))
    if level == "top":
        text.append(f"ENGINES 4 x {engine_mw:.3f} mW from the engine's sign-off run, inside SRAM mW")
    text.append(f"CORE {sizes['core_um2']:.0f} um2 DIE {sizes['die_um2']:.0f} um2")
    (out / f"{level}_units.txt").write_text("\n\n".join(text) + "\n")
    with (out / f"{level}_registers.tsv").open("w") as handle:
        handle.write("register\tflops\tfree_running\tflop_mw\tlogic_cells\tarea_um2\tlogic_mw\n")
        for base in sorted(registers):
            flops_, free, mw, cells, area_, logic_mw = registers[base]
            handle.write(f"{base}\t{flops_}\t{free}\t{mw:.4f}\t{cells}\t{area_:.1f}\t{logic_mw:.4f}\n")
    with (out / f"{level}_instances.tsv").open("w") as handle:
        handle.write("instance\tmaster\trow\tkind\tarea_um2\tpower_mw\tfree_running\tfeeds\n")
        for name in sorted(final):
            entry = power[name]
            handle.write(f"{name}\t{instances[name]['master']}\t{final[name]}\t"
                         f"{power_kind(name, entry['cell'], groups)}\t{instances[name]['area']:.4f}\t"
                         f"{entry['total']:.6f}\t{free_running.get(name, '')}\t{owner.get(name, '')}\n")
    print("\n\n".join(text))
    print(f"unit report: {level} tables written to {out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL unit report: {failure}")
        sys.exit(1)

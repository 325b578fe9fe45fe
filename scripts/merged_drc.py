# ==============================================================================
# merged_drc.py
# Kit DRC of the merged top GDS with the engines
# ==============================================================================

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# ------------------------------------------------------------------------------
# Parts of the main rules
# ------------------------------------------------------------------------------

# The kit deck's main rules in two runs that together hold every rule of
# sign-off's three, side by side. Both run deep, the kit's own default,
# because its tiled mode spent over 8 minutes on Act.b alone on the merged
# top, a rule that takes seconds on the top with abstracts.
FRONT_TABLES = ("activ activfiller cont contbar gatpoly gatpolyfiller latchup "
                "npnsubstratetie psd pwellblock schottkydiode thickgateox")
WELL_ONLY = ["no_feol=true", "no_beol=true", "no_offgrid=true", "no_angle=true",
             "no_pin=true", "no_forbidden=true", "tables=nwell nbulay"]
PARTS = [
    ("main", "deep", ["no_feol=true", "tables=main " + FRONT_TABLES]),
    ("wells", "deep", WELL_ONLY),
]

SUMMARY_HEADER = "part    mode     threads  rules  markers  kit  seconds"
SUMMARY_ROW = re.compile(r"^(\w+)\s+(tiling|flat|deep)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)$")
RULE_ROW = re.compile(r"^rule\s+(\S+)\s+(\d+)$")
KIT_ROW = re.compile(r"^kit\s+(\S+)\s+(\S+)\s+(\d+)$")
VERDICT_ROW = re.compile(r"^MERGED DRC (PASS|FAIL): (\d+) rules, (\d+) markers, (\d+) in the kit's cells, (\d+) s$")

# Markers inside the kit's own SRAM cells, which sign-off checks as black
# boxes. Only a rule and cell listed here are set apart, each with its reason;
# any other marker inside a kit cell counts.
KIT_MARKERS = [
    ("metal1_pin_Offgrid", re.compile(r"^RM_IHPSG13_1P_BLDRV(\$\d+)?(:\w+)?$"),
     "a Metal1 pin box of the 1P SRAMs' bit-line driver starts at x = 0.001 um, 1 nm off the 5 nm grid"),
]

METAL2 = (10, 0)


def fail(text, status=2):
    print(f"MERGED DRC ERROR: {text}")
    sys.exit(status)


# ------------------------------------------------------------------------------
# Input
# ------------------------------------------------------------------------------

# A block cell that holds no instances is an abstract or an empty stub, and
# a check on it would pass without having seen the block.
def check_input(gds, top_name, blocks):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no top cell {top_name} in {gds}")
    found = []
    for name in blocks:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} in {gds}")
        placed = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        if placed == 0:
            fail(f"{name} is not placed in {top_name}")
        if cell.child_instances() == 0:
            fail(f"{name} holds no cells, so it is an abstract and not a layout")
        found.append(f"{name} x{placed} with {cell.child_instances()} instances")
    return found


# ------------------------------------------------------------------------------
# Report database
# ------------------------------------------------------------------------------

def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"unreadable report {path}: {error}")
    rules = [node.findtext("name") for node in root.iterfind("categories/category")]
    if not rules:
        fail(f"no rule in report {path}")
    counts = {rule: 0 for rule in rules}
    kit = {}
    places = []
    # Deep mode reports a marker once in the cell that holds it, in that
    # cell's own coordinates, so only the top cell's markers have a place
    # on the chip
    top = root.findtext("top-cell")
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in counts:
            fail(f"marker of unknown rule {rule} in {path}")
        cell = item.findtext("cell") or ""
        if any(rule == kit_rule and pattern.match(cell) for kit_rule, pattern, _ in KIT_MARKERS):
            kit_cell = cell.split(":")[0]
            kit[(rule, kit_cell)] = kit.get((rule, kit_cell), 0) + 1
            continue
        counts[rule] += 1
        if cell == top:
            boxes = [value_box(value.text or "") for value in item.iter("value")]
            places.append((rule, [box for box in boxes if box]))
    return counts, kit, places


def value_box(text):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[-1])]
    if len(numbers) < 2:
        return None
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def start_part(args, name, mode, switches, threads):
    report = os.path.join(args.out, f"{name}.lyrdb")
    log = os.path.join(args.out, f"{name}.log")
    command = ["klayout", "-b", "-r", args.deck,
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"topcell={args.top}", "-rd", f"threads={threads}",
               "-rd", f"run_mode={mode}", "-rd", "log=/dev/null", "-rd", "no_recommended=false"]
    for switch in switches:
        command += ["-rd", switch]
    with open(log + ".cmd", "w") as handle:
        handle.write(" ".join(f"'{word}'" if " " in word else word for word in command) + "\n")
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
    return process, report, log, time.time()


def finish_part(args, name, started, deadline):
    process, report, log, start = started
    try:
        status = process.wait(timeout=max(1, deadline - time.time()))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"{name} did not finish in {args.timeout} s, see {log}")
    seconds = round(time.time() - start)

    if status != 0:
        fail(f"{name} ended with status {status}, see {log}")
    with open(log) as handle:
        text = handle.read()
    if "completed in" not in text:
        fail(f"{name} log has no end line, see {log}")
    if re.search(r"^ERROR", text, re.MULTILINE):
        fail(f"{name} log reports an error, see {log}")
    counts, kit, _ = read_markers(report)
    return counts, kit, seconds


def check(args):
    for path, what in ((args.deck, "deck"), (args.gds, "GDS")):
        if not os.path.isfile(path):
            fail(f"no {what} {path}")
    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)

    blocks = check_input(args.gds, args.top, args.block)
    lines = [f"gds      {os.path.abspath(args.gds)}",
             f"top      {args.top}",
             *(f"block    {block}" for block in blocks),
             f"deck     {args.deck}", "", SUMMARY_HEADER]
    print("\n".join(lines), flush=True)
    parts = PARTS
    # With a single thread the parts run one after the other
    side_by_side = args.threads >= 2
    threads = {"main": max(1, args.threads - 1), "wells": 1}
    deadline = time.time() + args.timeout
    running = {}
    if side_by_side:
        running = {name: start_part(args, name, mode, switches, threads[name]) for name, mode, switches in parts}
    results = {}
    total_seconds = 0
    try:
        for name, mode, switches in parts:
            if not side_by_side:
                running[name] = start_part(args, name, mode, switches, threads[name])
            counts, kit, seconds = finish_part(args, name, running[name], deadline)
            results[name] = (mode, threads[name], counts, kit, seconds)
            print(part_row(name, *results[name]), flush=True)
            total_seconds = max(total_seconds, seconds) if side_by_side else total_seconds + seconds
    finally:
        for process, _, _, _ in running.values():
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)

    return write_summary(summary, lines, results, total_seconds)


def part_row(name, mode, threads, counts, kit, seconds):
    return (f"{name:<7} {mode:<8} {threads:<8} {len(counts):<6} {sum(counts.values()):<8} "
            f"{sum(kit.values()):<4} {seconds}")


def write_summary(summary, lines, results, total_seconds):
    lines = lines + [part_row(name, *result) for name, result in results.items()]
    rules, kit = {}, {}
    for _, _, counts, kit_counts, _ in results.values():
        for rule, count in counts.items():
            rules[rule] = rules.get(rule, 0) + count
        for key, count in kit_counts.items():
            kit[key] = kit.get(key, 0) + count
    markers = sum(rules.values())
    lines.append("")
    lines += [f"rule     {rule} {count}" for rule, count in sorted(rules.items()) if count]
    lines += [f"kit      {rule} {cell} {count}" for (rule, cell), count in sorted(kit.items())]
    verdict = "PASS" if markers == 0 else "FAIL"
    lines.append(f"MERGED DRC {verdict}: {len(rules)} rules, {markers} markers, "
                 f"{sum(kit.values())} in the kit's cells, {total_seconds} s")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return read_summary(summary)


# A summary judged again from a finished run's marker databases, keeping the
# run's input lines and times
def judge(args):
    summary = os.path.join(args.out, "summary.txt")
    try:
        with open(summary) as handle:
            old = handle.read().splitlines()
    except OSError:
        fail(f"no summary {summary} to judge again")
    head = [line for line in old if line.startswith(("gds ", "top ", "block ", "deck "))]
    if len(head) < 4:
        fail(f"summary {summary} lacks its input lines")
    times, total_seconds = {}, None
    for line in old:
        fields = line.split()
        if fields and fields[0] in {name for name, _, _ in PARTS} and len(fields) >= 6:
            times[fields[0]] = (fields[1], int(fields[2]), int(fields[-1]))
        if match := re.match(r"^MERGED DRC \w+: .*, (\d+) s$", line):
            total_seconds = int(match.group(1))
    if set(times) != {name for name, _, _ in PARTS} or total_seconds is None:
        fail(f"summary {summary} lacks a part or its time")
    results = {}
    for name, _, _ in PARTS:
        counts, kit, _ = read_markers(os.path.join(args.out, f"{name}.lyrdb"))
        mode, threads, seconds = times[name]
        results[name] = (mode, threads, counts, kit, seconds)
    os.replace(summary, summary + ".before")
    return write_summary(summary, head + ["", SUMMARY_HEADER], results, total_seconds)


def read_summary(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        fail(f"no summary {path}")
    parts, rules, kit, verdict = {}, {}, {}, None
    for line in lines:
        if match := SUMMARY_ROW.match(line):
            parts[match.group(1)] = (int(match.group(5)), int(match.group(6)))
        elif match := RULE_ROW.match(line):
            rules[match.group(1)] = int(match.group(2))
        elif match := KIT_ROW.match(line):
            kit[(match.group(1), match.group(2))] = int(match.group(3))
        elif match := VERDICT_ROW.match(line):
            verdict = match
        elif line and not line.startswith(("gds ", "top ", "block ", "deck ", "part ")):
            fail(f"unparsed summary line: {line}")
    if verdict is None:
        fail(f"no verdict in {path}")
    if set(parts) != {name for name, _, _ in PARTS}:
        fail(f"summary {path} lacks a part")
    markers, kit_markers = int(verdict.group(3)), int(verdict.group(4))
    if markers != sum(count for count, _ in parts.values()) or markers != sum(rules.values()):
        fail(f"summary {path} does not add up")
    if kit_markers != sum(count for _, count in parts.values()) or kit_markers != sum(kit.values()):
        fail(f"summary {path} does not add up in the kit's cells")
    for rule, count in sorted(rules.items()):
        print(f"  {rule}: {count}")
    for (rule, cell), count in sorted(kit.items()):
        reason = next(reason for kit_rule, pattern, reason in KIT_MARKERS
                      if kit_rule == rule and pattern.match(cell))
        print(f"  {rule} in the kit's {cell}: {count}, set apart: {reason}")
    print(verdict.group(0))
    return 0 if verdict.group(1) == "PASS" and markers == 0 else 1


# ------------------------------------------------------------------------------
# Damaged copy
# ------------------------------------------------------------------------------

# A short Metal2 piece of the top beside an engine's edge is moved into the
# engine, beside one of the engine's own Metal2 wires at a gap of GAP_UM, and
# touches no other Metal2. Its old place leaves vias without metal, so markers
# may show there too; only the new place is judged.
GAP_UM = 0.10
REACH_UM = 40.0
WIDTH_UM = 0.20
LENGTH_UM = (1.0, 10.0)


def damage(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    block = layout.cell(args.block[0]) if top else None
    if top is None or block is None:
        fail(f"no {args.top} or {args.block[0]} in {args.gds}")
    metal2 = layout.find_layer(*METAL2)
    if metal2 is None:
        fail(f"no Metal2 in {args.gds}")
    dbu = layout.dbu
    gap = round(GAP_UM / dbu)
    reach = round(REACH_UM / dbu)

    placed = [inst for inst in top.each_inst() if inst.cell_index == block.cell_index()]
    for inst in sorted(placed, key=lambda inst: (inst.bbox().left, inst.bbox().bottom)):
        outline = inst.bbox()
        for edge in ("east", "north", "west", "south"):
            moved = try_edge(top, metal2, outline, edge, gap, reach)
            if not moved:
                continue
            shape, old, new, wire = moved
            shape.transform(db.Trans(new.left - old.left, new.bottom - old.bottom))
            save = db.SaveLayoutOptions()
            save.gds2_write_timestamps = False
            layout.write(args.bad, save)
            note = {"layer": "Metal2", "from": box_um(old, dbu), "to": box_um(new, dbu),
                    "beside": box_um(wire, dbu), "gap_um": GAP_UM,
                    "engine": box_um(outline, dbu), "edge": edge}
            with open(args.note, "w") as handle:
                json.dump(note, handle, indent=1)
            print(f"damaged copy {args.bad}: Metal2 {note['from']} moved to {note['to']} "
                  f"across the engine's {edge} edge, {GAP_UM} um from its wire {note['beside']}")
            return 0
    fail("no top Metal2 piece could be moved beside an engine wire")


def box_um(box, dbu):
    return [round(value * dbu, 3) for value in (box.left, box.bottom, box.right, box.top)]


def try_edge(top, metal2, outline, edge, gap, reach):
    import klayout.db as db

    dbu = top.layout().dbu
    left, bottom, right, top_y = outline.left, outline.bottom, outline.right, outline.top
    if edge == "east":
        outside, inside = db.Box(right, bottom, right + reach, top_y), db.Box(right - reach, bottom, right, top_y)
    elif edge == "west":
        outside, inside = db.Box(left - reach, bottom, left, top_y), db.Box(left, bottom, left + reach, top_y)
    elif edge == "north":
        outside, inside = db.Box(left, top_y, right, top_y + reach), db.Box(left, top_y - reach, right, top_y)
    else:
        outside, inside = db.Box(left, bottom - reach, right, bottom), db.Box(left, bottom, right, bottom + reach)

    every = db.Region(top.begin_shapes_rec_touching(metal2, inside.enlarged(reach, reach)))
    own_inside = db.Region([shape.polygon for shape in top.shapes(metal2).each_touching(inside)])
    engine_wires = (db.Region(top.begin_shapes_rec_touching(metal2, inside)) - own_inside).merged().rectangles()
    pieces = [shape for shape in top.shapes(metal2).each_overlapping(outside)
              if shape.polygon.is_box() and not outline.overlaps(shape.bbox())
              and min(shape.bbox().width(), shape.bbox().height()) >= WIDTH_UM / dbu
              and LENGTH_UM[0] / dbu <= max(shape.bbox().width(), shape.bbox().height())
              <= LENGTH_UM[1] / dbu]
    pieces.sort(key=lambda shape: (shape.bbox().area(), shape.bbox().left, shape.bbox().bottom))

    for shape in pieces[:50]:
        piece = shape.bbox()
        others = (every - db.Region(piece)).merged()
        near = engine_wires.interacting(db.Region(piece.enlarged(reach, reach) & inside))
        for wire in near.each():
            wire_box = wire.bbox()
            # Lay the piece along the wire, just beside it
            if wire_box.width() >= wire_box.height():
                x = wire_box.left + min(piece.width(), wire_box.width()) // 4
                y = wire_box.top + gap
            else:
                x = wire_box.right + gap
                y = wire_box.bottom + min(piece.height(), wire_box.height()) // 4
            new = db.Box(x, y, x + piece.width(), y + piece.height())
            if not (outline.contains(new.p1) and outline.contains(new.p2)):
                continue
            spot = db.Region(new)
            if not (others & spot).is_empty() or others.interacting(spot.sized(gap)).count() != 1:
                continue
            return shape, piece, new, wire_box
    return None


# ------------------------------------------------------------------------------
# Bad run
# ------------------------------------------------------------------------------

def expect(args):
    with open(args.note) as handle:
        note = json.load(handle)
    if read_summary(os.path.join(args.out, "summary.txt")) != 1:
        print("MERGED DRC BAD FAIL: the check passed the damaged copy")
        return 1
    left, bottom, right, top = note["to"]
    margin = 0.5
    hits = {}
    for name, _, _ in PARTS:
        _, _, places = read_markers(os.path.join(args.out, f"{name}.lyrdb"))
        for rule, boxes in places:
            for box in boxes:
                if box[0] <= right + margin and box[2] >= left - margin and \
                   box[1] <= top + margin and box[3] >= bottom - margin:
                    hits[rule] = hits.get(rule, 0) + 1
    if not hits:
        print(f"MERGED DRC BAD FAIL: no marker at the moved piece {note['to']}")
        return 1
    found = ", ".join(f"{rule} x{count}" for rule, count in sorted(hits.items()))
    print(f"MERGED DRC BAD PASS: the damaged copy fails with {found} at {note['to']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("check")
    run.add_argument("gds")
    run.add_argument("out")
    run.add_argument("--deck", required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--block", nargs="+", required=True)
    run.add_argument("--threads", type=int, default=3)
    run.add_argument("--timeout", type=int, default=7200)

    summary = commands.add_parser("summary")
    summary.add_argument("path")

    broken = commands.add_parser("damage")
    broken.add_argument("gds")
    broken.add_argument("bad")
    broken.add_argument("note")
    broken.add_argument("--top", required=True)
    broken.add_argument("--block", nargs="+", required=True)

    again = commands.add_parser("judge")
    again.add_argument("out")

    judged = commands.add_parser("expect")
    judged.add_argument("out")
    judged.add_argument("note")

    args = parser.parse_args()
    if args.command == "check":
        return check(args)
    if args.command == "summary":
        return read_summary(args.path)
    if args.command == "damage":
        return damage(args)
    if args.command == "judge":
        return judge(args)
    return expect(args)


# A crash must not end with status 1, which stands for markers found
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")

# ==============================================================================
# handoff_check.py
# File, layout and timing checks of the hand-off views
# ==============================================================================

import argparse
import hashlib
import os
import re
import sys

LEVELS = ("eddy_engine", "eddy_pic")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "capture", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = {"eddy_engine": "clk", "eddy_pic": "cfg_clk clk"}

# The model and flat timing of the top's ports may differ by this much, in ns.
# Both read the same parasitics and derates, so what is left is the model's
# tables against the timer's own delay calculation: 9 and 21 ps on the two
# routed tops measured. The flow's engine abstract, timed on nominal wires,
# put the top's model 196 ps off at the slow corner and 83 ps at the fast, so a
# view built on the wrong parasitics still fails.
TOLERANCE_NS = 0.050

faults = []


def fault(text):
    faults.append(text)
    print(f"FAULT {text}")


def finish(name):
    if faults:
        print(f"{name}: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print(f"{name}: PASS")
    sys.exit(0)


def expected_views():
    files = []
    for level in LEVELS:
        files += [f"{level}/{level}{suffix}" for suffix in (".gds", ".lef", ".v")]
        files += [f"{level}/{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
        files += [f"{level}/{level}.{mode}.sdc" for mode in MODES]
    return files


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_files(args):
    manifest = os.path.join(args.dir, "MANIFEST.txt")
    if not os.path.isfile(manifest):
        fault(f"no manifest {manifest}")
        finish("files")
    listed = {}
    header = {}
    with open(manifest) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 4 and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                listed[fields[0]] = (int(fields[1]), fields[2])
            elif len(fields) >= 2 and fields[0] in ("commit", "tree"):
                header[fields[0]] = " ".join(fields[1:])
    for key in ("commit", "tree"):
        if key not in header:
            fault(f"manifest names no {key}")
    for name in expected_views():
        path = os.path.join(args.dir, name)
        if name not in listed:
            fault(f"manifest lacks {name}")
        elif not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault(f"missing or empty view {name}")
        elif sha256(path) != listed[name][1]:
            fault(f"{name} differs from its manifest entry")
    for name in listed:
        if name not in expected_views():
            fault(f"manifest lists an unexpected file {name}")

    # The constraints must stand alone, with no file or variable of the project
    for name in expected_views():
        path = os.path.join(args.dir, name)
        if not name.endswith(".sdc") or not os.path.isfile(path):
            continue
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                # Object names stand in braces and may hold a dollar sign
                code = re.sub(r"\{[^{}]*\}", "", line.split("#")[0])
                if re.match(r"\s*(source|read_sdc|set|if|proc|foreach)\s", code) or re.search(r"\$|/", code):
                    fault(f"{name}:{number}: not a resolved constraint: {line.strip()[:100]}")
                    break
    print(f"files: {len(listed)} listed, commit {header.get('commit', '?')[:12]}, tree {header.get('tree', '?')}")
    finish("files")


# ------------------------------------------------------------------------------
# LEF, Liberty and netlist ports
# ------------------------------------------------------------------------------

def parse_lef(path, macro):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}\b", text, re.S | re.M)
    if found is None:
        fault(f"{path}: no MACRO {macro}")
        return None
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if size is None:
        fault(f"{path}: {macro} has no SIZE")
        return None
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, block = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE (\w+)", block, re.M)
        layers = set(re.findall(r"^\s*LAYER (\S+) ;", block, re.M))
        shapes = len(re.findall(r"^\s*(?:RECT|POLYGON)\b", block, re.M))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructed = set(re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)) if obstruction else set()
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructed": obstructed,
    }


def liberty_pins(path, cell):
    with open(path) as stream:
        text = stream.read()
    start = re.search(rf'\bcell\s*\(\s*"?{cell}"?\s*\)', text)
    if start is None:
        fault(f"{path}: no cell {cell}")
        return set()
    return set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text[start.end():]))


def verilog_ports(path, module):
    with open(path) as stream:
        text = stream.read()
    found = re.search(rf"^module {module}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if found is None:
        fault(f"{path}: no module {module}")
        return set(), []
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                              found.group(2), re.M)
    ports = set()
    for _, high, low, name in declarations:
        if high:
            step = 1 if int(high) >= int(low) else -1
            ports |= {f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)}
        else:
            ports.add(name)
    return ports, declarations


def gds_outline(path, block):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells()]
    box = tops[0].dbbox() if len(tops) == 1 else None
    copies = []
    inner = layout.cell(block) if block else None
    if inner is not None and len(tops) == 1:
        copies = [instance.dbbox() for instance in tops[0].each_inst() if instance.cell.name == block]
    return [cell.name for cell in tops], box, inner.dbbox() if inner else None, copies


# The top holds four engines, each from the engine's own GDS
BLOCKS = {"eddy_pic": ("eddy_engine", 4)}


def check_layout(args):
    outlines = {}
    for level in LEVELS:
        folder = os.path.join(args.dir, level)
        lef = parse_lef(os.path.join(folder, f"{level}.lef"), level)
        if lef is None:
            continue
        width, height = lef["size"]

        # Pins and supplies
        signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        for name, pin in lef["pins"].items():
            if pin["shapes"] == 0 or not pin["layers"]:
                fault(f"{level}.lef: pin {name} has no shape on a layer")
        for supply, use in SUPPLIES.items():
            if lef["pins"].get(supply, {}).get("use") != use:
                fault(f"{level}.lef: no {use} pin {supply}")
        if not lef["obstructed"]:
            fault(f"{level}.lef: no obstructions")

        ports, _ = verilog_ports(os.path.join(folder, f"{level}.v"), level)
        if signals != ports:
            fault(f"{level}: LEF and netlist ports differ, LEF only {sorted(signals - ports)[:5]}, "
                  f"netlist only {sorted(ports - signals)[:5]}")
        for corner in CORNERS:
            pins = liberty_pins(os.path.join(folder, f"{level}_{corner}.lib"), level)
            if pins != ports:
                fault(f"{level}_{corner}.lib: Liberty and netlist pins differ, Liberty only "
                      f"{sorted(pins - ports)[:5]}, netlist only {sorted(ports - pins)[:5]}")
        print(f"{level}: LEF {width} x {height} um, {len(signals)} signal pins on "
              f"{' '.join(sorted(set().union(*(lef['pins'][name]['layers'] for name in signals))))}, "
              f"supplies on {' '.join(sorted(lef['pins']['VDD']['layers'])) if 'VDD' in lef['pins'] else '-'}, "
              f"obstructions on {' '.join(sorted(lef['obstructed']))}")

        # GDS top cell and outline against the LEF
        block, copies_expected = BLOCKS.get(level, (None, 0))
        tops, box, inner, copies = gds_outline(os.path.join(folder, f"{level}.gds"), block)
        if tops != [level]:
            fault(f"{level}.gds: top cells {tops}, expected only {level}")
            continue
        x0, y0 = lef["origin"]
        expected = (-x0, -y0, width - x0, height - y0)
        outlines[level] = expected
        found = (box.left, box.bottom, box.right, box.top)
        print(f"{level}: GDS top cell {tops[0]}, box {found}")
        if any(abs(a - b) > 0.0005 for a, b in zip(found, expected)):
            fault(f"{level}.gds: box {found} is not the LEF outline {expected}")
        if block:
            inner_box = (inner.left, inner.bottom, inner.right, inner.top) if inner else None
            print(f"{level}: GDS holds {len(copies)} copies of {block}, cell box {inner_box}")
            if len(copies) != copies_expected:
                fault(f"{level}.gds: {len(copies)} copies of {block}, expected {copies_expected}")
            if inner_box is None or block not in outlines or any(
                    abs(a - b) > 0.0005 for a, b in zip(inner_box, outlines[block])):
                fault(f"{level}.gds: cell {block} box {inner_box} is not the {block} LEF outline "
                      f"{outlines.get(block)}")

        # LEF and Liberty as the layout tool read them
        if args.log:
            with open(args.log) as stream:
                log = stream.read()
            for corner in CORNERS:
                read = re.search(rf"^LIBREAD {level} {corner} pins (\d+)", log, re.M)
                if read is None or int(read.group(1)) != len(signals):
                    fault(f"the layout tool read {level}_{corner}.lib with "
                          f"{read.group(1) if read else 'no'} pins, the LEF has {len(signals)}")
            read = re.search(rf"^LEFREAD {level} size ([\d.]+) ([\d.]+) pins (\d+)", log, re.M)
            if read is None:
                fault(f"the layout tool reported no LEF macro {level}")
            elif (abs(float(read.group(1)) - width) > 0.0005 or abs(float(read.group(2)) - height) > 0.0005
                  or int(read.group(3)) != len(lef["pins"])):
                fault(f"the layout tool read {level} as {read.group(0)}, the file has "
                      f"{width} x {height} and {len(lef['pins'])} pins")
    finish("layout")


# ------------------------------------------------------------------------------
# Pins and metal against the GDS
# ------------------------------------------------------------------------------

def read_layer_map(path):
    if not os.path.isfile(path):
        fault(f"no layer map {path}")
        return {}
    metals = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
                fault(f"{path}:{number}: unparsed map line: {line.strip()}")
                continue
            name, purposes, gds = fields[0], set(fields[1].split(",")), (int(fields[2]), int(fields[3]))
            if name == "NAME":
                layer, _, kind = fields[1].partition("/")
                if kind == "PIN":
                    metals.setdefault(layer, {})["label"] = gds
            elif "NET" in purposes:
                metals.setdefault(name, {})["drawing"] = gds
            elif purposes == {"PIN", "LEFPIN"}:
                metals.setdefault(name, {})["pin"] = gds
            elif purposes == {"FILL"}:
                metals.setdefault(name, {})["fill"] = gds
    # Cut layers and markers have no routing purpose and drop out here
    metals = {name: entry for name, entry in metals.items() if "drawing" in entry}
    if not metals:
        fault(f"{path}: no metal layer")
    for name, entry in metals.items():
        for purpose in ("pin", "label"):
            if purpose not in entry:
                fault(f"{path}: no {purpose} purpose for {name}")
    return metals


LEF_STATEMENTS = {
    "top": (r"VERSION \S+ ;", r'BUSBITCHARS "\S+" ;', r'DIVIDERCHAR "\S+" ;'),
    "macro": (r"FOREIGN \S+ 0 0 ;", r"CLASS BLOCK ;"),
    "pin": (r"DIRECTION (INPUT|OUTPUT|INOUT) ;", r"USE (SIGNAL|POWER|GROUND|CLOCK) ;",
            r"ANTENNA[A-Z]+ [\d.]+( LAYER \S+)? ;", r"ANTENNAMODEL OXIDE\d ;"),
}


def read_abstract(path, macro, dbu):
    import klayout.db as db

    if not os.path.isfile(path):
        fault(f"no LEF {path}")
        return None
    pins = {}
    obstructions = {}
    size = None
    state = "top"
    pin = layer = None

    def units(value, number):
        scaled = float(value) / dbu
        if abs(scaled - round(scaled)) > 1e-6:
            fault(f"{os.path.basename(path)}:{number}: {value} is off the {dbu} um grid")
        return round(scaled)

    with open(path) as stream:
        lines = stream.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = " ".join(line.split())
        if not text or text.startswith("#"):
            continue

        if state == "top":
            if text == "UNITS":
                state = "units"
                continue
            if text == "END LIBRARY":
                state = "end"
                continue
            match = re.fullmatch(r"MACRO (\S+)", text)
            if match and match.group(1) == macro and size is None:
                state = "macro"
                continue
        elif state == "units":
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", text)
            if match:
                if abs(1 / int(match.group(1)) - dbu) > 1e-12:
                    fault(f"{os.path.basename(path)}:{number}: {match.group(1)} units a micron, "
                          f"the GDS has {round(1 / dbu)}")
                continue
            if text == "END UNITS":
                state = "top"
                continue
        elif state == "macro":
            match = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
            if match:
                size = (units(match.group(1), number), units(match.group(2), number))
                continue
            match = re.fullmatch(r"PIN (\S+)", text)
            if match:
                pin = match.group(1)
                pins.setdefault(pin, [])
                state = "pin"
                continue
            if text == "OBS":
                state, layer = "obs", None
                continue
            if text == f"END {macro}":
                state = "top"
                continue
        elif state == "pin":
            if text == "PORT":
                state, layer = "port", None
                continue
            if text == f"END {pin}":
                state = "macro"
                continue
        elif state in ("port", "obs"):
            match = re.fullmatch(r"LAYER (\S+) ;", text)
            if match:
                layer = match.group(1)
                continue
            match = re.fullmatch(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", text)
            if match and layer:
                box = db.Box(*(units(value, number) for value in match.groups()))
                target = pins[pin] if state == "port" else obstructions.setdefault(layer, [])
                target.append((layer, box) if state == "port" else box)
                continue
            if text == "END":
                state = "pin" if state == "port" else "macro"
                continue
        if any(re.fullmatch(pattern, text) for pattern in LEF_STATEMENTS.get(state, ())):
            continue
        fault(f"{os.path.basename(path)}:{number}: unparsed LEF statement: {text[:100]}")

    if state != "end":
        fault(f"{os.path.basename(path)}: no END LIBRARY after MACRO {macro}")
    if size is None:
        fault(f"{os.path.basename(path)}: no MACRO {macro} with a SIZE")
        return None
    return {"size": size, "pins": pins, "obstructions": obstructions}


def metal_region(layout, cell, indexes, box=None, skip=None):
    import klayout.db as db

    region = db.Region()
    for index in indexes:
        if index is None:
            continue
        if box is None:
            shapes = db.RecursiveShapeIterator(layout, cell, index)
        else:
            shapes = db.RecursiveShapeIterator(layout, cell, index, box, False)
        if skip:
            shapes.unselect_cells(skip)
        region.insert(shapes)
    return region


def check_abstract(args):
    import klayout.db as db

    metals = read_layer_map(args.map)
    for level in LEVELS:
        folder = os.path.join(args.dir, level)
        gds = os.path.join(folder, f"{level}.gds")
        if not os.path.isfile(gds):
            fault(f"no GDS {gds}")
            continue
        layout = db.Layout()
        layout.read(gds)
        cell = layout.cell(level)
        if cell is None:
            fault(f"{level}.gds: no cell {level}")
            continue
        dbu = layout.dbu
        lef = read_abstract(os.path.join(folder, f"{level}.lef"), level, dbu)
        if lef is None:
            continue

        # The top's engines are checked in the engine's own GDS
        skip = BLOCKS.get(level, (None, 0))[0]

        outline = db.Box(0, 0, *lef["size"])
        used = {layer for shapes in lef["pins"].values() for layer, _ in shapes} | set(lef["obstructions"])
        for layer in sorted(used - set(metals)):
            fault(f"{level}.lef: layer {layer} is no metal of the layer map")
        for name, boxes in lef["pins"].items():
            if not boxes:
                fault(f"{level}.lef: pin {name} has no rectangle")
        blanket = {layer for layer, boxes in lef["obstructions"].items()
                   if any(box.contains(outline.p1) and box.contains(outline.p2) for box in boxes)}

        for layer, entry in metals.items():
            index = {purpose: layout.find_layer(*gds_pair) for purpose, gds_pair in entry.items()}
            shapes = [(name, box) for name, boxes in lef["pins"].items() for on, box in boxes if on == layer]
            if shapes and (index["drawing"] is None and index.get("pin") is None):
                fault(f"{level} {layer}: {len(shapes)} pin shapes but no {layer} in the GDS")

            labels = []
            if index.get("label") is not None:
                for text in cell.shapes(index["label"]).each():
                    if text.is_text():
                        labels.append((text.text_string, db.Point(0, 0) + text.text_trans.disp))

            # Each pin rectangle lies on metal, and each pin carries its own name
            covered = 0
            for name, box in shapes:
                metal = metal_region(layout, cell, (index["drawing"], index.get("pin")), box, skip)
                bare = db.Region(box) - metal
                if bare.is_empty():
                    covered += 1
                else:
                    fault(f"{level} {layer}: pin {name} at {box.to_dtype(dbu)} is not covered by metal, "
                          f"{bare.area() * dbu * dbu:.3f} um2 bare")
            # A label on one of a pin's rectangles is enough. The GDS writer
            # labels each supply once, on a single strap.
            placed = 0
            for name in sorted({name for name, _ in shapes}):
                boxes = [box for on, box in shapes if on == name]
                if not any(text == name and any(box.contains(point) for box in boxes) for text, point in labels):
                    fault(f"{level} {layer}: pin {name} at {boxes[0].to_dtype(dbu)} has no label {name} on it")
            for text, point in labels:
                if any(on == text and box.contains(point) for on, box in shapes):
                    placed += 1
                else:
                    fault(f"{level} {layer}: label {text} at {point.to_dtype(dbu)} lies on no LEF pin {text}")

            # Where the LEF leaves a layer open, every shape of it must be a pin or obstruction
            if layer in blanket:
                rest = "under a blanket obstruction"
            else:
                metal = metal_region(layout, cell, (index["drawing"], index.get("pin"), index.get("fill")),
                                     skip=skip)
                allowed = db.Region([box for _, box in shapes] + lef["obstructions"].get(layer, []))
                outside = (metal - allowed).merged()
                rest = f"{metal.count()} metal shapes, {outside.count()} outside"
                if not outside.is_empty():
                    first = min(outside.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))
                    fault(f"{level} {layer}: metal outside the LEF's pins and obstructions, {outside.count()} "
                          f"{'piece' if outside.count() == 1 else 'pieces'} of {outside.area() * dbu * dbu:.3f} um2 "
                          f"in all, first at {first.bbox().to_dtype(dbu)}")
            print(f"{level:<12} {layer:<10} pin shapes {covered:>4} of {len(shapes):>4} covered   "
                  f"labels {placed:>4} of {len(labels):>4} on their pins   {rest}")
    finish("pins and metal")


# ------------------------------------------------------------------------------
# Session logs
# ------------------------------------------------------------------------------

def check_logs(args):
    sessions = 0
    for path in args.logs:
        sessions += 1
        with open(path) as stream:
            lines = stream.read().splitlines()
        name = os.path.basename(path)
        if not any(line.startswith("SESSION DONE") for line in lines):
            fault(f"{name}: the session did not finish")
        inside = None
        blocks = 0
        for line in lines:
            if line.startswith("BEGIN "):
                inside = line[6:]
                blocks += 1
            elif line.startswith("END "):
                inside = None
            elif line.startswith("FAULT "):
                fault(f"{name}: {line[6:]}")
            elif re.search(r"error", line, re.I) and not line.startswith(("read ", "wrote ")):
                fault(f"{name}: {line.strip()}")
            elif inside and re.search(r"warning", line, re.I):
                fault(f"{name}: while reading {inside}: {line.strip()}")
            session = name[:-4] if name.endswith(".log") else name
            if line.startswith("ANNOTATION "):
                found = re.match(r"ANNOTATION (.+) unannotated (-?\d+) partial (-?\d+) loadless (\d+)", line)
                if found is None:
                    fault(f"{name}: unparsed line {line}")
                elif int(found.group(2)) != 0 or int(found.group(3)) != 0:
                    fault(f"{found.group(1)}: {found.group(2)} drivers unannotated and {found.group(3)} partly")
                print(f"{session}: {line}")
            elif line.startswith(("UNANNOTATED ", "LIBREAD ", "LEFREAD ")):
                print(f"{session}: {line}")
            elif line.startswith("CLOCKS "):
                print(f"{session}: {line}")
                level, _, clocks = line.split(" ", 3)[1:]
                if clocks != CLOCKS[level]:
                    fault(f"{name}: clocks {clocks}, expected {CLOCKS[level]}")
        if blocks == 0:
            fault(f"{name}: no view was read")
    if sessions == 0:
        fault("no session logs")
    finish("logs")


# ------------------------------------------------------------------------------
# Liberty model against flat timing
# ------------------------------------------------------------------------------

def write_compare_inputs(args):
    with open(args.sdc) as stream:
        lines = stream.read().splitlines()
    kept = [line for line in lines if line.startswith(
        ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis", "set_load"))]
    derates = [line for line in lines if line.startswith("set_timing_derate")]
    delays = []
    for line in lines:
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        found = re.match(r"(set_\w+_delay) .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^}]+)\}\]$", line)
        if found is None:
            fault(f"{args.sdc}: unparsed line {line[:120]}")
            continue
        entry = f"{found.group(1)} 0 -clock [get_clocks {{{found.group(2)}}}] -add_delay [get_ports {{{found.group(3)}}}]"
        if entry not in delays:
            delays.append(entry)
    if not kept or not delays or not derates:
        fault(f"{args.sdc}: no clocks, port delays or derates found")
        finish("compare inputs")

    # Port delays at 0 from the clock's source, so that each slack is the
    # period less the port's own setup, hold or clock-to-output time. Both
    # sides take the derates, as the chip will.
    with open(args.compare_sdc, "w") as stream:
        stream.write("\n".join(kept + derates + delays) + "\n")

    _, declarations = verilog_ports(args.netlist, "eddy_pic")
    if not declarations:
        finish("compare inputs")
    names = [name for _, _, _, name in declarations]
    with open(args.wrapper, "w") as stream:
        stream.write(f"module handoff_model ({', '.join(names)});\n")
        for direction, high, low, name in declarations:
            width = f"[{high}:{low}] " if high else ""
            stream.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        stream.write(f"  eddy_pic u_model (\n    {connections});\nendmodule\n")
    print(f"compare inputs: {len(delays)} port delays, {len(names)} port declarations")


def read_slacks(path):
    table = {}
    if not os.path.isfile(path):
        fault(f"no slack table {path}")
        return table
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("input", "output", "bidirect"):
                fault(f"{path}: unparsed line {line.strip()}")
                continue
            table[fields[0]] = (fields[1], fields[2], fields[3])
    if not table:
        fault(f"{path}: empty slack table")
    return table


def compare(args):
    print(f"tolerance {TOLERANCE_NS * 1000:.0f} ps, flat minus model slack")
    print(f"{'corner':<17} {'check':<20} {'ports':>5} {'worst_ps':>9}  port")
    for corner in args.corners:
        flat = read_slacks(os.path.join(args.out, f"flat_{corner}.slacks"))
        model = read_slacks(os.path.join(args.out, f"model_{corner}.slacks"))
        if set(flat) != set(model):
            fault(f"{corner}: ports differ between flat and model, {sorted(set(flat) ^ set(model))[:5]}")
        untimed = []
        for direction, column, check in (("input", 1, "setup"), ("input", 2, "hold"),
                                         ("output", 1, "clock-to-output max"), ("output", 2, "clock-to-output min")):
            worst = None
            count = 0
            for port in sorted(set(flat) & set(model)):
                if flat[port][0] != direction:
                    continue
                flat_slack, model_slack = flat[port][column], model[port][column]
                if flat_slack == "-" and model_slack == "-":
                    untimed.append(f"{port}:{check}")
                    continue
                if "-" in (flat_slack, model_slack):
                    fault(f"{corner} {check} {port}: timed only in the "
                          f"{'model' if flat_slack == '-' else 'flat design'}")
                    continue
                count += 1
                difference = float(flat_slack) - float(model_slack)
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, port)
            if worst is None:
                fault(f"{corner} {check}: no port compared")
                continue
            print(f"{corner:<17} {check:<20} {count:>5} {worst[0] * 1000:>9.1f}  {worst[1]}")
            if abs(worst[0]) > TOLERANCE_NS:
                fault(f"{corner} {check}: model off by {worst[0] * 1000:.1f} ps at {worst[1]}")
        if untimed:
            print(f"{corner:<17} untimed in both: {' '.join(sorted(set(untimed)))}")
    finish("model against flat")


# ------------------------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------------------------

DAMAGED_LEF = "eddy_pic/eddy_pic.lef"
DAMAGED_SPEF = "eddy_engine/eddy_engine_slow_1p08V_125C.spef"
DAMAGED_SDC = "eddy_pic/eddy_pic.capture.sdc"
DAMAGED_ENGINE_LEF = "eddy_engine/eddy_engine.lef"
DAMAGED_GDS = "eddy_engine/eddy_engine.gds"
DAMAGED = (DAMAGED_LEF, DAMAGED_SPEF, DAMAGED_SDC, DAMAGED_ENGINE_LEF, DAMAGED_GDS)

MOVED_PIN = "bank_req_addr[0]"
MOVED_BY_UM = 10.0

# A 15 x 10 um patch in the gap between the VSS strap at x = 22.68 um and the
# VDD strap at x = 52.68 um, well clear of both
STRAY_BOX_UM = (30.0, 900.0, 45.0, 910.0)


def damage(args):
    import klayout.db as db

    for level in LEVELS:
        os.makedirs(os.path.join(args.bad, level))
        for name in sorted(os.listdir(os.path.join(args.dir, level))):
            if f"{level}/{name}" not in DAMAGED:
                os.symlink(os.path.abspath(os.path.join(args.dir, level, name)),
                           os.path.join(args.bad, level, name))

    with open(os.path.join(args.dir, DAMAGED_LEF)) as stream:
        text = stream.read()
    text, count = re.subn(r"\n  PIN sym_valid\n.*?\n  END sym_valid\n", "\n", text, flags=re.S)
    if count != 1:
        sys.exit(f"damage: no pin sym_valid in {DAMAGED_LEF}")
    with open(os.path.join(args.bad, DAMAGED_LEF), "w") as stream:
        stream.write(text)
    print(f"{DAMAGED_LEF}: pin sym_valid removed")

    # The first net with an input pin among its connections
    with open(os.path.join(args.dir, DAMAGED_SPEF)) as stream:
        text = stream.read()
    for net in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.S | re.M):
        if re.search(r"^\*I \S+ I ", net.group(0), re.M):
            name = net.group(1)
            text = text[:net.start()] + text[net.end():]
            break
    else:
        sys.exit(f"damage: no loaded net in {DAMAGED_SPEF}")
    with open(os.path.join(args.bad, DAMAGED_SPEF), "w") as stream:
        stream.write(text)
    print(f"{DAMAGED_SPEF}: net {name} removed")

    with open(os.path.join(args.dir, DAMAGED_SDC)) as stream:
        text = stream.read()
    line = "set_false_path -to [get_pins {u_cfg.no_such_register/D}]"
    with open(os.path.join(args.bad, DAMAGED_SDC), "w") as stream:
        stream.write(text + line + "\n")
    print(f"{DAMAGED_SDC}: added {line}")

    with open(os.path.join(args.dir, DAMAGED_ENGINE_LEF)) as stream:
        text = stream.read()
    pin = re.search(rf"\n  PIN {re.escape(MOVED_PIN)}\n.*?\n  END {re.escape(MOVED_PIN)}\n", text, re.S)
    if pin is None:
        sys.exit(f"damage: no pin {MOVED_PIN} in {DAMAGED_ENGINE_LEF}")

    def north(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        return f"RECT  {x0:g} {y0 + MOVED_BY_UM:g} {x1:g} {y1 + MOVED_BY_UM:g} ;"

    block, count = re.subn(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", north, pin.group(0))
    if count == 0:
        sys.exit(f"damage: pin {MOVED_PIN} in {DAMAGED_ENGINE_LEF} has no rectangle")
    with open(os.path.join(args.bad, DAMAGED_ENGINE_LEF), "w") as stream:
        stream.write(text[:pin.start()] + block + text[pin.end():])
    print(f"{DAMAGED_ENGINE_LEF}: pin {MOVED_PIN} moved {MOVED_BY_UM:g} um north")

    metals = read_layer_map(args.map)
    if "TopMetal1" not in metals or faults:
        sys.exit(f"damage: no TopMetal1 in {args.map}")
    layout = db.Layout()
    layout.read(os.path.join(args.dir, DAMAGED_GDS))
    cell = layout.cell("eddy_engine")
    if cell is None:
        sys.exit(f"damage: no cell eddy_engine in {DAMAGED_GDS}")
    cell.shapes(layout.layer(*metals["TopMetal1"]["drawing"])).insert(db.DBox(*STRAY_BOX_UM))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(os.path.join(args.bad, DAMAGED_GDS), options)
    print(f"{DAMAGED_GDS}: TopMetal1 box {STRAY_BOX_UM} added to eddy_engine")

    # The manifest names the damaged copies, so that only the read-back finds them
    with open(os.path.join(args.dir, "MANIFEST.txt")) as stream:
        lines = stream.read().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] in DAMAGED:
            path = os.path.join(args.bad, fields[0])
            lines[index] = f"{fields[0]}  {os.path.getsize(path)}  {sha256(path)}  damaged copy"
    with open(os.path.join(args.bad, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("files")
    command.add_argument("dir")
    command.set_defaults(run=check_files)

    command = commands.add_parser("layout")
    command.add_argument("dir")
    command.add_argument("--log")
    command.set_defaults(run=check_layout)

    command = commands.add_parser("abstract")
    command.add_argument("dir")
    command.add_argument("--map", required=True)
    command.set_defaults(run=check_abstract)

    command = commands.add_parser("logs")
    command.add_argument("logs", nargs="*")
    command.set_defaults(run=check_logs)

    command = commands.add_parser("compare-inputs")
    command.add_argument("--sdc", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--compare-sdc", required=True)
    command.add_argument("--wrapper", required=True)
    command.set_defaults(run=write_compare_inputs)

    command = commands.add_parser("damage")
    command.add_argument("dir")
    command.add_argument("bad")
    command.add_argument("--map", required=True)
    command.set_defaults(run=damage)

    command = commands.add_parser("compare")
    command.add_argument("out")
    command.add_argument("--corners", nargs="+", required=True)
    command.set_defaults(run=compare)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

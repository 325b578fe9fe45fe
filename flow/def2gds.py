# ==============================================================================
# def2gds.py
# GDS of a routed level from its DEF and cell layouts
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    # The reader takes relative paths from the DEF's folder, not from here
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Every cell and macro comes from its GDS, never from its LEF view
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no cell {args.top} in {args.def_file}")

    # A cell without shapes or children means a layout that was not found
    allowed = [name for name in args.allow_empty.split(",") if name]
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not any(cell.name.startswith(name) for name in allowed):
            empty.append(cell.name)
    if empty:
        sys.exit("def2gds: no layout for " + " ".join(sorted(empty)))

    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    # Without a date in its header the same layout gives the same file, which
    # the top's sign-off compares with the engine's own run
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"def2gds: {args.out} with {top.child_instances()} instances, "
          f"{len(list(top.each_child_cell()))} masters")


if __name__ == "__main__":
    main()

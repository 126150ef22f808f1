import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="",
                        help="regular expression of cells that may stay empty, such as a macro with no layout")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/KLayout/asap7.lyt"))
    args = parser.parse_args()

    # PLATFORM LAYER MAP
    # The technology file names its LEF relative to a flow folder, so the LEF
    # files are given here with full paths; a LEF that is not found would
    # drop every via of the DEF with a warning only.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in args.lefs]
    config.read_lef_with_def = False
    for lef in config.lef_files:
        if not os.path.isfile(lef):
            sys.exit(f"missing LEF {lef}")

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"no cell {args.design} in {args.def_file}")

    # CELL LAYOUTS
    # The cells that the DEF read made from LEF outlines are emptied and then
    # filled from the library streams. Vias made from the LEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for stream in args.gds:
        layout.read(stream)

    # PIN SHAPES
    # Each pin shape is copied onto its metal's drawing layer, so that wires
    # of the level above that end on the pin meet metal in the GDS too.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        metal = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon():
                top.shapes(metal).insert(shape)
                copied += 1

    # TOP CELL ONLY
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.design)
    result_top.copy_tree(top)

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
            print(f"cell {cell.name} has no layout and stays empty")
            continue
        if cell.is_empty() and not cell.name.startswith("VIA"):
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    for cell in result.top_cells():
        if cell.name != args.design:
            print(f"ERROR: stray top cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"{errors} errors, no GDS written")

    result.write(args.out)
    instances = sum(1 for _ in result_top.each_inst())
    print(f"{args.out}: {instances} instances, {result.cells()} cells, {copied} pin shapes copied to metal")


if __name__ == "__main__":
    main()

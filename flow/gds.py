"""Streams the routed DEF to GDS with the platform's layer map and merges the standard cells' layouts."""

import argparse
import re
import sys

import klayout.db as db


def lefdef_options(lyt, lefs):
    tech = db.Technology.technology_from_xml(open(lyt).read())
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", default="", help="cells that have no layout of their own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, lefdef_options(args.lyt, args.lef))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The DEF reader draws each cell from its LEF abstract; the cells that have a layout of their own, and those
    # that have none, are emptied, and the first are filled from the cells' GDS. Via cells stay as drawn.
    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())
    empty = re.compile(args.empty) if args.empty else None
    for cell in layout.each_cell():
        if cell.name in drawn or (empty and empty.fullmatch(cell.name)):
            cell.clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, options)

    # CHECKS
    errors = 0
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not (empty and empty.fullmatch(cell.name)):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            cell.prune_cell()

    layout.write(args.out)
    print(f"gds: {args.out}, {top.child_instances()} instances in {args.top}, {errors} cells without layout")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import glob
import os
import re

import layout

LIMIT = 7.0

# Hold repair names each buffer it inserts hold<N> at the top level; delay cells count whatever their name.
REPAIR_NAME = re.compile(r"hold\d+")
DELAY_CELL = re.compile(r"HB\d")


def read_list(path, may_be_empty=False):
    """Instance names, the first word of each line; a name is followed by its master in the flow's records.

    A flow record is empty when its stage added no cell, which the ECO's repair of missed ends alone often does;
    a list given by hand must name something.
    """
    if not os.path.isfile(path):
        layout.fail(f"no list {path}")
    with open(path, encoding="utf-8") as lines:
        entries = {line.split()[0] for line in lines if line.strip() and not line.startswith("#")}
    if not entries and not may_be_empty:
        layout.fail(f"{path}: no instance name")
    return entries


def run():
    parser = argparse.ArgumentParser(description="Hold-buffer area over the standard-cell area.")
    parser.add_argument("def_file")
    parser.add_argument("--inserted", action="append", default=[],
                        help="file with the names of the instances that hold repair inserted, one a line")
    options = parser.parse_args()

    masters, _ = layout.kit()
    design = layout.Layout(options.def_file)
    cells = [cell for cell in layout.standard_cells(design, masters) if cell["counted"]]
    if not cells:
        layout.fail(f"{options.def_file}: no standard cell")
    names = {cell["name"] for cell in cells}

    # The flow's own records of hold repair, beside the layout, are read as well; names they hold that the
    # layout no longer has are only counted, because a later stage may have taken cells out.
    found = sorted(glob.glob(os.path.join(os.path.dirname(os.path.abspath(options.def_file)), "reports",
                                          "hold_cells_*.txt")))
    listed = set()
    for path in options.inserted + [path for path in found if path not in options.inserted]:
        entries = read_list(path, may_be_empty=path not in options.inserted)
        missing = entries - names
        if missing and path in options.inserted:
            layout.fail(f"{path}: {len(missing)} names are no standard cell of the layout, "
                        f"such as {sorted(missing)[0]}")
        print(f"record {path}: {len(entries)} cells, {len(missing)} of them not in this layout")
        listed |= entries & names

    named = {cell["name"] for cell in cells if REPAIR_NAME.fullmatch(cell["name"])}
    repair = [cell for cell in cells if cell["name"] in named or cell["name"] in listed]
    delay = [cell for cell in cells if DELAY_CELL.match(cell["master"])]
    hold = {cell["name"]: cell for cell in repair + delay}

    total_area = sum(cell["area"] for cell in cells)
    hold_area = sum(cell["area"] for cell in hold.values())
    print(f"named hold<N>            {len(named):7d} cells, {len(named - listed)} of them in no record")
    print(f"in a record only         {len(listed - named):7d} cells")
    print(f"inserted by hold repair  {len(repair):7d} cells {sum(cell['area'] for cell in repair):10.1f} um2")
    print(f"delay cells (HB)         {len(delay):7d} cells {sum(cell['area'] for cell in delay):10.1f} um2")
    print(f"hold buffers together    {len(hold):7d} cells {hold_area:10.1f} um2")
    print(f"standard cells           {len(cells):7d} cells {total_area:10.1f} um2 (without fill, decap and taps)")
    share = 100.0 * hold_area / total_area
    return layout.verdict("hold_buffer_area", f"{share:.2f}%", f"<{LIMIT:.0f}%", share < LIMIT)


if __name__ == "__main__":
    layout.main(run)

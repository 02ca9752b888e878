#!/usr/bin/env python3
import argparse
import collections
import re

import layout

LIMIT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def run():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("def_file")
    options = parser.parse_args()

    masters, _ = layout.kit()
    design = layout.Layout(options.def_file)
    cells = [cell for cell in layout.standard_cells(design, masters) if cell["counted"]]
    if not cells:
        layout.fail(f"{options.def_file}: no standard cell")

    # Threshold flavour from the kit's name suffix
    count = collections.Counter()
    area = collections.Counter()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell["master"])
        if not match:
            layout.fail(f"{cell['name']}: no threshold flavour in the name of {cell['master']}")
        flavour = FLAVOURS[match.group(1)]
        count[flavour] += 1
        area[flavour] += cell["area"]

    total = len(cells)
    total_area = sum(area.values())
    print("flavour    cells   share   area share")
    for flavour in FLAVOURS.values():
        print(f"{flavour:6s} {count[flavour]:9d} {100.0 * count[flavour] / total:6.2f}% "
              f"{100.0 * area[flavour] / total_area:8.2f}%")
    print(f"total  {total:9d}  (standard cells without fill, decap and taps)")
    share = 100.0 * count["SLVT"] / total
    return layout.verdict("slvt_share", f"{share:.2f}%", f"<={LIMIT:.0f}%", share <= LIMIT)


if __name__ == "__main__":
    layout.main(run)

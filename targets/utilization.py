#!/usr/bin/env python3
import argparse

import layout

TARGET = 62.0
BAND = 1.0


def run():
    parser = argparse.ArgumentParser(description="Utilization of the core by standard cells and macros.")
    parser.add_argument("def_file")
    options = parser.parse_args()

    masters, sites = layout.kit()
    design = layout.Layout(options.def_file)
    cells = layout.standard_cells(design, masters)

    # Taps count, fill and decap do not
    cell_area = sum(cell["area"] for cell in cells if not cell["class"].startswith(layout.BLOCK)
                    and cell["class"] != layout.SPACER)
    macro_area = sum(cell["area"] for cell in cells if cell["class"].startswith(layout.BLOCK))
    core_area = design.core_area(sites)
    utilization = 100.0 * (cell_area + macro_area) / core_area

    print(f"standard cells with taps  {cell_area:10.1f} um2")
    print(f"macros                    {macro_area:10.1f} um2")
    print(f"core                      {core_area:10.1f} um2")
    print(f"utilization               {utilization:10.2f} %")
    passed = abs(utilization - TARGET) <= BAND
    return layout.verdict("utilization", f"{utilization:.2f}%", f"{TARGET:.0f}+-{BAND:.0f}%", passed)


if __name__ == "__main__":
    layout.main(run)

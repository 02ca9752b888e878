#!/usr/bin/env python3
import argparse
import re
import sys

# DEF orientation: where a shape's (x, y) lands relative to the pin's location
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die area and, for each pin, its use and its shapes as (layer, xl, yl, xh, yh) in DEF units."""
    units = None
    die = None
    pins = {}
    statement = ""
    in_pins = False
    with open(path, encoding="utf-8") as layout:
        for line in layout:
            if not in_pins:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if re.match(r"PINS \d+ ;", line):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                name, use, shapes = parse_pin(statement)
                pins[name] = (use, shapes)
                statement = ""
    if units is None or die is None or not in_pins:
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    if statement.strip():
        sys.exit(f"{path}: the PINS section ends inside a statement")
    return units, die, pins


def parse_pin(statement):
    match = re.match(r"\s*- (\S+) ", statement)
    if not match:
        sys.exit(f"cannot read the pin statement '{statement[:80]}'")
    name = match.group(1)
    use = re.search(r"\+ USE (\w+)", statement)
    ports = statement.split("+ PORT") if "+ PORT" in statement else [statement]
    shapes = []
    for port in ports:
        layers = re.findall(r"\+ LAYER (\S+) (?:\+ \w+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not layers:
            continue
        if not place or place.group(3) not in ORIENT:
            sys.exit(f"pin {name}: no location or an unknown orientation")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        turn = ORIENT[place.group(3)]
        for layer, *corners in layers:
            xl, yl, xh, yh = (int(value) for value in corners)
            points = [turn(xl, yl), turn(xh, yh)]
            xs = [origin_x + point[0] for point in points]
            ys = [origin_y + point[1] for point in points]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return name, use.group(1) if use else "SIGNAL", shapes


def edge_of(shape, die):
    layer, xl, yl, xh, yh = shape
    die_xl, die_yl, die_xh, die_yh = die
    touching = [side for side, on in (("south", yl <= die_yl), ("north", yh >= die_yh),
                                     ("west", xl <= die_xl), ("east", xh >= die_xh)) if on]
    if len(touching) != 1:
        return None
    return touching[0]


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off pin order file from the routed layout.")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("order", help="the flow's pin order file (edge group pin), in the interface's order")
    parser.add_argument("output", help="pin order file to write")
    args = parser.parse_args()

    units, die, pins = read_def_pins(args.layout)
    rows = []
    listed = set()
    for line in open(args.order, encoding="utf-8"):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{args.order}: cannot read '{line.strip()}'")
        edge, group, name = fields
        if name in listed:
            sys.exit(f"{args.order}: {name} is listed twice")
        listed.add(name)
        if name not in pins:
            sys.exit(f"{args.layout}: no pin {name}")
        shapes = pins[name][1]
        if len(shapes) != 1:
            sys.exit(f"{args.layout}: pin {name} has {len(shapes)} shapes, expected one")
        placed_edge = edge_of(shapes[0], die)
        if placed_edge != edge:
            sys.exit(f"{args.layout}: pin {name} lies on the {placed_edge} edge, the pin order puts it on the {edge} edge")
        layer, xl, yl, xh, yh = shapes[0]
        rows.append((name, edge, layer, (xl + xh) / 2 / units, (yl + yh) / 2 / units))

    signal_pins = {name for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    missing = sorted(signal_pins - listed)
    if missing:
        sys.exit(f"{args.order}: the layout has pins that the pin order leaves out: {missing[:5]}")

    with open(args.output, "w", encoding="utf-8") as out:
        out.write("# signal pins in the interface's pin order, west to east on the south edge, south to north on the west edge\n")
        out.write("# x and y give the centre of the pin shape in um from the die's lower left corner\n")
        out.write("# the supply pins are the M8 and M9 straps of the abstract\n")
        out.write("# pin edge layer x_um y_um\n")
        for name, edge, layer, x, y in rows:
            out.write(f"{name} {edge} {layer} {x:.3f} {y:.3f}\n")


if __name__ == "__main__":
    main()

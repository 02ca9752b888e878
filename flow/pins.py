#!/usr/bin/env python3
import argparse
import csv
import re
import sys

TABLES = ("Traffic manager pin order", "Framer pin order")
HEADER = ["order", "neighbour pin", "block port"]
WEST_EDGE = ["rst_core_n", "rst_pon_a_n", "rst_pon_b_n", "test_mode", "scan_en"] + \
    [f"scan_in[{bit}]" for bit in range(16)] + [f"scan_out[{bit}]" for bit in range(16)]


def read_tables(path):
    lines = open(path, encoding="utf-8").read().splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)\.\.\s+csv-table::\s*(.*?)\s*$", lines[index])
        index += 1
        if not match or match.group(2) not in TABLES:
            continue
        indent = len(match.group(1))
        options = {}
        body = []
        while index < len(lines):
            line = lines[index]
            if line.strip() and len(line) - len(line.lstrip()) <= indent:
                break
            option = re.match(r"^\s+:([\w-]+):\s*(.*)$", line)
            if option and not body:
                options[option.group(1)] = option.group(2)
            elif line.strip():
                body.append(line.strip())
            index += 1
        header = next(csv.reader([options.get("header", "")], skipinitialspace=True), [])
        rows = list(csv.reader(body, skipinitialspace=True))
        if "header" not in options:
            header, rows = rows[0], rows[1:]
        if [cell.strip().lower() for cell in header] != HEADER:
            sys.exit(f"{path}: table '{match.group(2)}' has header {header}, expected {HEADER}")
        tables[match.group(2)] = rows
    for title in TABLES:
        if title not in tables:
            sys.exit(f"{path}: no csv-table titled '{title}'")
    return tables


def expand(port):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if match:
        name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    match = re.fullmatch(r"(\w+)(\[\d+\])?", port)
    if not match:
        sys.exit(f"cannot read block port '{port}'")
    return [port]


def ordered_pins(rows, title):
    pins = []
    orders = []
    for row in rows:
        if len(row) != 3:
            sys.exit(f"table '{title}': row {row} does not have three cells")
        orders.append(int(row[0]))
        pins.extend(expand(row[2].strip()))
    if orders != sorted(orders) or len(set(orders)) != len(orders):
        sys.exit(f"table '{title}': the order column does not rise")
    return pins


def expected_ports(names_and_widths):
    ports = set()
    for name, width in names_and_widths:
        if width == 1:
            ports.add(name)
        else:
            ports.update(f"{name}[{bit}]" for bit in range(width))
    return ports


def main():
    parser = argparse.ArgumentParser(description="Write the pin order file from the neighbours' port lists.")
    parser.add_argument("interface", help="the interface document (reStructuredText)")
    parser.add_argument("output", help="pin order file to write")
    args = parser.parse_args()

    tables = read_tables(args.interface)
    manager = ordered_pins(tables[TABLES[0]], TABLES[0])
    framer = ordered_pins(tables[TABLES[1]], TABLES[1])

    manager_ports = expected_ports([
        ("ing_valid", 1), ("ing_ready", 1), ("ing_data", 256), ("ing_sop", 1), ("ing_eop", 1),
        ("ing_mty", 5), ("ing_cfg", 1), ("ing_port", 3), ("ing_onu", 7), ("ing_pid", 16),
        ("rsp_valid", 1), ("rsp_data", 32), ("rsp_last", 1), ("rsp_ready", 1)])
    framer_ports = expected_ports(
        [(f"pon{port}_{field}", width) for port in range(8)
         for field, width in (("data", 64), ("valid", 1), ("ready", 1), ("fs", 1))])
    for title, pins, wanted in ((TABLES[0], manager, manager_ports), (TABLES[1], framer, framer_ports)):
        if len(pins) != len(set(pins)):
            sys.exit(f"table '{title}': a pin is listed twice")
        if set(pins) != wanted:
            missing = sorted(wanted - set(pins))[:5]
            extra = sorted(set(pins) - wanted)[:5]
            sys.exit(f"table '{title}': missing {missing}, unknown {extra}")

    # Each quad's clock goes to the middle of its four ports, which the framer lists in port order.
    for port in range(8):
        first = min(i for i, pin in enumerate(framer) if pin.startswith(f"pon{port}_"))
        last = max(i for i, pin in enumerate(framer) if pin.startswith(f"pon{port}_"))
        if last - first != 66:
            sys.exit(f"table '{TABLES[1]}': the pins of port {port} are not together")
        if port and first < max(i for i, pin in enumerate(framer) if pin.startswith(f"pon{port - 1}_")):
            sys.exit(f"table '{TABLES[1]}': ports are not in order west to east")
    quad = len(framer) // 2
    east = framer[:quad // 2] + ["clk_pon_a"] + framer[quad // 2:quad + quad // 2] + \
        ["clk_pon_b"] + framer[quad + quad // 2:]

    with open(args.output, "w", encoding="utf-8") as out:
        out.write(f"# generated by flow/pins.py from {args.interface}\n")
        out.write("# edge group pin, west to east on the south edge, south to north on the west edge\n")
        for pin in manager:
            out.write(f"south manager {pin}\n")
        for pin in ("clk_core", "scan_clk"):
            out.write(f"south centre {pin}\n")
        for pin in east:
            out.write(f"south framer {pin}\n")
        for pin in WEST_EDGE:
            out.write(f"west test {pin}\n")


if __name__ == "__main__":
    main()

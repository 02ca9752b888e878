import argparse
import fnmatch
import gzip
import re
import sys
from pathlib import Path

DESIGN = "melospiza_dqe"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

# Ports that a mode's constraints give no clock, with the reason. A listed port that the constraints do time, or a
# port without a clock that is not listed, fails the check.
UNTIMED = {
    "func": {
        "rst_*_n": "asynchronous reset, bounded only by a wire delay of one core period",
        "test_mode": "held at 0 in func",
        "scan_en": "held at 0 in func",
        "scan_in*": "held at 0 in func, and reaches only unselected scan inputs",
        "scan_clk": "held at 0 in func, where it clocks nothing",
        "scan_out*": "held low while test_mode is 0",
    },
    "shift": {
        "rst_*_n": "asynchronous reset, bounded only by a wire delay of one core period",
        "test_mode": "held at 1 in shift",
        "clk_core": "held at 0 in shift, shut out at the test clock muxes",
        "clk_pon_a": "held at 0 in shift, shut out at the test clock muxes",
        "clk_pon_b": "held at 0 in shift, shut out at the test clock muxes",
    },
}

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_load", "set_driving_cell", "set_input_transition",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing",
    "set_ideal_network", "set_data_check", "group_path", "set_units",
}


class Failures:
    def __init__(self):
        self.lines = []
        self.checks = 0

    def check(self, condition, message):
        self.checks += 1
        if not condition:
            self.lines.append(message)
        return condition


def bits(name, high, low):
    step = 1 if low <= high else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# LEF
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO" and words[1] != DESIGN:
            raise ValueError(f"{path}:{number}: macro {words[1]}, expected {DESIGN}")
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
            pin = None
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].setdefault(layer, [])
        elif keyword == "RECT":
            if layer is None:
                raise ValueError(f"{path}:{number}: RECT outside a LAYER")
            rect = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                macro["obstructions"][layer].append(rect)
            elif pin is not None:
                pin["shapes"].append((layer,) + rect)
            else:
                raise ValueError(f"{path}:{number}: RECT outside a pin or an obstruction")
        elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
            layer = None
        elif keyword == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
            layer = None
    if macro["size"] is None:
        raise ValueError(f"{path}: no SIZE")
    return macro


def edge_of(rect, size):
    xl, yl, xh, yh = rect
    touching = [side for side, on in (("south", yl <= 0), ("north", yh >= size[1]),
                                     ("west", xl <= 0), ("east", xh >= size[0])) if on]
    return touching[0] if len(touching) == 1 else None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# VERILOG
def read_ports(path):
    text = path.read_text()
    match = re.search(rf"\bmodule\s+{DESIGN}\s*\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {DESIGN}")
    body = text[match.end():]
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", body, re.M):
        direction, high, low, name = declaration.groups()
        names = bits(name, int(high), int(low)) if high is not None else [name]
        for bit in names:
            ports[bit] = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[direction]
    listed = {name.strip() for name in match.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed != declared:
        raise ValueError(f"{path}: port list and declarations differ: {sorted(listed ^ declared)[:5]}")
    cells = set(re.findall(r"^\s*(\w+)\s+[\\\w$\[\].]+\s*\(", body, re.M))
    return ports, cells


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""
    \s*(?:
      (?P<open>\w+)\s*\((?P<open_args>[^)]*)\)\s*\{ |
      (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;? |
      (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*; |
      (?P<close>\})
    )""", re.X)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    stack = []
    cells = {}
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group("open"):
            kind = match.group("open")
            argument = match.group("open_args").strip().strip('"')
            group = {"kind": kind, "name": argument, "attributes": {}, "timing": []}
            owner = next((level for level in reversed(stack) if level["kind"] == "cell"), None)
            if kind == "cell":
                cells[argument] = {"pins": {}, "pg_pins": set()}
            elif kind == "pin" and stack and stack[-1]["kind"] in ("cell", "bus"):
                if stack[-1]["kind"] == "bus":
                    group["bus"] = stack[-1]
                cells[owner["name"]]["pins"][argument] = group
            elif kind == "pg_pin" and stack and stack[-1]["kind"] == "cell":
                cells[stack[-1]["name"]]["pg_pins"].add(argument)
            elif kind == "timing" and stack and stack[-1]["kind"] == "pin":
                stack[-1]["timing"].append(group)
            stack.append(group)
        elif match.group("simple"):
            if stack:
                stack[-1]["attributes"][match.group("simple")] = match.group("value").strip('"')
        elif match.group("close"):
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
    if stack:
        raise ValueError(f"{path}: the file ends inside a group")
    if DESIGN not in cells:
        raise ValueError(f"{path}: no cell {DESIGN}")
    return cells[DESIGN]


def direction_of(pin):
    direction = pin["attributes"].get("direction") or pin.get("bus", {"attributes": {}})["attributes"].get("direction")
    return (direction or "").upper()


def arcs(pin):
    found = set()
    for timing in pin["timing"]:
        kind = timing["attributes"].get("timing_type", "combinational")
        related = timing["attributes"].get("related_pin")
        found.add((kind, related))
    return found


# SDC
def sdc_statements(path):
    statement = ""
    for line in path.read_text().splitlines():
        if not statement and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            statement += line[:-1] + " "
            continue
        yield statement + line
        statement = ""
    if statement:
        yield statement


def object_names(statement, kind):
    names = []
    for group in re.findall(rf"\[{kind}\s+(?:-\w+\s+)*\{{([^}}]*)\}}\]", statement):
        names.extend(group.split())
    for group in re.findall(rf"\[{kind}\s+(?:-\w+\s+)*([^\s{{\]]+)\]", statement):
        names.append(group)
    return names


def read_sdc(path, failures):
    clocks = {}
    timed = {}
    commands = set()
    paths = set()
    for statement in sdc_statements(path):
        command = statement.split()[0]
        commands.add(command)
        paths.update(word for word in re.split(r"[\s{}\[\]]+", statement) if word.startswith(("/", "~", "../")))
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", statement).group(1)
            clocks[name] = object_names(statement, "get_ports")
        elif command in ("set_input_delay", "set_output_delay"):
            clock_names = object_names(statement, "get_clocks")
            for port in object_names(statement, "get_ports"):
                timed.setdefault(port, set()).update(clock_names)
    foreign = sorted(commands - SDC_COMMANDS)
    failures.check(not foreign, f"FAIL {path.name}: commands that are not plain SDC: {foreign[:5]}")
    failures.check(not paths, f"FAIL {path.name}: names paths outside the views: {sorted(paths)[:3]}")
    return clocks, timed


# PIN ORDER
def read_pin_order(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: expected 'pin edge layer x y'")
        rows.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4])))
    return rows


def signal_layers(settings):
    match = re.search(r"^set signal_layers M(\d+)-M(\d+)", Path(settings).read_text(), re.M)
    if not match:
        raise ValueError(f"{settings}: no signal_layers")
    return [f"M{level}" for level in range(int(match.group(1)), int(match.group(2)) + 1)]


def check_abstract(lef, layers, failures):
    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        failures.check(pin is not None and pin["use"] == use and pin["shapes"],
                       f"FAIL abstract: no {name} pin with USE {use} and shapes")
    for layer in layers:
        failures.check(lef["obstructions"].get(layer), f"FAIL abstract: no obstruction on {layer}")
    for name, pin in lef["pins"].items():
        failures.check(pin["shapes"], f"FAIL abstract: pin {name} has no shape")
        for layer, *rect in pin["shapes"]:
            blocked = any(overlaps(rect, obstruction) for obstruction in lef["obstructions"].get(layer, []))
            failures.check(not blocked, f"FAIL abstract: an obstruction on {layer} covers pin {name}")


def check_pins(name, pins, reference, failures):
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    failures.check(not missing, f"FAIL {name}: lacks {len(missing)} pins of the abstract, e.g. {missing[:3]}")
    failures.check(not extra, f"FAIL {name}: has {len(extra)} pins that the abstract lacks, e.g. {extra[:3]}")
    wrong = sorted(pin for pin in set(pins) & set(reference) if pins[pin] != reference[pin])
    failures.check(not wrong, f"FAIL {name}: direction differs from the abstract for {wrong[:3]}")


def check_model(name, cell, mode, clocks, timed, ports, failures):
    clock_port = {clock: port for clock, ports_of in clocks.items() for port in ports_of}
    clock_ports = set(clock_port.values())
    for port, direction in sorted(ports.items()):
        pin = cell["pins"].get(port)
        if pin is None:
            continue
        found = arcs(pin)
        listed = [pattern for pattern in UNTIMED[mode] if fnmatch.fnmatchcase(port, pattern)]
        if port in clock_ports:
            failures.check(pin["attributes"].get("clock") == "true", f"FAIL {name}: clock {port} is not a clock pin")
            continue
        if port not in timed:
            failures.check(listed, f"FAIL {name}: {port} has no clock in {mode} and is not listed as untimed")
            continue
        failures.check(not listed, f"FAIL {name}: {port} is listed as untimed but {mode} times it")
        for clock in sorted(timed[port]):
            related = clock_port.get(clock)
            if not failures.check(related is not None, f"FAIL {name}: {port} is timed against unknown clock {clock}"):
                continue
            if direction == "INPUT":
                for check in ("setup", "hold"):
                    failures.check(any(kind.startswith(check) and source == related for kind, source in found),
                                   f"FAIL {name}: {port} has no {check} arc against {related}")
            else:
                failures.check(any(kind in ("rising_edge", "falling_edge") and source == related
                                   for kind, source in found),
                               f"FAIL {name}: {port} has no clock-to-output arc from {related}")


def check_pin_order(rows, lef, failures):
    names = [row[0] for row in rows]
    signal = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLY_PINS}
    failures.check(len(names) == len(set(names)), "FAIL pin order: a pin is listed twice")
    check_pins("pin order", {name: signal.get(name, {}).get("direction") for name in names},
               {name: pin["direction"] for name, pin in signal.items()}, failures)
    last = {}
    for name, edge, layer, x, y in rows:
        pin = signal.get(name)
        if pin is None:
            continue
        if not failures.check(len(pin["shapes"]) == 1, f"FAIL pin order: {name} has {len(pin['shapes'])} shapes in the abstract"):
            continue
        shape_layer, xl, yl, xh, yh = pin["shapes"][0]
        failures.check(edge == edge_of((xl, yl, xh, yh), lef["size"]) and layer == shape_layer,
                       f"FAIL pin order: {name} is on the {edge} edge on {layer}, the abstract differs")
        failures.check(abs(x - (xl + xh) / 2) < 0.002 and abs(y - (yl + yh) / 2) < 0.002,
                       f"FAIL pin order: {name} at ({x}, {y}) is not where the abstract has it")
        along = x if edge in ("south", "north") else y
        failures.check(edge not in last or along > last[edge][1],
                       f"FAIL pin order: {name} does not follow {last.get(edge, ('', 0))[0]} along the {edge} edge")
        last[edge] = (name, along)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="the views folder")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    views = Path(args.views)
    failures = Failures()
    try:
        # FILES
        for name in [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_physical.v",
                     f"{DESIGN}.pin_order.txt"] + [f"{DESIGN}.{mode}.sdc" for mode in args.modes] + \
                [f"{DESIGN}_{corner}.spef.gz" for corner in args.corners] + \
                [f"{DESIGN}_{mode}_{corner}.lib" for mode in args.modes for corner in args.corners]:
            path = views / name
            failures.check(path.is_file() and path.stat().st_size > 0, f"FAIL missing view {name}")
        if failures.lines:
            return finish(failures)
        with open(views / f"{DESIGN}.gds", "rb") as stream:
            failures.check(stream.read(4) == b"\x00\x06\x00\x02", f"FAIL {DESIGN}.gds does not start with a GDSII header")
        for corner in args.corners:
            with gzip.open(views / f"{DESIGN}_{corner}.spef.gz", "rt") as stream:
                failures.check(stream.readline().startswith("*SPEF"), f"FAIL {DESIGN}_{corner}.spef.gz is no SPEF")

        # ABSTRACT
        lef = read_lef(views / f"{DESIGN}.lef")
        check_abstract(lef, signal_layers(args.settings), failures)
        reference = {name: pin["direction"] for name, pin in lef["pins"].items() if name not in SUPPLY_PINS}

        # NETLISTS
        ports, cells = read_ports(views / f"{DESIGN}.v")
        check_pins(f"{DESIGN}.v", ports, reference, failures)
        failures.check(not any(cell.startswith(PHYSICAL_CELLS) for cell in cells),
                       f"FAIL {DESIGN}.v: holds fill, decap or tap cells")
        physical_ports, physical_cells = read_ports(views / f"{DESIGN}_physical.v")
        supplies = {name: "INOUT" for name in SUPPLY_PINS}
        check_pins(f"{DESIGN}_physical.v", physical_ports, {**reference, **supplies}, failures)
        failures.check(all(any(cell.startswith(kind) for cell in physical_cells) for kind in PHYSICAL_CELLS),
                       f"FAIL {DESIGN}_physical.v: lacks fill, decap or tap cells")

        # MODELS
        for mode in args.modes:
            clocks, timed = read_sdc(views / f"{DESIGN}.{mode}.sdc", failures)
            failures.check(clocks, f"FAIL {DESIGN}.{mode}.sdc: no clock")
            for corner in args.corners:
                name = f"{DESIGN}_{mode}_{corner}.lib"
                cell = read_liberty(views / name)
                model_pins = {pin: direction_of(group) for pin, group in cell["pins"].items()}
                check_pins(name, model_pins, reference, failures)
                failures.check(set(SUPPLY_PINS) <= cell["pg_pins"], f"FAIL {name}: lacks the supply pins")
                check_model(name, cell, mode, clocks, timed, ports, failures)

        # PIN ORDER
        check_pin_order(read_pin_order(views / f"{DESIGN}.pin_order.txt"), lef, failures)
    except (OSError, ValueError, EOFError) as error:
        failures.lines.append(f"FAIL cannot read the views: {error}")

    return finish(failures)


def finish(failures):
    for line in failures.lines:
        print(line)
    print(f"views: {failures.checks - len(failures.lines)} passed, {len(failures.lines)} failed")
    return 1 if failures.lines else 0


if __name__ == "__main__":
    sys.exit(main())

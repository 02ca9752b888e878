#!/usr/bin/env python3
import argparse
import os
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SOUTH_GROUPS = ("manager", "centre", "framer")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


class Design:
    def __init__(self, path):
        text = open(path, encoding="utf-8").read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
            self.components[name] = {
                "master": master,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
            name, _, rest = match.groups()
            name = plain(name)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            direction = re.search(r"\+ DIRECTION (\S+)", rest)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "direction": direction.group(1) if direction else None,
                "special": "+ SPECIAL" in rest,
                "layers": set(re.findall(r"\+ LAYER (\S+)", rest)),
            }
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 self.section(text, "BLOCKAGES")):
            self.blockages.append(tuple(int(value) / self.units for value in match.groups()))
        self.net_of = {}
        self.driver = {}
        for match in re.finditer(r"^\s*- (\S+)(.*?);", self.section(text, "NETS"), re.M | re.S):
            net, body = match.groups()
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
                if inst == "PIN":
                    pin = plain(pin)
                    self.net_of[("PIN", pin)] = net
                    if self.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[(inst, pin)] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def source(self, inst, pin):
        """Follow a pin's net back through buffers and inverters; give the first other driver and the inversions."""
        inversions = 0
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None or net not in self.driver:
                return None, inversions
            inst, pin = self.driver[net]
            master = "" if inst == "PIN" else self.components[inst]["master"]
            if re.match(r"(CK)?(BUF|HB)", master):
                pin = "A"
            elif re.match(r"(CK)?INV", master):
                pin = "A"
                inversions += 1
            else:
                return (inst, pin), inversions
        return None, inversions


def read_settings(path):
    settings = {}
    for line in open(path, encoding="utf-8"):
        match = re.match(r"^set (\w+) (\[expr \{.*?\}\]|\{[^}]*\}|\S+)", line)
        if not match:
            continue
        value = match.group(2)
        arithmetic = re.fullmatch(r"\[expr \{(.*)\}\]", value)
        if arithmetic:
            formula = re.sub(r"\$(\w+)", lambda name: settings[name.group(1)], arithmetic.group(1))
            if not re.fullmatch(r"[\d.+\-*/() ]+", formula):
                sys.exit(f"FAIL cannot evaluate setting {match.group(1)}: {value}")
            value = repr(eval(formula))
        settings[match.group(1)] = value.strip("{}")
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path, encoding="utf-8"):
            match = re.match(r"^MACRO (\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_chains(path):
    chains = []
    for line in open(path, encoding="utf-8"):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            chains.append({"scan_in": fields[2], "scan_out": fields[3], "flops": int(fields[4]), "elements": []})
        else:
            chains[-1]["elements"].append({"name": fields[1], "master": fields[2], "tree": fields[3],
                                           "first_stage": "first_stage" in fields[4:]})
    return chains


def read_pin_order(path):
    order = []
    for line in open(path, encoding="utf-8"):
        if line.startswith("#") or not line.strip():
            continue
        order.append(line.split())
    return order


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, title, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {title}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def near(a, b, tolerance=0.2):
    return abs(a - b) <= tolerance


def number_after(words, name):
    match = re.search(rf"(?:{words})\D*(\d+)", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed design (DEF)")
    parser.add_argument("settings", help="the flow's settings (flow/settings.tcl)")
    parser.add_argument("--chains", required=True, help="chain list written by the scan stage")
    parser.add_argument("--pin-order", required=True, help="pin order file")
    parser.add_argument("--routed", action="store_true", help="hold utilization to 62%% within one point")
    args = parser.parse_args()

    for path in (args.def_file, args.settings, args.chains, args.pin_order):
        if not os.path.isfile(path):
            sys.exit(f"FAIL cannot read {path}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    settings = read_settings(args.settings)
    design = Design(args.def_file)
    sizes = read_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")])
    report = Report()

    # OUTLINE
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    report.check(near(width, float(settings["die_width"]), 0.01) and near(height, float(settings["die_height"]), 0.01),
                 "die matches the settings", f"{width:.3f} x {height:.3f} um")
    report.check(2.4 <= width / height <= 2.6, "aspect about 2.5:1, long edge south", f"{width / height:.3f}")

    # UTILIZATION
    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + float(settings["row_height"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        size = sizes.get(component["master"])
        if size is None:
            report.check(False, "every master has a LEF size", component["master"])
            continue
        if component["master"].startswith("fake"):
            macro_area += size[0] * size[1]
        else:
            cell_area += size[0] * size[1]
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if args.routed:
        report.check(abs(utilization - 62.0) <= 1.0, "utilization 62% within one point", f"{utilization:.2f}%")
    else:
        report.check(utilization <= 63.0, "utilization leaves room for the 62% target", f"{utilization:.2f}%")

    # MACROS
    halo = float(settings["macro_halo"])
    macros = {name: component for name, component in design.components.items() if component["master"].startswith("fake")}
    payload = sorted((name for name in macros if macros[name]["master"] == "fakeram_256x128"), key=lambda n: macros[n]["x"])
    desc = sorted((name for name in macros if macros[name]["master"] == "fakeram7_256x34"), key=lambda n: macros[n]["x"])
    qstate = sorted((name for name in macros if macros[name]["master"] == "fakeram7_128x64"),
                    key=lambda n: (macros[n]["x"], -macros[n]["y"]))
    report.check((len(payload), len(desc), len(qstate)) == (16, 8, 16), "40 macros", f"{len(payload)} + {len(desc)} + {len(qstate)}")
    boxes = {}
    for name, macro in macros.items():
        size = sizes[macro["master"]]
        boxes[name] = tuple(round(value, 3) for value in (macro["x"], macro["y"], macro["x"] + size[0], macro["y"] + size[1]))
    inside = all(core[0] <= b[0] and core[1] <= b[1] and b[2] <= core[2] + 1e-6 and b[3] <= core[3] + 1e-6
                 for b in boxes.values())
    report.check(inside, "macros inside the core")
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check(not overlaps, "macros overlap nothing", " ".join(overlaps[0]) if overlaps else "")
    off_track = [name for name, macro in macros.items() if round(macro["y"] * 1000) % round(float(settings["macro_y_grid"]) * 1000)]
    report.check(not off_track, "macro pins on M4 tracks", " ".join(off_track[:3]))
    site = float(settings["site_width"])
    off_site = [name for name, macro in macros.items() if abs(((macro["x"] - core[0]) / site) - round((macro["x"] - core[0]) / site)) > 1e-3]
    report.check(not off_site, "macros on the site grid", " ".join(off_site[:3]))

    # North band: pairs face each other across the bank's channel, bank 0 westmost.
    wall_ok = len(payload) == 16
    details = []
    for pair in range(len(payload) // 2):
        low, high = payload[2 * pair], payload[2 * pair + 1]
        banks = {number_after("bank", low), number_after("bank", high)}
        gap = boxes[high][0] - boxes[low][2]
        if banks != {pair} or macros[low]["orient"] != "FN" or macros[high]["orient"] != "N" \
                or not re.search(r"_lo", low) or not near(gap, float(settings["bank_channel"])):
            wall_ok = False
            details.append(f"bank {pair}: {macros[low]['orient']} {macros[high]['orient']} gap {gap:.2f}")
        if boxes[low][3] < core[3] - 1.0:
            wall_ok = False
            details.append(f"bank {pair} below the north band")
    report.check(wall_ok, "payload wall: banks west to east, low macro mirrored, pins facing the channel", "; ".join(details[:3]))
    pitches = [boxes[payload[2 * i]][0] - boxes[payload[2 * i - 2]][0] for i in range(1, len(payload) // 2)]
    report.check(all(near(p, float(settings["bank_pitch"])) for p in pitches), "bank tiles on their pitch")

    desc_ok = len(desc) == 8 and all(boxes[name][2] <= float(settings["qstate_x"]) for name in desc)
    desc_ok = desc_ok and all(macros[desc[i]]["orient"] == ("FN" if i % 2 == 0 else "N") for i in range(len(desc)))
    wall_bottom = min(boxes[name][1] for name in payload) if payload else 0.0
    band = 46.0 + float(settings["qstate_gap"])
    middle = lambda name: wall_bottom - band <= boxes[name][1] and boxes[name][3] <= wall_bottom
    desc_ok = desc_ok and all(middle(name) for name in desc)
    report.check(desc_ok, "descriptor macros in facing pairs in the middle band west")

    columns_ok = len(qstate) == 16
    for port in range(len(qstate) // 2):
        upper, lower = qstate[2 * port], qstate[2 * port + 1]
        column_ok = near(macros[upper]["x"], macros[lower]["x"], 0.01) and boxes[upper][1] >= boxes[lower][3] - 1e-6 \
            and "_a" in upper and "_b" in lower and number_after("qstate|port", upper) == port \
            and macros[upper]["orient"] == "N" and macros[lower]["orient"] == "N" and middle(upper) and middle(lower)
        if port:
            column_ok = column_ok and near(macros[upper]["x"] - macros[qstate[2 * port - 2]]["x"], float(settings["qstate_pitch"]))
        columns_ok = columns_ok and column_ok
    report.check(columns_ok and all(boxes[name][0] >= float(settings["qstate_x"]) for name in qstate),
                 "queue-state columns: A above B, in port order, on their pitch, in the middle band east")

    # KEEP-OUTS
    report.check(all(macro["halo"] and min(macro["halo"]) >= halo - 1e-6 for macro in macros.values()),
                 f"every macro has a halo of {halo} um")
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for name, component in design.components.items():
        if component["master"].startswith(("fake", "TAPCELL")) or component["x"] is None:
            continue
        size = sizes.get(component["master"], (0.0, 0.0))
        cx = component["x"] + size[0] / 2
        cy = component["y"] + size[1] / 2
        if any(k[0] < cx < k[2] and k[1] < cy < k[3] for k in keepouts):
            intruders.append(name)
    report.check(not intruders, "no cell inside a macro keep-out", f"{len(intruders)} cells, first {intruders[:3]}")
    gaps = [(boxes[payload[2 * i + 1]][2], boxes[payload[2 * i + 2]][0]) for i in range(len(payload) // 2 - 1)]
    covered = all(any(b[0] <= left and right <= b[2] for b in design.blockages) for left, right in gaps)
    report.check(covered, "placement blockages between the bank tiles")

    # PINS
    order = read_pin_order(args.pin_order)
    ports = {name: pin for name, pin in design.pins.items() if not pin["special"]}
    unplaced = [name for name, pin in ports.items() if pin["x"] is None]
    report.check(not unplaced, "every port has a placed pin", " ".join(unplaced[:3]))
    listed = {fields[2] for fields in order}
    report.check(listed == set(ports), "the pin order covers every port exactly",
                 f"missing {sorted(set(ports) - listed)[:3]}, unknown {sorted(listed - set(ports))[:3]}")
    centre = width / 2
    south = [fields for fields in order if fields[0] == "south" and fields[2] in ports]
    west = [fields for fields in order if fields[0] == "west" and fields[2] in ports]
    report.check(all(near(ports[f[2]]["y"], design.die[1], 0.5) for f in south), "south pins on the south edge")
    report.check(all(near(ports[f[2]]["x"], design.die[0], 0.5) for f in west), "resets and test pins on the west edge")
    report.check(all(ports[f[2]]["x"] < centre for f in south if f[1] == "manager"), "traffic manager pins on the west half")
    report.check(all(ports[f[2]]["x"] > centre for f in south if f[1] == "framer"), "framer pins on the east half")
    xs = [ports[f[2]]["x"] for f in south]
    report.check(all(a < b for a, b in zip(xs, xs[1:])), "south pins in the neighbours' order, west to east")
    ys = [ports[f[2]]["y"] for f in west]
    report.check(all(a < b for a, b in zip(ys, ys[1:])), "west pins in order, south to north")
    clock_ok = all(near(ports[clock]["x"], centre, 3.0) for clock in ("clk_core", "scan_clk"))
    for clock, west_port, east_port in (("clk_pon_a", 1, 2), ("clk_pon_b", 5, 6)):
        west_x = max(pin["x"] for name, pin in ports.items() if name.startswith(f"pon{west_port}_"))
        east_x = min(pin["x"] for name, pin in ports.items() if name.startswith(f"pon{east_port}_"))
        clock_ok = clock_ok and west_x < ports[clock]["x"] < east_x
    report.check(clock_ok, "clock pins at the centre and in the middle of each quad")

    # ROUTING LAYERS
    report.check(settings.get("signal_layers") == "M1-M7", "signal layers M1-M7", settings.get("signal_layers", "unset"))
    clock_top = settings.get("clock_layers", "").split("-")[-1]
    report.check(clock_top in {"M5", "M6", "M7"}, "clock layers end at or below M7", settings.get("clock_layers", "unset"))
    high = [name for name, pin in ports.items() if pin["layer"] not in {f"M{level}" for level in range(1, 8)}]
    report.check(not high, "signal pins on M1-M7", " ".join(high[:3]))
    supplies = [pin for pin in design.pins.values() if pin["special"]]
    report.check(supplies and all(pin["layers"] <= {"M8", "M9"} for pin in supplies), "supply pins on M8 and M9")

    # SCAN
    chains = read_chains(args.chains)
    report.check(len(chains) == int(settings["scan_chains"]), f"{settings['scan_chains']} chains", f"{len(chains)}")
    scan_flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    chained = [element["name"] for chain in chains for element in chain["elements"] if element["master"].startswith("SDFH")]
    report.check(set(chained) == scan_flops and len(chained) == len(scan_flops), "every scan flop in exactly one chain",
                 f"{len(scan_flops)} in the design, {len(chained)} in chains")
    ends = [chain["elements"][-1]["name"] for chain in chains if chain["elements"] and chain["elements"][-1]["first_stage"]]
    report.check(not ends, "no chain ends on a synchronizer's first stage", " ".join(ends[:3]))
    bad_hops = []
    bad_trees = []
    before_lockup = []
    for index, chain in enumerate(chains):
        previous = ("PIN", chain["scan_in"])
        previous_tree = None
        previous_first = False
        for element in chain["elements"]:
            name = element["name"]
            if name not in design.components:
                bad_hops.append(f"{name} missing")
                break
            if element["master"].startswith("DLL"):
                if previous_first:
                    before_lockup.append(previous[0])
                previous_first = False
                found, inversions = design.source(name, "D")
                if found != previous or inversions % 2:
                    bad_hops.append(name)
                previous = (name, "Q")
                continue
            if previous_tree is not None and previous_tree != element["tree"] and not previous[0].startswith("scan_lockup"):
                bad_trees.append(name)
            found, inversions = design.source(name, "SI")
            if found != previous or inversions % 2:
                bad_hops.append(name)
            previous = (name, "QN")
            previous_tree = element["tree"]
            previous_first = element["first_stage"]
        # The port's own buffer, and what repair puts after the gate, stand between the gate and scan_out.
        out_driver, inversions = design.source("PIN", chain["scan_out"])
        gate_ok = out_driver is not None and not inversions % 2 and \
            design.components.get(out_driver[0], {}).get("master", "").startswith("AND")
        if gate_ok:
            inputs = {design.source(out_driver[0], pin)[0] for pin in ("A", "B")}
            gate_ok = previous in inputs and ("PIN", "test_mode") in inputs
        if not gate_ok:
            bad_hops.append(f"{chain['scan_out']} gate")
    report.check(not bad_hops, "chains stitched as listed, scan_out through an AND with test_mode",
                 f"{len(bad_hops)} faults, first {bad_hops[:3]}")
    report.check(not bad_trees, "a lockup latch wherever a chain passes between trees", " ".join(bad_trees[:3]))
    # A lockup latch is no flop of the synchronizer's clock, so a first stage must not feed one.
    report.check(not before_lockup, "no synchronizer's first stage ahead of a lockup latch", " ".join(before_lockup[:3]))
    unbuffered = []
    for name in scan_flops:
        found, inversions = design.source(name, "SE")
        if found != ("PIN", "scan_en") or inversions % 2:
            unbuffered.append(name)
    report.check(not unbuffered, "every scan enable reaches scan_en through buffers", f"{len(unbuffered)} pins")

    print(f"{'FAIL' if report.failures else 'PASS'} check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()

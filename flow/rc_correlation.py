#!/usr/bin/env python3
import argparse
import os
import re
import resource
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
PERCENTILES = (50, 90, 99)


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY LEF
def read_lef(path):
    kinds = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path, encoding="utf-8") as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None:
                kinds[layer] = words[1].rstrip(";")
            elif words[0] == "END" and layer is not None and words[1:] == [layer]:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = {}
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1]
            elif via is not None and words[0] == "RECT":
                vias[via][via_layer] = vias[via].get(via_layer, 0) + 1
            elif via is not None and words[0] == "END" and words[1:] == [via]:
                via = None

    cuts = {}
    for name, shapes in vias.items():
        cut_shapes = [(layer, count) for layer, count in shapes.items() if kinds.get(layer) == "CUT"]
        if len(cut_shapes) != 1:
            raise ParseError(f"{path}: via {name} has no single cut layer")
        cuts[name] = cut_shapes[0]
    return kinds, cuts


# ROUTED DEF
def read_def(path, lef_path, wanted_pins):
    try:
        return parse_def(path, lef_path, wanted_pins)
    except (ValueError, IndexError) as error:
        raise ParseError(f"{path}: {error}") from error


def parse_def(path, lef_path, wanted_pins):
    kinds, via_cuts = read_lef(lef_path)
    layer_index = {name: i for i, name in enumerate(LAYERS)}
    cut_index = {name: i for i, name in enumerate(CUTS)}
    units = None
    section = None
    names, uses, lengths, vias, cuts, pin_counts, spans = [], [], [], [], [], [], []
    places = {}
    ports = {}
    port = None
    pin_net = {}
    state = None
    current = None
    stray = {}

    def finish():
        names.append(current["name"])
        uses.append(current["use"])
        lengths.append(current["length"])
        vias.append(current["vias"])
        cuts.append(current["cuts"])
        pin_counts.append(current["pins"])
        box = current["box"]
        spans.append((box[2] - box[0] + box[3] - box[1]) / units if box else 0.0)

    def route(words, start, number):
        # One path of a net: the layer, then points, via names and patches.
        layer = words[start]
        if layer not in layer_index:
            if kinds.get(layer) != "ROUTING":
                raise ParseError(f"{path}:{number}: unknown layer {layer}")
            stray[layer] = stray.get(layer, 0) + 1
        lane = layer_index.get(layer)
        x = y = None
        total = 0
        i = start + 1
        count = len(words)
        while i < count:
            word = words[i]
            if word == "(":
                nx = x if words[i + 1] == "*" else int(words[i + 1])
                ny = y if words[i + 2] == "*" else int(words[i + 2])
                if x is not None:
                    total += abs(nx - x) + abs(ny - y)
                x, y = nx, ny
                i += 4 if words[i + 3] == ")" else 5
            elif word == "RECT":
                i += 7
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                i += 2
            elif word == "TAPER":
                i += 1
            elif word == "VIRTUAL":
                x = y = None
                i += 1
            elif word == ";":
                break
            elif word in via_cuts:
                cut, shapes = via_cuts[word]
                if cut not in cut_index:
                    raise ParseError(f"{path}:{number}: via {word} on cut {cut}")
                current["vias"][cut_index[cut]] += 1
                current["cuts"][cut_index[cut]] += shapes
                i += 1
            else:
                raise ParseError(f"{path}:{number}: cannot read '{word}' in a wire")
        if lane is not None:
            current["length"][lane] += total / units
        return ";" in words[i:]

    def header(words, number):
        # Pins and attributes of a net, until its first path or its end.
        i = 0
        count = len(words)
        while i < count:
            word = words[i]
            if word == "(":
                instance, pin = words[i + 1], words[i + 2]
                current["pins"] += 1
                place = ports.get(pin) if instance == "PIN" else places.get(instance)
                if place:
                    box = current["box"]
                    if box:
                        current["box"] = [min(box[0], place[0]), min(box[1], place[1]), max(box[2], place[0]), max(box[3], place[1])]
                    else:
                        current["box"] = [place[0], place[1], place[0], place[1]]
                key = plain(pin) if instance == "PIN" else f"{plain(instance)}/{plain(pin)}"
                if key in wanted_pins:
                    pin_net[key] = current["name"]
                i += 4
            elif word == "+":
                keyword = words[i + 1]
                if keyword == "USE":
                    current["use"] = words[i + 2]
                    i += 3
                elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    return "end" if route(words, i + 2, number) else "route"
                else:
                    i += 2
            elif word == ";":
                return "end"
            else:
                i += 1
        return "header"

    with open(path, encoding="utf-8", buffering=1 << 22) as layout:
        for number, line in enumerate(layout, 1):
            if section != "NETS":
                # Cell origins and port places, for the span of each net.
                if section in ("COMPONENTS", "PINS") and ("PLACED" in line or "FIXED" in line or line.lstrip().startswith("- ")):
                    words = line.split()
                    if words[0] == "-":
                        port = words[1]
                    for keyword in ("PLACED", "FIXED", "COVER"):
                        if keyword in words:
                            at = words.index(keyword)
                            place = (int(words[at + 2]), int(words[at + 3]))
                            if section == "COMPONENTS":
                                places[port] = place
                            else:
                                ports[port] = place
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith("END "):
                    section = None
                elif line.startswith("NETS "):
                    section = "NETS"
                    if units is None:
                        raise ParseError(f"{path}: no UNITS line before NETS")
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:] == ["NETS"]:
                break
            if words[0] == "-":
                current = {"name": plain(words[1]), "use": "SIGNAL", "pins": 0, "box": None,
                           "length": [0.0] * len(LAYERS), "vias": [0] * len(CUTS), "cuts": [0] * len(CUTS)}
                state = header(words[2:], number)
            elif state == "header":
                state = header(words, number)
            elif state == "route" and words[0] == "NEW":
                state = "end" if route(words, 1, number) else "route"
            elif state == "route" and words[0] == "+":
                state = header(words, number)
            else:
                raise ParseError(f"{path}:{number}: line outside a net: {line.strip()[:80]}")
            if state == "end":
                finish()
                state = None
        else:
            raise ParseError(f"{path}: no END NETS")
    if section != "NETS":
        raise ParseError(f"{path}: no NETS section")

    return {
        "names": names,
        "uses": uses,
        "length": np.array(lengths),
        "vias": np.array(vias, dtype=float),
        "cuts": np.array(cuts, dtype=float),
        "pins": np.array(pin_counts, dtype=float),
        "span": np.array(spans),
        "pin_net": pin_net,
        "stray_layers": stray,
    }


# SPEF
def read_spef(path):
    try:
        return parse_spef(path)
    except (ValueError, IndexError) as error:
        raise ParseError(f"{path}: {error}") from error


def parse_spef(path):
    units = {"PF": 1e3, "FF": 1.0, "NF": 1e6}
    ohms = {"OHM": 1.0, "KOHM": 1e3}
    capacitance_scale = None
    resistance_scale = None
    names = {}
    nets = {}
    net = None
    section = None
    with open(path, encoding="utf-8", buffering=1 << 22) as spef:
        for number, line in enumerate(spef, 1):
            first = line[:1]
            if net is not None and first != "*":
                words = line.split()
                if not words:
                    continue
                if section == "CAP":
                    if len(words) == 3:
                        net[1] += float(words[2])
                    elif len(words) == 4:
                        net[2] += float(words[3])
                    else:
                        raise ParseError(f"{path}:{number}: unreadable capacitance")
                elif section == "RES":
                    if len(words) != 4:
                        raise ParseError(f"{path}:{number}: unreadable resistance")
                    net[0] += float(words[3])
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                net = [0.0, 0.0, 0.0, float(words[2])]
                nets[plain(name)] = net
                section = None
            elif line.startswith("*CONN"):
                section = "CONN"
            elif line.startswith("*CAP"):
                section = "CAP"
            elif line.startswith("*RES"):
                section = "RES"
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is not None and section == "CONN":
                continue
            elif line.startswith("*NAME_MAP"):
                section = "NAME_MAP"
            elif line.startswith("*PORTS"):
                section = "PORTS"
            elif line.startswith("*C_UNIT"):
                words = line.split()
                capacitance_scale = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                resistance_scale = float(words[1]) * ohms[words[2].upper()]
            elif section == "NAME_MAP" and first == "*":
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip()
    if capacitance_scale is None or resistance_scale is None:
        raise ParseError(f"{path}: no *C_UNIT or *R_UNIT line")
    if net is not None:
        raise ParseError(f"{path}: last net has no *END")

    # Resistance in ohm, capacitance in fF: ground, coupling and the header's total.
    result = {}
    for name, (resistance, ground, coupling, total) in nets.items():
        result[name] = (resistance * resistance_scale, ground * capacitance_scale,
                        coupling * capacitance_scale, total * capacitance_scale)
    return result


# FLOW ESTIMATE MODEL
def read_estimate(path):
    layers = {}
    cuts = {}
    pattern_layer = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    pattern_via = re.compile(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)")
    with open(path, encoding="utf-8") as script:
        for line in script:
            line = line.split("#", 1)[0]
            if (match := pattern_layer.search(line)):
                # The libraries' units: kohm and fF.
                layers[match[1]] = (float(match[2]) * 1e3, float(match[3]))
            elif (match := pattern_via.search(line)):
                cuts[match[1]] = float(match[2]) * 1e3
    return layers, cuts


def read_slew_report(path):
    pins = {}
    row = re.compile(r"^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)")
    with open(path, encoding="utf-8") as report:
        for line in report:
            if (match := row.match(line)):
                # The sign-off timer reports in ns and the flow's timer in ps; the 320 ps limit tells which.
                scale = 1e3 if float(match[2]) < 10 else 1.0
                pins[match[1]] = float(match[3]) * scale
    if not pins:
        raise ParseError(f"{path}: no violated pin found")
    return pins


# NON-NEGATIVE LEAST SQUARES
def nnls(matrix, target, tolerance=1e-12):
    scale = np.sqrt((matrix ** 2).sum(axis=0))
    scale[scale == 0] = 1.0
    design = matrix / scale
    gram = design.T @ design
    moment = design.T @ target
    size = len(moment)
    x = np.zeros(size)
    active = np.zeros(size, dtype=bool)
    gradient = moment - gram @ x
    for _ in range(10 * size):
        free = ~active & (gradient > tolerance * np.abs(moment).max())
        if not free.any():
            break
        active[np.argmax(np.where(free, gradient, -np.inf))] = True
        while True:
            trial = np.zeros(size)
            trial[active] = np.linalg.solve(gram[np.ix_(active, active)], moment[active])
            if (trial[active] > 0).all():
                break
            blocked = active & (trial <= 0)
            step = np.min(x[blocked] / (x[blocked] - trial[blocked]))
            x = x + step * (trial - x)
            active &= x > tolerance
        x = trial
        gradient = moment - gram @ x
    return x / scale


def fit(matrix, target):
    values = nnls(matrix, target)
    model = matrix @ values
    relative = np.abs(model - target) / np.maximum(target, 1e-30)
    return values, float(np.median(relative)), float(np.percentile(relative, 90))


# TABLE OUTPUT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def spread(values):
    if len(values) == 0:
        return ["-"] * len(PERCENTILES)
    return [f"{value:.3f}" for value in np.percentile(values, PERCENTILES)]


def load(job):
    kind, arguments = job
    if kind == "def":
        return read_def(*arguments)
    return read_spef(*arguments)


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Correlate the flow's parasitics with the sign-off extraction, per layer.")
    parser.add_argument("--def", dest="layout", default="build/flow7/final.def")
    parser.add_argument("--lef", default=f"{flow_home}/platforms/asap7/lef/asap7_tech_1x_201209.lef")
    parser.add_argument("--flow-spef", default="build/flow7/final.spef")
    parser.add_argument("--signoff-spef", default="build/signoff/whole4/parasitics/SS.spef")
    parser.add_argument("--estimate", default=f"{flow_home}/platforms/asap7/setRC.tcl")
    parser.add_argument("--slew-report", default="build/signoff/whole4/timing/func/SS/max_slew.rpt")
    parser.add_argument("--flow-slew-report", default="build/flow7/reports/final_electrical.txt")
    parser.add_argument("--long-net", type=float, default=50.0, help="wire length (um) from which a net counts as long")
    parser.add_argument("--layer-net", type=float, default=20.0, help="shortest net (um) for the one-layer capacitance check")
    parser.add_argument("--jobs", type=int, default=3, help="files read side by side, at most 3")
    args = parser.parse_args()
    started = time.time()

    # READ INPUTS
    slew = read_slew_report(args.slew_report)
    flow_slew = {}
    if os.path.exists(args.flow_slew_report):
        flow_slew = read_slew_report(args.flow_slew_report)
    else:
        print(f"note: no flow slew report at {args.flow_slew_report}, its column stays empty")
    estimate_layers, estimate_cuts = read_estimate(args.estimate)
    jobs = [("def", (args.layout, args.lef, set(slew))), ("spef", (args.flow_spef,)), ("spef", (args.signoff_spef,))]
    with ProcessPoolExecutor(max_workers=max(1, min(3, args.jobs))) as pool:
        layout, flow, signoff = pool.map(load, jobs)
    read_seconds = time.time() - started

    # NET SELECTION
    names = layout["names"]
    uses = np.array(layout["uses"])
    length = layout["length"]
    vias = layout["vias"]
    total_length = length.sum(axis=1)
    # A net of one pin has no wire, and neither extraction writes it.
    expected = [name for name, use, wire, pins in zip(names, uses, total_length, layout["pins"])
                if use in ("SIGNAL", "CLOCK") and (wire > 0 or pins > 1)]
    missing_flow = [name for name in expected if name not in flow]
    missing_signoff = [name for name in expected if name not in signoff]
    present = np.array([name in flow and name in signoff for name in names])
    routed = present & (total_length > 0)
    signal = routed & (uses == "SIGNAL")
    clock = routed & (uses == "CLOCK")

    def column(source, index):
        return np.array([source[name][index] if name in source else np.nan for name in names])

    flow_r, signoff_r = column(flow, 0), column(signoff, 0)
    flow_c = column(flow, 1) + column(flow, 2)
    signoff_c = column(signoff, 1) + column(signoff, 2)
    flow_header_gap = np.nanmax(np.abs(flow_c - column(flow, 3)))
    signoff_header_gap = np.nanmax(np.abs(signoff_c - column(signoff, 3)))
    dominant = np.argmax(length, axis=1)

    out = []
    out.append(f"nets in the layout: {len(names)} ({int((uses == 'SIGNAL').sum())} signal, {int((uses == 'CLOCK').sum())} clock)")
    out.append(f"routed and in both extractions: {int(signal.sum())} signal, {int(clock.sum())} clock")
    out.append(f"nets without wire: {len(names) - int(routed.sum())}; routed nets missing from the flow extraction: "
               f"{len(missing_flow)}, from the sign-off extraction: {len(missing_signoff)}")
    out.append(f"wire on layers outside M1-M7 (paths): {layout['stray_layers'] or 'none'}")
    out.append(f"multi-cut vias on signal nets: {int((layout['cuts'][signal] != vias[signal]).any(axis=1).sum())} nets")
    out.append(f"largest gap between summed and header capacitance (fF): flow {flow_header_gap:.2e}, sign-off {signoff_header_gap:.2e}")
    out.append(f"coupling capacitance share of the total (signal nets): flow {np.nansum(column(flow, 2)[signal]) / np.nansum(flow_c[signal]):.3f}, "
               f"sign-off {np.nansum(column(signoff, 2)[signal]) / np.nansum(signoff_c[signal]):.3f}")
    out.append("")

    # NET BY NET RATIOS
    rows = []
    groups = [("signal, all", signal)]
    groups += [(f"signal, mostly {layer}", signal & (dominant == i)) for i, layer in enumerate(LAYERS)]
    groups += [("clock, all", clock)]
    for label, mask in groups:
        resistance_mask = mask & (flow_r > 0)
        capacitance_mask = mask & (flow_c > 0)
        rows.append([label, int(mask.sum())]
                    + spread(signoff_r[resistance_mask] / flow_r[resistance_mask])
                    + spread(signoff_c[capacitance_mask] / flow_c[capacitance_mask]))
    header = ["nets", "count"] + [f"R p{p}" for p in PERCENTILES] + [f"C p{p}" for p in PERCENTILES]
    out.append("Ratio sign-off / flow, net by net")
    out.append("")
    out.append(table(header, rows))
    out.append("")

    totals = [["signal", f"{np.sum(flow_r[signal]) / 1e6:.2f}", f"{np.sum(signoff_r[signal]) / 1e6:.2f}",
               f"{np.sum(flow_c[signal]) / 1e3:.2f}", f"{np.sum(signoff_c[signal]) / 1e3:.2f}"],
              ["clock", f"{np.sum(flow_r[clock]) / 1e6:.3f}", f"{np.sum(signoff_r[clock]) / 1e6:.3f}",
               f"{np.sum(flow_c[clock]) / 1e3:.2f}", f"{np.sum(signoff_c[clock]) / 1e3:.2f}"]]
    out.append("Totals over the nets")
    out.append("")
    out.append(table(["nets", "flow R (Mohm)", "sign-off R (Mohm)", "flow C (pF)", "sign-off C (pF)"], totals))
    out.append("")

    # PER-LAYER FITS
    wires = length[signal]
    via_counts = vias[signal]
    used_cuts = [i for i in range(len(CUTS)) if via_counts[:, i].sum() > 0]
    resistance_matrix = np.hstack([wires, via_counts[:, used_cuts]])
    capacitance_matrix = np.hstack([wires, layout["pins"][signal][:, None]])
    flow_r_fit, flow_r_median, flow_r_p90 = fit(resistance_matrix, flow_r[signal])
    signoff_r_fit, signoff_r_median, signoff_r_p90 = fit(resistance_matrix, signoff_r[signal])
    flow_c_fit, flow_c_median, flow_c_p90 = fit(capacitance_matrix, flow_c[signal])
    signoff_c_fit, signoff_c_median, signoff_c_p90 = fit(capacitance_matrix, signoff_c[signal])

    def ratio(numerator, denominator):
        # The estimate gives M1 a token capacitance of 1e-10, which makes no ratio.
        return f"{numerator / denominator:.3f}" if denominator > 1e-6 else "-"

    # Cross-check of the unit capacitance on nets that run mostly on one layer, the rest taken at the fitted values.
    local_c = []
    local_unit = signoff_c_fit[:len(LAYERS)].copy()
    for i in range(len(LAYERS)):
        mask = (wires[:, i] >= 0.5 * wires.sum(axis=1)) & (wires.sum(axis=1) >= args.layer_net)
        others = wires[mask] @ signoff_c_fit[:len(LAYERS)] - wires[mask, i] * signoff_c_fit[i]
        unit = (signoff_c[signal][mask] - others) / wires[mask, i]
        if mask.sum():
            local_unit[i] = np.median(unit)
            local_c.append(f"{local_unit[i]:.4f} ({int(mask.sum())})")
        else:
            local_c.append("-")

    rows = []
    for i, layer in enumerate(LAYERS):
        estimate_r, estimate_c = estimate_layers.get(layer, (float("nan"), float("nan")))
        rows.append([layer, f"{wires[:, i].sum() / 1e3:.1f}",
                     f"{estimate_r:.2f}", f"{flow_r_fit[i]:.2f}", f"{signoff_r_fit[i]:.2f}",
                     ratio(signoff_r_fit[i], flow_r_fit[i]), ratio(signoff_r_fit[i], estimate_r),
                     f"{estimate_c:.4f}", f"{flow_c_fit[i]:.4f}", f"{signoff_c_fit[i]:.4f}",
                     ratio(signoff_c_fit[i], flow_c_fit[i]), ratio(signoff_c_fit[i], estimate_c), local_c[i]])
    for j, i in enumerate(used_cuts):
        cut = CUTS[i]
        estimate_r = estimate_cuts.get(cut, float("nan"))
        k = len(LAYERS) + j
        rows.append([cut, f"{int(via_counts[:, i].sum())} vias",
                     f"{estimate_r:.2f}", f"{flow_r_fit[k]:.2f}", f"{signoff_r_fit[k]:.2f}",
                     ratio(signoff_r_fit[k], flow_r_fit[k]), ratio(signoff_r_fit[k], estimate_r),
                     "", "", "", "", "", ""])
    rows.append(["per pin", f"{int(layout['pins'][signal].sum())} pins", "", "", "", "", "", "0",
                 f"{flow_c_fit[-1]:.4f}", f"{signoff_c_fit[-1]:.4f}", ratio(signoff_c_fit[-1], flow_c_fit[-1]), "", ""])
    header = ["layer", "signal wire (mm)", "R est", "R flow", "R sign-off", "so/flow", "so/est",
              "C est", "C flow", "C sign-off", "so/flow", "so/est", "C so, one-layer nets"]
    out.append("Unit values: R in ohm/um (cuts in ohm a via), C in fF/um (per pin in fF)")
    out.append("")
    out.append(table(header, rows))
    out.append("")
    out.append(f"fit residual |model - extraction| / extraction, median and p90: R flow {flow_r_median:.3f} {flow_r_p90:.3f}, "
               f"R sign-off {signoff_r_median:.3f} {signoff_r_p90:.3f}, C flow {flow_c_median:.3f} {flow_c_p90:.3f}, "
               f"C sign-off {signoff_c_median:.3f} {signoff_c_p90:.3f}")
    out.append("")

    # ESTIMATE MODEL AGAINST SIGN-OFF
    # Both models are applied to the routed lengths, so the routes' own detours are not part of the gap.
    estimate_r_unit = np.array([estimate_layers.get(layer, (0.0, 0.0))[0] for layer in LAYERS])
    estimate_c_unit = np.array([estimate_layers.get(layer, (0.0, 0.0))[1] for layer in LAYERS])
    estimate_via = np.array([estimate_cuts.get(cut, 0.0) for cut in CUTS])
    estimate_r = length @ estimate_r_unit + vias @ estimate_via
    estimate_c = length @ estimate_c_unit
    fitted_r = np.full(len(names), np.nan)
    fitted_c = np.full(len(names), np.nan)
    fitted_r[signal] = resistance_matrix @ signoff_r_fit
    fitted_c[signal] = capacitance_matrix @ signoff_c_fit
    measured_via = np.zeros(len(CUTS))
    measured_via[used_cuts] = signoff_r_fit[len(LAYERS):]
    measured_r = length @ signoff_r_fit[:len(LAYERS)] + vias @ measured_via
    measured_c = length @ local_unit
    long_net = signal & (total_length >= args.long_net)
    rows = []
    for label, mask, model_r, model_c in [("estimate, all", signal, estimate_r, estimate_c),
                                          (f"estimate, {args.long_net:.0f} um and longer", long_net, estimate_r, estimate_c),
                                          ("sign-off fit, all", signal, fitted_r, fitted_c),
                                          (f"sign-off fit, {args.long_net:.0f} um and longer", long_net, fitted_r, fitted_c),
                                          ("measured set, all", signal, measured_r, measured_c),
                                          (f"measured set, {args.long_net:.0f} um and longer", long_net, measured_r, measured_c)]:
        valid = mask & (model_r > 0) & (model_c > 0)
        rows.append([label, int(valid.sum())]
                    + spread(signoff_r[valid] / model_r[valid])
                    + spread(signoff_c[valid] / model_c[valid])
                    + spread(signoff_r[valid] * signoff_c[valid] / (model_r[valid] * model_c[valid])))
    header = ["model", "nets"] + [f"R p{p}" for p in PERCENTILES] + [f"C p{p}" for p in PERCENTILES] + [f"RC p{p}" for p in PERCENTILES]
    out.append("Ratio sign-off extraction / model on the routed lengths, signal nets")
    out.append("")
    out.append(table(header, rows))
    out.append("")

    out.append("Measured set: R and vias from the sign-off fit, C from the one-layer nets, in the estimate's units")
    out.append("")
    out.append("::")
    out.append("")
    for i, layer in enumerate(LAYERS):
        out.append(f"  set_layer_rc -layer {layer} -resistance {signoff_r_fit[i] / 1e3:.4e} -capacitance {local_unit[i]:.4e}")
    for i in used_cuts:
        out.append(f"  set_layer_rc -via {CUTS[i]} -resistance {measured_via[i] / 1e3:.4e}")
    out.append("")

    # SLEW PINS
    index = {name: i for i, name in enumerate(names)}
    rows = []
    unmatched = []
    slew_nets = []
    for pin, value in slew.items():
        net = layout["pin_net"].get(pin)
        if net is None:
            unmatched.append(pin)
            continue
        if net not in slew_nets:
            slew_nets.append(net)
        flow_value = f"{flow_slew[pin]:.0f}" if pin in flow_slew else "-"
        rows.append([pin, net, f"{value:.0f}", flow_value])
    out.append(f"Pins over the slew limit at sign-off ({len(slew)}), slew in ps")
    out.append("")
    out.append(table(["pin", "net", "sign-off", "flow, extracted"], rows))
    out.append("")
    pairs = [(value, flow_slew[pin]) for pin, value in slew.items() if pin in flow_slew]
    if pairs:
        excess = np.array([flow_value - value for value, flow_value in pairs])
        out.append(f"flow reading minus sign-off on {len(pairs)} pins: {excess.min():.0f} to {excess.max():.0f} ps, "
                   f"median {np.median(excess):.0f} ps")
        out.append("")

    rows = []
    for net in slew_nets:
        i = index[net]
        rows.append([net, f"{layout['span'][i]:.0f}", f"{total_length[i]:.0f}"]
                    + [f"{length[i, k]:.0f}" for k in range(len(LAYERS))]
                    + [int(vias[i].sum()), int(layout["pins"][i]),
                       f"{estimate_r[i]:.0f}", f"{flow_r[i]:.0f}", f"{signoff_r[i]:.0f}",
                       f"{estimate_c[i]:.1f}", f"{measured_c[i]:.1f}", f"{flow_c[i]:.1f}", f"{signoff_c[i]:.1f}"])
    header = ["net", "span", "wire"] + LAYERS + ["vias", "pins", "R est", "R flow", "R so",
                                                               "C est", "C set", "C flow", "C so"]
    out.append("Their nets: span of the pins and wire per layer in um, R in ohm, C in fF (wire only)")
    out.append("")
    out.append(table(header, rows))
    out.append("")
    chosen = np.array([index[net] for net in slew_nets], dtype=int)
    if len(chosen):
        out.append(f"M1 share of the wire: {length[chosen, 0].sum() / length[chosen].sum():.3f} on these nets, "
                   f"{wires[:, 0].sum() / wires.sum():.3f} over all signal nets")
        two_pin = signal & (layout["pins"] == 2) & (layout["span"] >= args.layer_net)
        detour = total_length[two_pin] / layout["span"][two_pin]
        out.append(f"wire over pin span, two-pin signal nets of {args.layer_net:.0f} um span and more ({int(two_pin.sum())}): "
                   f"p50 {np.percentile(detour, 50):.2f}, p90 {np.percentile(detour, 90):.2f}, p99 {np.percentile(detour, 99):.2f}; "
                   f"on these nets {np.min(total_length[chosen] / layout['span'][chosen]):.2f} to "
                   f"{np.max(total_length[chosen] / layout['span'][chosen]):.2f}")
    if unmatched:
        out.append(f"pins with no net in the layout: {' '.join(unmatched)}")

    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    own = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    out.append(f"run time {time.time() - started:.0f} s (reading {read_seconds:.0f} s), "
               f"peak memory {own:.0f} MB here and {peak:.0f} MB in the largest reader")
    print("\n".join(out))

    # A net that one extraction dropped, or a pin that has no net, makes the comparison incomplete.
    if missing_flow or missing_signoff or unmatched:
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)

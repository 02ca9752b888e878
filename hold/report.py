#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import statistics
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "hold", "classes.tcl")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SESSIONS = 2
LIMIT = 7.0                   # hold-buffer area, percent of standard-cell area
TIGHTEST = 100
AREA_TOLERANCE = 0.051        # um2, the target script prints its sum to 0.1 um2

MACROS = ("fakeram_256x128", "fakeram7_256x34", "fakeram7_128x64")
MACRO_PINS = {"addr_in": "address", "wd_in": "data", "we_in": "write enable", "w_mask_in": "write enable",
              "ce_in": "write enable"}
FIRST_STAGE = re.compile(r"\.meta(\[\d+\])?\$")
HEADERS = ("layout", "corner", "mode", "parasitics")


class HoldError(Exception):
    pass


def fail(message):
    raise HoldError(message)


def plain(name):
    return name.replace("\\", "")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def stamp(path):
    status = os.stat(path)
    return f"{status.st_size}:{status.st_mtime_ns}"


# PATH CLASSES
def classify(end, end_owner, start, start_owner, start_clock, end_clock, kind):
    end_cell = instance(end)
    start_cell = instance(start)
    pin = end.rsplit("/", 1)[-1]
    if "lockup" in end_cell or "lockup" in start_cell:
        return "lockup latch hop"
    if start_owner == "port":
        return "port input"
    if end_owner == "port" or kind == "output":
        return "port output"
    if pin == "D" and FIRST_STAGE.search(end_cell):
        return "synchronizer first stage"
    if pin == "SI":
        return "scan hop within a tree"
    if end_owner in MACROS:
        bus = re.sub(r"\[\d+\]$", "", pin)
        return f"register to {end_owner} {MACRO_PINS.get(bus, bus)}"
    if start_owner in MACROS:
        return "macro output to register"
    if start_cell.startswith("g_bank[") and end_cell.startswith("g_lane["):
        return "crossbar bank to lane"
    if start_clock == end_clock:
        return f"register to register {end_clock}"
    return "register to register across clocks"


def class_order(name):
    order = ("register to register", "crossbar", "register to fakeram", "macro output", "scan hop", "lockup",
             "synchronizer", "port input", "port output", "clock tree", "no endpoint", "untimed")
    for index, prefix in enumerate(order):
        if name.startswith(prefix):
            return (index, name)
    return (len(order), name)


# SESSIONS
def session_inputs():
    paths = [SCRIPT, os.path.join(ROOT, "flow", "settings.tcl"), os.path.join(ROOT, "flow", "route_settings.tcl")]
    folder = os.path.join(ROOT, "constraints")
    return paths + [os.path.join(folder, name) for name in os.listdir(folder)]


def layout_stamp(database, spef):
    return f"{stamp(database)} {stamp(spef)}"


def fresh(result, database, spef, sdf):
    if not os.path.isfile(result):
        return False
    with open(result, encoding="utf-8") as lines:
        text = lines.read()
    if f"\nlayout\t{layout_stamp(database, spef)}\n" not in text or not text.endswith("end_of_result\n"):
        return False
    if sdf and (f"\nsdf\t{os.path.abspath(sdf)}\n" not in text or not os.path.isfile(sdf)
                or os.path.getmtime(sdf) > os.path.getmtime(result)):
        return False
    return os.path.getmtime(result) > max(os.path.getmtime(path) for path in session_inputs())


def run_session(command, threads, database, spef, corner, mode, result, sdf):
    log = result.replace(".tsv", ".log")
    environment = dict(
        os.environ,
        HOLD_ROOT=ROOT,
        HOLD_DB=os.path.abspath(database),
        HOLD_SPEF=os.path.abspath(spef),
        HOLD_CORNER=corner,
        HOLD_MODE=mode,
        HOLD_RESULT=result,
        HOLD_STAMP=layout_stamp(database, spef),
        HOLD_SDF=os.path.abspath(sdf) if sdf else "",
        FLOW_OUT=os.path.dirname(result),
    )
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if os.path.exists(result):
        os.remove(result)
    started = time.time()
    with open(log, "w", encoding="utf-8") as out:
        done = subprocess.run([*command, "-threads", str(threads), "-no_splash", "-exit", SCRIPT], stdout=out,
                              stderr=subprocess.STDOUT, env=environment, cwd=os.path.dirname(result))
    if done.returncode != 0 or not os.path.isfile(result):
        fail(f"the {corner} {mode} session stopped (exit {done.returncode}), see {log}")
    return time.time() - started


def sessions(options, spef, folder, pairs, sdf_pair=None):
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    results = {}
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        for corner, mode in pairs:
            result = os.path.join(folder, f"{corner}_{mode}.tsv")
            results[corner, mode] = result
            sdf = options.sdf if sdf_pair == (corner, mode) else None
            if options.report_only or fresh(result, options.db, spef, sdf):
                continue
            if options.command is None:
                fail("no layout tool command: set PNR")
            jobs[pool.submit(run_session, options.command, options.threads, options.db, spef, corner, mode,
                             result, sdf)] = (corner, mode)
        try:
            for job in concurrent.futures.as_completed(jobs):
                corner, mode = jobs[job]
                print(f"session {corner} {mode}: {job.result():.0f} s", flush=True)
        except HoldError:
            pool.shutdown(cancel_futures=True)
            raise
    return {key: read_result(path, key, options.db, spef) for key, path in results.items()}


def read_result(path, key, database, spef):
    if not os.path.isfile(path):
        fail(f"no result {path} for {key[0]} {key[1]}")
    view = {"path": path, "ends": {}, "setup": {}, "cells": [], "times": {}, "records": []}
    with open(path, encoding="utf-8") as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            tag = fields[0]
            try:
                if tag in HEADERS and len(fields) == 2:
                    view[tag] = fields[1]
                elif tag == "end" and len(fields) == 9:
                    end, end_owner, start, start_owner, start_clock, end_clock, kind = fields[1:8]
                    view["ends"][end] = {
                        "start": start,
                        "slack": float(fields[8]),
                        "class": classify(end, end_owner, start, start_owner, start_clock, end_clock, kind),
                    }
                elif tag == "setup" and len(fields) == 3:
                    view["setup"][fields[1]] = float(fields[2])
                elif tag == "hold_cell" and len(fields) == 5:
                    view["cells"].append((fields[1], fields[2], float(fields[3]), fields[4].split()))
                elif tag == "time" and len(fields) == 3:
                    view["times"][fields[1]] = float(fields[2])
                elif tag == "worst" and len(fields) == 2:
                    view["worst"] = float(fields[1])
                elif tag == "cell_area" and len(fields) == 2:
                    view["cell_area"] = float(fields[1])
                elif tag == "record" and len(fields) == 2:
                    view["records"].append(fields[1])
                elif tag == "sdf" and len(fields) == 2:
                    view["sdf"] = fields[1]
                elif tag == "trace_cut" and len(fields) == 2:
                    view.setdefault("cut", []).append(fields[1])
                elif tag == "end_of_result" and len(fields) == 1:
                    view["complete"] = True
                else:
                    fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    for name in (*HEADERS, "worst", "cell_area", "complete"):
        if name not in view:
            fail(f"{path}: no {name}, the session did not finish")
    if (view["corner"], view["mode"]) != key:
        fail(f"{path}: holds {view['corner']} {view['mode']}, not {key[0]} {key[1]}")
    if view["layout"] != layout_stamp(database, spef):
        fail(f"{path}: made from another layout or parasitics than {database} and {spef}")
    if not view["ends"]:
        fail(f"{path}: no hold endpoint")
    return view


# CLASS FIGURES
def class_figures(view):
    grouped = {}
    for end, entry in view["ends"].items():
        grouped.setdefault(entry["class"], []).append((entry["slack"], end))
    figures = {}
    for name, entries in grouped.items():
        entries.sort()
        tightest = [slack for slack, _ in entries[:TIGHTEST]]
        figures[name] = {
            "endpoints": len(entries),
            "worst": entries[0][0],
            "worst_end": entries[0][1],
            "violating": sum(1 for slack, _ in entries if slack < 0),
            "mean": statistics.fmean(tightest),
        }
    return figures


# HOLD CELLS BY CLASS
# A cell that serves several endpoints is counted once, in the class of the tightest of them: the least hold slack
# at FF over both modes, or at the fastest corner that was run.
def attribute(views):
    corner = next(corner for corner in ("FF", "TT", "SS") if any(key[0] == corner for key in views))
    timed = {}
    for (view_corner, _), view in views.items():
        if view_corner != corner:
            continue
        for end, entry in view["ends"].items():
            if end not in timed or entry["slack"] < timed[end][0]:
                timed[end] = (entry["slack"], entry["class"])
    cells = next(view["cells"] for key, view in views.items() if key[0] == corner)
    classes = {}
    for name, master, area, ends in cells:
        if ends == ["clock"]:
            owner = "clock tree (shift balance)"
        elif not ends:
            owner = "no endpoint"
        else:
            served = [timed[plain(end)] for end in ends if plain(end) in timed]
            owner = min(served)[1] if served else "untimed endpoint"
        entry = classes.setdefault(owner, {"cells": 0, "area": 0.0, "masters": {}})
        entry["cells"] += 1
        entry["area"] += area
        entry["masters"][master] = entry["masters"].get(master, 0) + 1
    return corner, classes


def target_figures(def_file):
    script = os.path.join(ROOT, "targets", "hold_buffers.py")
    done = subprocess.run([sys.executable, script, def_file], capture_output=True, text=True, cwd=ROOT)
    together = re.search(r"^hold buffers together\s+(\d+) cells\s+([\d.]+) um2", done.stdout, re.M)
    standard = re.search(r"^standard cells\s+(\d+) cells\s+([\d.]+) um2", done.stdout, re.M)
    if done.returncode not in (0, 1) or not together or not standard:
        fail(f"the hold-buffer target script gave no figures on {def_file}: {done.stderr.strip()[:200]}")
    return int(together.group(1)), float(together.group(2)), int(standard.group(1)), float(standard.group(2))


# SCAN HOPS
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain list {path}")
    chains = []
    with open(path, encoding="utf-8") as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 6:
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "elements": []})
            elif len(words) in (4, 5) and words[0].isdigit() and chains:
                chains[-1]["elements"].append((plain(words[1]), words[2]))
            else:
                fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    if not chains:
        fail(f"{path}: no chain")
    return chains


def scan_hops(chains, view):
    hops = []
    for chain in chains:
        previous = (chain["in"], "port")
        for name, master in chain["elements"]:
            latch = master.startswith("DLL")
            end = f"{name}/{'D' if latch else 'SI'}"
            if previous[1] == "port":
                kind = "from scan_in"
            elif latch:
                kind = "into lockup latch"
            elif previous[1].startswith("DLL"):
                kind = "out of lockup latch"
            else:
                kind = "within a tree"
            hops.append((chain["index"], kind, previous[0], end))
            previous = (name, master)
        hops.append((chain["index"], "to scan_out", previous[0], chain["out"]))
    rows = []
    for index, kind, source, end in hops:
        if end not in view["ends"]:
            fail(f"the scan hop {source} -> {end} of chain {index} is not timed in {view['path']}")
        entry = view["ends"][end]
        if kind == "within a tree" and instance(entry["start"]) != source:
            fail(f"chain {index}: the worst path into {end} starts at {entry['start']}, not at {source}; "
                 f"the chain list is not that of this layout")
        rows.append((index, kind, source, end, entry["slack"]))
    return rows


def hop_uncertainty(view):
    path = view["path"].replace(".tsv", "_scan_hop.txt")
    if not os.path.isfile(path):
        fail(f"no path report of the worst scan hop {path}")
    with open(path, encoding="utf-8") as text:
        found = re.search(r"^\s*([\d.]+)\s+[\d.]+\s+clock uncertainty", text.read(), re.M)
    if not found:
        fail(f"{path}: no clock uncertainty in the path")
    return float(found.group(1))


# SIGN-OFF READING
def signoff_slacks(folder, corner, mode):
    path = os.path.join(folder, mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no sign-off timing table {path}")
    slacks = {}
    with open(path, encoding="utf-8") as lines:
        for line in lines:
            if not line.startswith("slack\tmin\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}: unparsed line '{line.strip()[:80]}'")
            slack = float(fields[4]) * 1000.0
            if fields[5] not in slacks or slack < slacks[fields[5]]:
                slacks[fields[5]] = slack
    if not slacks:
        fail(f"{path}: no hold slack")
    return slacks


def tight_figures(slacks):
    ordered = sorted(slacks)
    return ordered[0], statistics.fmean(ordered[:TIGHTEST])


# REPORT
def table(out, header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    def line(row):
        cells = [f"{str(value):<{width}}" if align == "l" else f"{str(value):>{width}}"
                 for value, width, align in zip(row, widths, aligns)]
        return "  ".join(cells).rstrip()
    out.append(line(header))
    out.append("  ".join("-" * width for width in widths))
    out.extend(line(row) for row in rows)
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="Hold slack by corner, mode and path class on the routed layout.")
    parser.add_argument("--db", default=os.path.join(ROOT, "build", "flow", "final.odb"))
    parser.add_argument("--def", dest="def_file", help="the layout's DEF for the hold-buffer target "
                                                      "(default: beside the database)")
    parser.add_argument("--spef", help="parasitics (default: final.spef beside the database)")
    parser.add_argument("--chains", help="chain list (default: chains.txt beside the database)")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--compare-spef", help="second parasitics, timed at FF and TT for the gap table")
    parser.add_argument("--signoff-timing", help="the sign-off run's timing folder, read for the gap table")
    parser.add_argument("--sdf", help="write the FF delays to this SDF from the FF shift session")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "hold"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("HOLD_THREADS", "4")))
    parser.add_argument("--report-only", action="store_true", help="run no session, read the results in --out")
    options = parser.parse_args()

    options.command = shlex.split(os.environ["PNR"]) if os.environ.get("PNR") else None
    folder = os.path.dirname(os.path.abspath(options.db))
    options.def_file = options.def_file or os.path.splitext(options.db)[0] + ".def"
    options.spef = options.spef or os.path.join(folder, "final.spef")
    options.chains = options.chains or os.path.join(folder, "chains.txt")
    for path in (options.db, options.def_file, options.spef, options.chains):
        if not os.path.isfile(path):
            fail(f"no input {path}")
    started = time.time()

    # TIMING OF EVERY CORNER AND MODE
    pairs = [(corner, mode) for corner in options.corners for mode in options.modes]
    sdf_pair = ("FF", "shift") if options.sdf else None
    if sdf_pair and sdf_pair not in pairs:
        fail("the SDF is written by the FF shift session, which is not asked for")
    views = sessions(options, options.spef, os.path.join(options.out, "sessions", "main"), pairs, sdf_pair)
    compared = {}
    if options.compare_spef:
        if not os.path.isfile(options.compare_spef):
            fail(f"no input {options.compare_spef}")
        gap_pairs = [(corner, mode) for corner in ("FF", "TT") for mode in options.modes]
        compared = sessions(options, options.compare_spef, os.path.join(options.out, "sessions", "compare"),
                            gap_pairs)

    # HOLD CELLS
    cell_counts = {len(view["cells"]) for view in views.values()}
    if len(cell_counts) != 1:
        fail(f"the sessions found different hold-cell counts {sorted(cell_counts)}")
    basis, spent = attribute(views)
    target_cells, target_area, standard_cells, standard_area = target_figures(options.def_file)
    class_cells = sum(entry["cells"] for entry in spent.values())
    class_area = sum(entry["area"] for entry in spent.values())
    share = 100.0 * class_area / standard_area

    out = []
    tsv = ["table\tcorner\tmode\tparasitics\tclass\tendpoints\tworst_ps\tviolating\tmean_tightest_ps"
           "\thold_cells\thold_area_um2\tworst_endpoint"]
    out.append("Hold by corner, mode and path class")
    out.append(f"layout      {os.path.abspath(options.db)}")
    out.append(f"parasitics  {os.path.abspath(options.spef)}")
    out.append(f"chains      {os.path.abspath(options.chains)}")
    out.append("The slack is shown as read, not judged; the sign-off run judges it.")
    out.append("")
    rows = []
    for key in pairs:
        view = views[key]
        rows.append((*key, len(view["ends"]), f"{view['worst']:.2f}", f"{view['times'].get('read', 0):.0f}",
                     f"{view['times'].get('parasitics', 0):.0f}", f"{view['times'].get('cells', 0):.0f}"))
    out.append("Sessions (one corner's libraries each; seconds from start)")
    table(out, ("corner", "mode", "endpoints", "worst_ps", "read_s", "parasitics_s", "done_s"), rows,
          "llrrrrr")

    # BUDGET
    out.append(f"Hold cells by class (a cell serving several endpoints counts once, in the class of the "
               f"tightest endpoint at {basis})")
    rows = []
    for name in sorted(spent, key=class_order):
        entry = spent[name]
        rows.append((name, entry["cells"], f"{entry['area']:.1f}", f"{100.0 * entry['area'] / standard_area:.2f}"))
        tsv.append(f"budget\t{basis}\t-\t-\t{name}\t-\t-\t-\t-\t{entry['cells']}\t{entry['area']:.2f}\t-")
    rows.append(("total", class_cells, f"{class_area:.1f}", f"{share:.2f}"))
    rows.append(("hold-buffer target script", target_cells, f"{target_area:.1f}",
                 f"{100.0 * target_area / standard_area:.2f}"))
    table(out, ("class", "cells", "area_um2", "percent_of_cells"), rows, "lrrr")
    out.append(f"standard cells {standard_cells}, {standard_area:.1f} um2 (without fill, decap and taps)")
    cut = next(view.get("cut", []) for key, view in views.items() if key[0] == basis)
    out.append(f"hold cells whose trace stopped at its limit before reaching every endpoint: {len(cut)}")
    out.append("")

    # CLASSES PER CORNER AND MODE
    for key in pairs:
        view = views[key]
        figures = class_figures(view)
        out.append(f"{key[0]} {key[1]}: hold slack by class")
        rows = []
        for name in sorted(figures, key=class_order):
            entry = figures[name]
            cells = spent.get(name, {"cells": 0, "area": 0.0})
            rows.append((name, entry["endpoints"], f"{entry['worst']:.2f}", entry["violating"],
                         f"{entry['mean']:.2f}", cells["cells"], f"{cells['area']:.1f}", entry["worst_end"]))
            tsv.append(f"class\t{key[0]}\t{key[1]}\tmain\t{name}\t{entry['endpoints']}\t{entry['worst']:.3f}"
                       f"\t{entry['violating']}\t{entry['mean']:.3f}\t{cells['cells']}\t{cells['area']:.2f}"
                       f"\t{entry['worst_end']}")
        table(out, ("class", "endpoints", "worst_ps", "below_0", f"mean{TIGHTEST}_ps", "hold_cells", "area_um2",
                    "worst endpoint"), rows, "lrrrrrrl")

    # MACRO INPUT PINS
    if ("FF", "func") in views and ("SS", "func") in views:
        hold_view = views["FF", "func"]
        setup = views["SS", "func"]["setup"]
        pins = sorted((entry["slack"], end) for end, entry in hold_view["ends"].items()
                      if entry["class"].startswith("register to fakeram"))
        out.append("Ten tightest macro input pins: hold at FF func beside setup at SS func")
        rows = []
        for slack, end in pins[:10]:
            if end not in setup:
                fail(f"no setup slack at SS func for {end}")
            rows.append((end, f"{slack:.2f}", f"{setup[end]:.2f}"))
            tsv.append(f"macro_pin\tFF/SS\tfunc\tmain\t{end}\t-\t{slack:.3f}\t-\t{setup[end]:.3f}\t-\t-\t-")
        table(out, ("macro input pin", "hold_FF_ps", "setup_SS_ps"), rows, "lrr")

    # SCAN HOPS AT FF
    if ("FF", "shift") in views:
        view = views["FF", "shift"]
        uncertainty = hop_uncertainty(view)
        hops = scan_hops(read_chains(options.chains), view)
        out.append(f"Scan hops at FF shift (hold uncertainty {uncertainty:.2f} ps on the worst hop's path)")
        rows = []
        for kind in ("from scan_in", "within a tree", "into lockup latch", "out of lockup latch", "to scan_out"):
            chosen = [hop for hop in hops if hop[1] == kind]
            if not chosen:
                continue
            worst = min(chosen, key=lambda hop: hop[4])
            rows.append((kind, len(chosen), f"{worst[4]:.2f}", sum(1 for hop in chosen if hop[4] < 0),
                         f"{worst[2]} -> {worst[3]}"))
            tsv.append(f"scan_hop\tFF\tshift\tmain\t{kind}\t{len(chosen)}\t{worst[4]:.3f}"
                       f"\t{sum(1 for hop in chosen if hop[4] < 0)}\t-\t-\t-\t{worst[3]}")
        worst = min(hops, key=lambda hop: hop[4])
        rows.append(("every hop", len(hops), f"{worst[4]:.2f}", sum(1 for hop in hops if hop[4] < 0),
                     f"{worst[2]} -> {worst[3]}"))
        table(out, ("hop", "count", "worst_ps", "below_0", "worst hop"), rows, "lrrrl")
        rows = []
        for chain in sorted({hop[0] for hop in hops}):
            chosen = [hop for hop in hops if hop[0] == chain]
            worst = min(chosen, key=lambda hop: hop[4])
            rows.append((chain, len(chosen), f"{worst[4]:.2f}", worst[1], worst[3]))
        table(out, ("chain", "hops", "worst_ps", "kind", "worst hop's endpoint"), rows, "rrrll")

    # FLOW AGAINST SIGN-OFF PARASITICS
    if compared:
        out.append(f"Gap between the flow's parasitics and {os.path.abspath(options.compare_spef)}")
        out.append(f"(gap = flow less the other; mean over the {TIGHTEST} tightest endpoints of each class "
                   f"in each reading)")
        for key in sorted(compared, key=lambda key: (key[0] != "FF", key[1])):
            flow = views.get(key)
            if flow is None:
                fail(f"the gap at {key[0]} {key[1]} needs that session with the flow's parasitics")
            other = compared[key]
            signoff = signoff_slacks(options.signoff_timing, *key) if options.signoff_timing else None
            by_class = {}
            for end, entry in flow["ends"].items():
                row = by_class.setdefault(entry["class"], {"flow": [], "other": [], "signoff": []})
                row["flow"].append(entry["slack"])
                if end in other["ends"]:
                    row["other"].append(other["ends"][end]["slack"])
                if signoff is not None and end in signoff:
                    row["signoff"].append(signoff[end])
            out.append(f"{key[0]} {key[1]}")
            rows = []
            for name in sorted(by_class, key=class_order):
                row = by_class[name]
                if not row["other"]:
                    fail(f"{key[0]} {key[1]}: class {name} is not timed with the other parasitics")
                flow_worst, flow_mean = tight_figures(row["flow"])
                other_worst, other_mean = tight_figures(row["other"])
                cells = [name, f"{flow_worst:.2f}", f"{other_worst:.2f}", f"{flow_worst - other_worst:.2f}",
                         f"{flow_mean:.2f}", f"{other_mean:.2f}", f"{flow_mean - other_mean:.2f}"]
                if signoff is not None:
                    if row["signoff"]:
                        signoff_worst, signoff_mean = tight_figures(row["signoff"])
                        cells += [f"{signoff_worst:.2f}", f"{flow_worst - signoff_worst:.2f}",
                                  f"{signoff_mean:.2f}"]
                    else:
                        cells += ["-", "-", "-"]
                rows.append(cells)
                tsv.append(f"gap\t{key[0]}\t{key[1]}\tflow/other\t{name}\t{len(row['flow'])}"
                           f"\t{flow_worst - other_worst:.3f}\t-\t{flow_mean - other_mean:.3f}\t-\t-\t-")
            header = ["class", "worst_flow", "worst_other", "gap", "mean_flow", "mean_other", "gap"]
            if signoff is not None:
                header += ["worst_signoff", "gap", "mean_signoff"]
            table(out, header, rows, "l" + "r" * (len(header) - 1))
            if signoff is not None:
                unmatched = len(set(signoff) - set(flow["ends"]))
                out.append(f"sign-off endpoints without a class here: {unmatched}")
                out.append("")

    # VERDICT
    problems = []
    if class_cells != target_cells or abs(class_area - target_area) > AREA_TOLERANCE:
        problems.append(f"the class totals ({class_cells} cells, {class_area:.1f} um2) do not add up to the "
                        f"hold-buffer target script's {target_cells} cells, {target_area:.1f} um2")
    if share >= LIMIT:
        problems.append(f"hold cells take {share:.2f}% of the standard-cell area, at or above {LIMIT:.0f}%")
    out.append(f"hold-cell area {class_area:.1f} um2, {share:.2f}% of {standard_area:.1f} um2 (limit under "
               f"{LIMIT:.0f}%); run time {time.time() - started:.0f} s")
    for problem in problems:
        out.append(f"FAIL {problem}")
    if not problems:
        out.append("PASS hold-cell budget and class totals")

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "hold.txt"), "w", encoding="utf-8") as text:
        text.write("\n".join(out) + "\n")
    with open(os.path.join(options.out, "hold.tsv"), "w", encoding="utf-8") as text:
        text.write("\n".join(tsv) + "\n")
    print("\n".join(out))
    return not problems


if __name__ == "__main__":
    try:
        passed = main()
    except (HoldError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)

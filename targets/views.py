import concurrent.futures
import contextlib
import fcntl
import glob
import os
import subprocess
import time

import layout

CORNERS = ("SS", "FF", "TT")
MODES = {"func": ("clk_core", "clk_pon_a", "clk_pon_b"), "shift": ("scan_clk",)}
THREADS = 4
SESSIONS = 2
SCRIPT = os.path.join(layout.ROOT, "targets", "clock_tree.tcl")


def folder(def_file):
    stem = os.path.splitext(os.path.basename(def_file))[0]
    return os.path.join(layout.SCRATCH, stem)


def spef_for(def_file, corner, pattern):
    """Extracted parasitics beside the layout, of the corner or of every corner, if the flow wrote them."""
    if pattern:
        path = pattern.format(corner=corner)
        if not os.path.isfile(path):
            layout.fail(f"no parasitics {path}")
        return path
    stem = os.path.splitext(def_file)[0]
    for path in (f"{stem}_{corner}.spef", f"{stem}.spef"):
        if os.path.isfile(path):
            return path
    return ""


def inputs(def_file, spef):
    paths = [def_file, SCRIPT, *glob.glob(os.path.join(layout.ROOT, "flow", "*settings.tcl"))]
    paths += glob.glob(os.path.join(layout.ROOT, "constraints", "*"))
    return paths + ([spef] if spef else [])


def stamp(path):
    status = os.stat(path)
    return f"{status.st_size}:{status.st_mtime_ns}"


# A result stands for the layout whose size and time it records, so a layout rewritten during its session
# is measured again.
def fresh(result, def_file, sources):
    if not os.path.isfile(result):
        return False
    with open(result, encoding="utf-8") as lines:
        text = lines.read()
    if not text.startswith(f"layout\t{stamp(def_file)}\n") or text.rstrip().splitlines()[-1:] != ["end"]:
        return False
    return os.path.getmtime(result) > max(os.path.getmtime(path) for path in sources)


@contextlib.contextmanager
def slot():
    """One of the machine-wide session slots under the scratch folder, so that parallel runs also stay within them."""
    os.makedirs(layout.SCRATCH, exist_ok=True)
    while True:
        for index in range(SESSIONS):
            handle = open(os.path.join(layout.SCRATCH, f".session_slot_{index}"), "w")
            try:
                fcntl.flock(handle, fcntl.LOCK_EX | fcntl.LOCK_NB)
            except BlockingIOError:
                handle.close()
                continue
            try:
                yield
            finally:
                handle.close()
            return
        time.sleep(5)


def session(def_file, mode, corner, spef, result):
    log = result.replace(".tsv", ".log")
    environment = dict(
        os.environ,
        TARGETS_ROOT=layout.ROOT,
        TARGETS_DEF=os.path.abspath(def_file),
        TARGETS_MODE=mode,
        TARGETS_CORNER=corner,
        TARGETS_SPEF=os.path.abspath(spef) if spef else "",
        TARGETS_RESULT=result,
        TARGETS_STAMP=stamp(def_file),
        FLOW_OUT=os.path.dirname(result),
    )
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with slot(), open(log, "w", encoding="utf-8") as out:
        start = time.time()
        done = subprocess.run(["openroad", "-threads", str(THREADS), "-no_splash", "-exit", SCRIPT],
                              stdout=out, stderr=subprocess.STDOUT, env=environment, cwd=os.path.dirname(result))
    if done.returncode != 0:
        layout.fail(f"the {mode} {corner} session stopped (exit {done.returncode}), see {log}")
    if not fresh(result, def_file, [def_file]):
        layout.fail(f"{def_file} changed during the {mode} {corner} session")
    return time.time() - start


def measure(def_file, modes=tuple(MODES), corners=CORNERS, spef_pattern=None):
    if not os.path.isfile(def_file):
        layout.fail(f"no layout {def_file}")
    out = folder(def_file)
    os.makedirs(out, exist_ok=True)
    jobs = {}
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=SESSIONS) as pool:
        for mode in modes:
            for corner in corners:
                spef = spef_for(def_file, corner, spef_pattern)
                result = os.path.join(out, f"{mode}_{corner}.tsv")
                results[mode, corner] = result
                if fresh(result, def_file, inputs(def_file, spef)):
                    continue
                jobs[pool.submit(session, def_file, mode, corner, spef, result)] = (mode, corner)
        try:
            for job in concurrent.futures.as_completed(jobs):
                mode, corner = jobs[job]
                print(f"session {mode} {corner}: {job.result():.0f} s")
        except layout.TargetError:
            pool.shutdown(cancel_futures=True)
            raise
    return {key: read(path) for key, path in results.items()}


def read(path):
    view = {"path": path, "clocks": [], "sinks": [], "unclocked": [], "slews": []}
    with open(path, encoding="utf-8") as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind in ("layout", "corner", "mode", "parasitics") and len(fields) == 2:
                view[kind] = fields[1]
            elif kind == "tree" and len(fields) == 3:
                view["tree"] = fields[1] == "1"
                view["largest_clock_net"] = int(fields[2])
            elif kind == "clock" and len(fields) == 2:
                view["clocks"].append(fields[1])
            elif kind == "sink" and len(fields) == 5:
                view["sinks"].append((fields[1], fields[2], fields[3], float(fields[4])))
            elif kind.startswith("unclocked_") and len(fields) == 2:
                view["unclocked"].append((kind[len("unclocked_"):], fields[1]))
            elif kind == "slew" and len(fields) == 4:
                view["slews"].append((fields[1], fields[2], float(fields[3])))
            elif kind == "end" and len(fields) == 1:
                view["end"] = True
            else:
                layout.fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    for key in ("layout", "corner", "mode", "parasitics", "tree", "end"):
        if key not in view:
            layout.fail(f"{path}: no {key} line")
    if not view["sinks"]:
        layout.fail(f"{path}: no clock sink")
    if not view["slews"]:
        layout.fail(f"{path}: no clock tree pin")
    return view

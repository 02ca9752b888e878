#!/usr/bin/env python3
"""Builds the testbench in Verilator from design.json, or the design file that DESIGN names, and runs the named runs (all by default)."""
import json
import os
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
design_file = os.environ.get("DESIGN", "design.json")
design = json.load(open(os.path.join(root, design_file)))
bench = design["bench"]
out = os.path.join(root, "build", "sim" if design_file == "design.json" else "sim_" + os.path.basename(os.path.dirname(design_file)))
os.makedirs(out, exist_ok=True)

# BUILD
files = design["files"] + bench["files"]
cmd = ["verilator", "--binary", "--timing", "-j", os.environ.get("SIM_THREADS", "4"),
       "--top-module", bench["top"], "--Mdir", os.path.join(out, "obj"), "-o", "bench",
       "-Wno-fatal", "-Wno-lint", "-Wno-style", "--assert", "--x-initial", "unique", "--x-assign", "unique",
       "--timescale", bench.get("timescale", "1ns/1ps")]
cmd += [os.path.join(root, f) for f in files]
build = subprocess.run(cmd, cwd=root, capture_output=True, text=True)
if build.returncode != 0:
    print(build.stdout[-3000:], build.stderr[-3000:])
    print("sim: build failed")
    sys.exit(1)

# RUNS
wanted = sys.argv[1:]
period = design["clocks"][0]["period_ns"]
passed = failed = 0
for entry in bench["plusargs"]:
    name = ",".join(word.lstrip("+") for word in entry.split() if not word.startswith("+verilator"))
    if wanted and not any(w in name for w in wanted):
        continue
    args = [os.path.join(out, "obj", "bench")] + entry.split() + [f"+period_ns={period}"]
    start = time.time()
    run = subprocess.run(args, cwd=root, capture_output=True, text=True, timeout=300)
    log = os.path.join(out, name.replace("=", "_").replace(",", "_") + ".log")
    open(log, "w").write(run.stdout + run.stderr)
    # Verilator's own closing report follows the bench's last line.
    lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    ok = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in run.stdout
    figures = [line for line in lines if line.startswith("FIGURE")]
    print(f"{'PASS' if ok else 'FAIL'} {name} {time.time() - start:.1f}s {' '.join(figures)} ({log})")
    passed += ok
    failed += not ok
print(f"sim: {passed} passed, {failed} failed")
sys.exit(failed != 0)

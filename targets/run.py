#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True
import layout  # noqa: E402

# The clock sessions run first, so that the slew target reads their results.
SCRIPTS = ("clocks.py", "clock_slew.py", "hold_buffers.py", "vt_share.py", "utilization.py")


def run():
    parser = argparse.ArgumentParser(description="Run every layout target and write the summary.")
    parser.add_argument("def_file")
    parser.add_argument("--summary", default=os.path.join(layout.SCRATCH, "summary.txt"))
    parser.add_argument("--spef", help="extracted parasitics, with {corner} for the corner's name")
    parser.add_argument("--inserted", help="names of the instances that hold repair inserted")
    options = parser.parse_args()

    lines = []
    failed = False
    for script in SCRIPTS:
        command = [sys.executable, "-B", os.path.join(HERE, script), options.def_file]
        if options.spef and script in ("clocks.py", "clock_slew.py"):
            command += ["--spef", options.spef]
        if options.inserted and script == "hold_buffers.py":
            command += ["--inserted", options.inserted]
        print(f"=== {script}", flush=True)
        start = time.time()
        done = subprocess.run(command, capture_output=True, text=True)
        sys.stdout.write(done.stdout)
        sys.stderr.write(done.stderr)
        found = [line.split("\t")[1:] for line in done.stdout.splitlines() if line.startswith("TARGET\t")]
        if done.returncode not in (0, 1) or not found:
            found = [[script.replace(".py", ""), "-", "-", "FAIL"]]
        failed |= done.returncode != 0 or any(state == "FAIL" for *_, state in found)
        lines += found
        print(f"=== {script} took {time.time() - start:.0f} s", flush=True)

    os.makedirs(os.path.dirname(options.summary), exist_ok=True)
    width = max(len(fields[0]) for fields in lines)
    with open(options.summary, "w", encoding="utf-8") as summary:
        summary.write(f"# {os.path.abspath(options.def_file)}\n")
        for name, figure, limit, state in lines:
            summary.write(f"{name:{width}s}  {figure:36s}  {limit:28s}  {state}\n")
    with open(options.summary, encoding="utf-8") as summary:
        print(summary.read(), end="")
    return not failed


if __name__ == "__main__":
    layout.main(run)

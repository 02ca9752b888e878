#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True
import layout  # noqa: E402

CASES_DIR = os.path.join(layout.ROOT, "tests", "cases")
OUT = os.path.join(layout.SCRATCH, "cases")
FAILED = 1            # the figure misses its limit
UNREADABLE = 2        # an input is missing or unparsed

# Name, script, input (a sed script on the layout, a small layout of its own, or a missing file), extra
# arguments, expected exit and a word of the expected message.
CASES = (
    ("hold_repair", "hold_buffers.py", "targets_hold_repair.sed", [], FAILED, "hold_buffer_area"),
    ("slvt_swap", "vt_share.py", "targets_slvt_swap.sed", [], FAILED, "slvt_share"),
    ("wide_rows", "utilization.py", "targets_wide_rows.sed", [], FAILED, "utilization"),
    ("clock_slew_limit", "clock_slew.py", None, ["--modes", "func", "--corners", "SS"], FAILED, "clock_slew"),
    ("clock_weak_buffer", "clocks.py", "targets_clock_weak_buffer.sed", ["--modes", "func", "--corners", "SS"],
     FAILED, "clock_skew"),
    ("empty_components", "vt_share.py", "targets_empty_components.def", [], UNREADABLE, "empty COMPONENTS"),
    ("unparsed_component", "hold_buffers.py", "targets_unparsed_component.def", [], UNREADABLE, "unparsed"),
    ("missing_layout", "utilization.py", "no_such_layout.def", [], UNREADABLE, "no layout"),
    ("missing_clock_layout", "clocks.py", "no_such_layout.def", [], UNREADABLE, "no layout"),
)


def prepare(name, source, def_file):
    if source is None:
        return def_file
    path = os.path.join(CASES_DIR, source)
    if not source.endswith(".sed"):
        return path
    if not os.path.isfile(path):
        layout.fail(f"no case script {path}")
    bad = os.path.join(OUT, f"{name}.def")
    with open(def_file, "rb") as original, open(bad, "wb") as out:
        subprocess.run(["sed", "-f", path], stdin=original, stdout=out, check=True)
    if open(bad, "rb").read() == open(def_file, "rb").read():
        layout.fail(f"{source} changes nothing in {def_file}")
    return bad


def constraints_with_limit():
    copy = os.path.join(OUT, "constraints")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(layout.ROOT, "constraints"), copy)
    func = os.path.join(copy, "func.sdc")
    with open(func, "rb") as original:
        text = subprocess.run(["sed", "-f", os.path.join(CASES_DIR, "targets_clock_slew_limit.sed")],
                              stdin=original, capture_output=True, check=True).stdout
    with open(func, "wb") as out:
        out.write(text)
    return copy


def run():
    parser = argparse.ArgumentParser(description="Each target run on a bad input, where it must fail.")
    parser.add_argument("def_file")
    parser.add_argument("--only", nargs="+", help="names of the cases to run")
    options = parser.parse_args()
    os.makedirs(OUT, exist_ok=True)

    results = []
    for name, script, source, extra, expected, word in CASES:
        if options.only and name not in options.only:
            continue
        try:
            bad = prepare(name, source, options.def_file)
        except layout.TargetError as error:
            results.append(False)
            print(f"{'NOT RUN':18s}  {name:20s}  {script:16s}  {error}")
            continue
        if name == "clock_slew_limit":
            extra = extra + ["--constraints", constraints_with_limit()]
        done = subprocess.run([sys.executable, "-B", os.path.join(HERE, script), bad, *extra],
                              capture_output=True, text=True)
        output = done.stdout + done.stderr
        if bad.startswith(OUT):
            os.remove(bad)
        with open(os.path.join(OUT, f"{name}.txt"), "w", encoding="utf-8") as log:
            log.write(output)
        seen = done.returncode == expected and word in output
        results.append(seen)
        print(f"{'failed as expected' if seen else 'NOT SEEN TO FAIL':18s}  {name:20s}  {script:16s}  "
              f"exit {done.returncode}")
        if not seen:
            print(output[-2000:])
    if not results:
        layout.fail("no case was run")
    return all(results)


if __name__ == "__main__":
    layout.main(run)

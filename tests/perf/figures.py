#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def read_cases(path):
    cases = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 5 or fields[1] not in ("perf", "locked"):
            sys.exit(f"{path}: cannot read the row '{line}'")
        cases.append((fields[0], fields[3]))
    return cases


def collect(name, figure, folder):
    log_path = folder / f"{name}.log"
    status_path = folder / f"{name}.rc"
    if not log_path.exists() or not status_path.exists():
        return f"ERROR {name} no log or exit status in {folder}"
    text = log_path.read_text(errors="replace")
    status = status_path.read_text().strip()
    failure = re.search(r"^BENCH FAIL.*$", text, re.M)
    if status != "0":
        reason = failure.group(0) if failure else "no BENCH FAIL line"
        return f"ERROR {name} exit status {status or 'missing'}, {reason}"
    if failure:
        return f"ERROR {name} {failure.group(0)}"
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        return f"ERROR {name} no BENCH PASS line"
    values = re.findall(rf"^FIGURE {re.escape(figure)} (\S+)\s*$", text, re.M)
    if len(values) != 1:
        return f"ERROR {name} {len(values)} lines FIGURE {figure}"
    try:
        float(values[0])
    except ValueError:
        return f"ERROR {name} figure '{values[0]}' is not a number"
    return f"FIGURE {name} {values[0]}"


def main():
    parser = argparse.ArgumentParser(description="Collects the figure of every lane throughput case.")
    parser.add_argument("cases", help="case list, tests/perf/cases.txt")
    parser.add_argument("folder", help="folder of the runs' logs")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    for name, figure in read_cases(args.cases):
        print(collect(name, figure, folder))


if __name__ == "__main__":
    main()

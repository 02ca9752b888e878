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


# Rows are 'case | exact BENCH FAIL line | reason'.
def read_known(path, names):
    known = {}
    if path is None:
        return known
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields) or not fields[1].startswith("BENCH FAIL "):
            sys.exit(f"{path}:{number}: cannot read the row '{line}'")
        if fields[0] not in names:
            sys.exit(f"{path}:{number}: {fields[0]} is no case")
        if fields[0] in known:
            sys.exit(f"{path}:{number}: {fields[0]} given twice")
        known[fields[0]] = (fields[1], fields[2])
    return known


def read_figure(name, figure, text):
    values = re.findall(rf"^FIGURE {re.escape(figure)} (\S+)\s*$", text, re.M)
    if len(values) != 1:
        return f"ERROR {name} {len(values)} lines FIGURE {figure}"
    try:
        float(values[0])
    except ValueError:
        return f"ERROR {name} figure '{values[0]}' is not a number"
    return f"FIGURE {name} {values[0]}"


def collect(name, figure, folder, known):
    log_path = folder / f"{name}.log"
    status_path = folder / f"{name}.rc"
    if not log_path.exists() or not status_path.exists():
        return [f"ERROR {name} no log or exit status in {folder}"]
    text = log_path.read_text(errors="replace")
    status = status_path.read_text().strip()
    failures = [line.rstrip() for line in re.findall(r"^BENCH FAIL.*$", text, re.M)]
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None

    # A listed failure is accepted only as the run's one failure line, from a run that ended by itself.
    if name in known:
        line, reason = known[name]
        if not failures and status == "0" and passed:
            return [f"ERROR {name} passed, so its row in the known failures must go"]
        if failures != [line] or passed or status not in ("0", "1"):
            found = failures[0] if failures else "no BENCH FAIL line"
            return [f"ERROR {name} exit status {status or 'missing'}, {found}, not the listed failure"]
        result = read_figure(name, figure, text)
        if result.startswith("ERROR"):
            return [result]
        return [f"KNOWN {name} {line} ({reason})", result]

    if status != "0":
        reason = failures[0] if failures else "no BENCH FAIL line"
        return [f"ERROR {name} exit status {status or 'missing'}, {reason}"]
    if failures:
        return [f"ERROR {name} {failures[0]}"]
    if not passed:
        return [f"ERROR {name} no BENCH PASS line"]
    return [read_figure(name, figure, text)]


def main():
    parser = argparse.ArgumentParser(description="Collects the figure of every lane throughput case.")
    parser.add_argument("cases", help="case list, tests/perf/cases.txt")
    parser.add_argument("folder", help="folder of the runs' logs")
    parser.add_argument("--known", help="failures accepted with their reason, tests/perf/known_failures.txt")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    cases = read_cases(args.cases)
    known = read_known(args.known, [name for name, _ in cases])
    for name, figure in cases:
        for line in collect(name, figure, folder, known):
            print(line)


if __name__ == "__main__":
    main()

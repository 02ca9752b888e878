#!/usr/bin/env python3
import argparse
import pathlib
import sys

LIMIT = 6.0
MIN_CHECKED = 500         # packets that a checking case must see


def case_figures(path):
    figures = {}
    bounds = {}
    floors = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            figures[fields[0]] = fields[3] if len(fields) > 3 else ""
            for argument in fields[4:]:
                if argument.startswith("+bound="):
                    bounds[fields[0]] = argument[len("+bound="):]
                if argument.startswith("+floor="):
                    floors[fields[0]] = argument[len("+floor="):]
    return figures, bounds, floors


def open_cases(path):
    rows = {}
    problems = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split(maxsplit=1)
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 2:
            problems.append(f"{path}:{number}: {fields[0]} has no reason")
        rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows, problems


def read_figures(path, names):
    results = {}
    accepted = {}
    problems = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 3 or fields[0] not in ("FIGURE", "ERROR", "KNOWN"):
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        name = fields[1]
        if name not in names:
            problems.append(f"{path}:{number}: unknown case {name}")
            continue
        if fields[0] == "KNOWN":
            if name in accepted:
                problems.append(f"{path}:{number}: {name} accepted twice")
            accepted[name] = " ".join(fields[2:])
            continue
        if name in results:
            problems.append(f"{path}:{number}: {name} given twice")
            continue
        if fields[0] == "ERROR":
            results[name] = (None, " ".join(fields[2:]))
            continue
        if len(fields) != 3:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        try:
            results[name] = (float(fields[2]), fields[2])
        except ValueError:
            problems.append(f"{path}:{number}: unparsed figure '{fields[2]}'")
    return results, accepted, problems


def main():
    parser = argparse.ArgumentParser(description="Holds every lane throughput figure to its limit.")
    parser.add_argument("figures", help="lines 'FIGURE case value' or 'ERROR case reason'")
    parser.add_argument("--cases", default="tests/perf/cases.txt")
    parser.add_argument("--open", default="tests/perf/open.txt")
    args = parser.parse_args()

    figures, bounds, floors = case_figures(args.cases)
    names = list(figures)
    opened, problems = open_cases(args.open)
    results, accepted, unparsed = read_figures(args.figures, names)
    problems += unparsed
    for name in opened:
        if name not in names:
            problems.append(f"{args.open}: {name} is no case")

    failed = len(problems)
    for text in problems:
        print(f"FAIL {text}")
    for name in names:
        value, text = results.get(name, (None, "missing"))
        if name in accepted:
            print(f"KNOWN {name}: failure accepted, {accepted[name]}")

        # Checking cases give a count of packets instead of cycles a cell
        if figures[name].endswith("_checked"):
            if value is not None and value >= MIN_CHECKED:
                print(f"PASS {name}: {text} packets checked")
                continue
            verdict = f"{text} packets checked, fewer than {MIN_CHECKED}" if value is not None else text
            print(f"FAIL {name}: {verdict}")
            failed += 1
            continue

        # Waiting cases give the longest wait for an answer, stall cases the cycles that the lanes
        # stalled, free-slot cases the cycles that a lane left a free slot unused and packet cases the
        # mean cycles between packets that ingress took, each held to the bound of their row
        if figures[name].endswith(("_wait_cycles", "_stall_cycles", "_slot_cycles", "_cycles_a_packet")):
            per_packet = figures[name].endswith("_cycles_a_packet")
            unit = "cycles a packet" if per_packet else "cycles"
            try:
                bound = float(bounds[name]) if per_packet else int(bounds[name])
            except (KeyError, ValueError):
                print(f"FAIL {name}: no bound +bound={'X' if per_packet else 'N'} in {args.cases}")
                failed += 1
                continue
            if value is not None and value <= bound:
                if name in opened:
                    print(f"FAIL {name}: {text} {unit} meets the bound of {bounds[name]}, so its open row must go")
                    failed += 1
                else:
                    print(f"PASS {name}: {text} {unit}, within the bound of {bounds[name]}")
                continue
            verdict = f"{text} {unit}, above the bound of {bounds[name]}" if value is not None else text
            if name in opened and value is not None:
                print(f"OPEN {name}: {verdict} ({opened[name]})")
            else:
                print(f"FAIL {name}: {verdict}")
                failed += 1
            continue

        # Byte cases give the worst port's bytes a cycle, held to at least the floor of their row
        if figures[name].endswith("_bytes_a_cycle"):
            try:
                floor = float(floors[name])
            except (KeyError, ValueError):
                print(f"FAIL {name}: no floor +floor=X in {args.cases}")
                failed += 1
                continue
            if value is not None and value >= floor:
                print(f"PASS {name}: {text} bytes a cycle, at least {floors[name]}")
                continue
            verdict = f"{text} bytes a cycle, below {floors[name]}" if value is not None else text
            print(f"FAIL {name}: {verdict}")
            failed += 1
            continue

        if value is not None and value <= LIMIT:
            if name in opened:
                print(f"FAIL {name}: {text} cycles a cell meets the limit, so its open row must go")
                failed += 1
            else:
                print(f"PASS {name}: {text} cycles a cell")
            continue
        # an open row still needs its figure
        verdict = f"{text} cycles a cell, above {LIMIT}" if value is not None else text
        if name in opened and value is not None:
            print(f"OPEN {name}: {verdict} ({opened[name]})")
        else:
            print(f"FAIL {name}: {verdict}")
            failed += 1
    print(f"perf: {len(names)} cases, {failed} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

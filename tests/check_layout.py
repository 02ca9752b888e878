"""Holds the routed layout's own reports against the open items in the pending list.

Each count below must be zero unless a pending row covers its check; a report that is missing or cannot be read
fails as well.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "melospiza_dqe"


def read_pairs(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 2:
            continue
        try:
            values[fields[0]] = float(fields[1])
        except ValueError:
            continue
    return values


def read_pending(path):
    keys = []
    if not Path(path).exists():
        return keys
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def covered(key, pending):
    for row in pending:
        name, _, rest = row.partition(":")
        if not fnmatch.fnmatch(DESIGN, name):
            continue
        check, _, item = rest.partition(":")
        want_check, _, want_item = key.partition(":")
        if check != want_check:
            continue
        if not item or not want_item or fnmatch.fnmatch(want_item, item) or item.startswith(want_item):
            return True
    return False


def constraint_faults(report, log, spare_cells):
    """Counts from check_setup, and constraints that matched nothing when the mode's SDC was read.

    The spare cells' flops have their clock pins tied low, so their unclocked pins are taken off the count
    of unclocked register pins, by name from the report's list, and counted apart.
    """
    faults = {}
    spares = 0
    current = None
    text = Path(report).read_text()
    for line in text.splitlines():
        match = re.match(r"\s*Warning: There (?:is|are) (\d+) (.+?)\.?$", line)
        if match:
            current = match.group(2)
            faults[current] = int(match.group(1))
        elif current and current.startswith("unclocked register/latch pin") and line.startswith("  ") and spare_cells:
            if fnmatch.fnmatchcase(line.strip().rpartition("/")[0], spare_cells):
                faults[current] -= 1
                spares += 1
        else:
            current = None
    unmatched = 0
    for line in Path(log).read_text().splitlines():
        if re.search(r"STA-\d+\].*(not found|matches nothing|does nothing|no .* match)", line):
            unmatched += 1
    faults["unmatched constraints"] = unmatched
    return faults, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="the flow's report folder")
    parser.add_argument("logs", help="the flow's log folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--spare-cells", default="", help="name pattern of the spare cells")
    args = parser.parse_args()

    reports = Path(args.reports)
    logs = Path(args.logs)
    pending = read_pending(args.pending)
    items = []
    try:
        layout = read_pairs(reports / "final_checks.txt")
        route = read_pairs(reports / "route.txt")
        final = read_pairs(reports / "final.txt")
        for name, key in (("illegal_macros", "macros"), ("open_supply_pins", "grid"), ("unrouted_nets", "routing")):
            items.append((name, layout[name], key))
        items.append(("router_violations", route["router_violations"], "routing"))
        items.append(("negative_setup_slack_ps", max(0.0, -final["worst_setup_slack_ps"]), "slack:setup"))
        items.append(("negative_hold_slack_ps", max(0.0, -final["worst_hold_slack_ps"]), "slack:hold"))
        for mode in args.modes:
            faults, spares = constraint_faults(reports / f"constraints_{mode}.txt", logs / f"constraints_{mode}.out",
                                               args.spare_cells)
            if spares:
                print(f"{'listed':24s} {mode}: unclocked pins of spare flops, clock tied low {spares}")
            for name, count in faults.items():
                key = "sdc" if name == "unmatched constraints" else "constrained"
                items.append((f"{mode}: {name}", count, key))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL layout check: cannot read a report ({error})")
        return 1

    failed = 0
    for name, value, key in items:
        if value == 0:
            verdict = "pass"
        elif covered(key, pending):
            verdict = "open, listed as pending"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:24s} {name} {value:g}")
    print(f"layout check: {len(items)} items, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

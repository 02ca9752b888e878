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


def constraint_faults(report, log):
    """Counts from check_setup, and constraints that matched nothing when the mode's SDC was read."""
    faults = {}
    text = Path(report).read_text()
    for line in text.splitlines():
        match = re.match(r"\s*Warning: There (?:is|are) (\d+) (.+?)\.?$", line)
        if match:
            faults[match.group(2)] = int(match.group(1))
    unmatched = 0
    for line in Path(log).read_text().splitlines():
        if re.search(r"STA-\d+\].*(not found|matches nothing|does nothing|no .* match)", line):
            unmatched += 1
    faults["unmatched constraints"] = unmatched
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="the flow's report folder")
    parser.add_argument("logs", help="the flow's log folder")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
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
            faults = constraint_faults(reports / f"constraints_{mode}.txt", logs / f"constraints_{mode}.out")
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

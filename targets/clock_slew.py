#!/usr/bin/env python3
import argparse
import os
import re

import layout
import views

# Without a clock-path limit in the constraints, the worst slew is shown against the sign-off figure for
# clock pins at the typical corner.
TYPICAL_FIGURE = 60.0
TYPICAL_CORNER = "TT"
UNITS = {"ps": 1.0, "ns": 1000.0}


def statements(path, seen):
    """Commands of a constraint file and of those it sources from its own folder, continuation lines joined."""
    if path in seen:
        return []
    seen.add(path)
    if not os.path.isfile(path):
        layout.fail(f"no constraint file {path}")
    with open(path, encoding="utf-8") as sdc:
        text = sdc.read().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        sourced = re.match(r"source\s+(\S+)", line)
        if sourced:
            name = os.path.basename(sourced.group(1).strip("{}\"]"))
            local = os.path.join(os.path.dirname(path), name)
            if "constraints_dir" in sourced.group(1) or os.path.dirname(sourced.group(1)) == "":
                found += statements(local, seen)
            continue
        found.append((path, line))
    return found


def clock_path_limits(folder, mode):
    """{clock or '*': limit in ps} from set_max_transition -clock_path in the mode's constraints."""
    limits = {}
    scale = UNITS["ps"]        # the kit's libraries are in ps
    for path, line in statements(os.path.join(folder, f"{mode}.sdc"), set()):
        units = re.match(r"set_cmd_units\b.*-time\s+(\w+)", line)
        if units:
            if units.group(1) not in UNITS:
                layout.fail(f"{path}: time unit {units.group(1)}")
            scale = UNITS[units.group(1)]
        if not line.startswith("set_max_transition") or "-clock_path" not in line:
            continue
        words = re.findall(r"\[[^\]]*\]|\{[^}]*\}|\S+", line)[1:]
        values = [word for word in words if re.fullmatch(r"[\d.]+(e-?\d+)?", word)]
        if not values:
            layout.fail(f"{path}: unparsed line '{line}'")
        value = float(values[0]) * scale
        named = re.search(r"get_clocks\s+\{?([^\]}]*)", line)
        clocks = named.group(1).split() if named else ["*"]
        if not named and "all_clocks" not in line:
            layout.fail(f"{path}: a clock-path slew limit on objects other than clocks: '{line}'")
        for clock in clocks:
            limits[clock] = min(value, limits.get(clock, value))
    return limits


def run():
    parser = argparse.ArgumentParser(description="Slew on every pin of the clock trees, at every mode and corner.")
    parser.add_argument("def_file")
    parser.add_argument("--constraints", default=os.path.join(layout.ROOT, "constraints"))
    parser.add_argument("--modes", nargs="+", default=list(views.MODES), choices=list(views.MODES))
    parser.add_argument("--corners", nargs="+", default=list(views.CORNERS), choices=list(views.CORNERS))
    parser.add_argument("--spef", help="extracted parasitics, with {corner} for the corner's name")
    options = parser.parse_args()

    limits = {mode: clock_path_limits(options.constraints, mode) for mode in options.modes}
    results = views.measure(options.def_file, options.modes, options.corners, options.spef)

    worst = {}
    over = []
    print("mode   corner clock      pins    worst_ps  limit_ps  worst pin")
    for (mode, corner), view in sorted(results.items()):
        per_clock = {}
        for clock, pin, slew in view["slews"]:
            per_clock.setdefault(clock, []).append((slew, pin))
        for clock, slews in sorted(per_clock.items()):
            limit = min((value for name, value in limits[mode].items() if name in (clock, "*")), default=None)
            high = max(slews)
            if limit is not None:
                over += [(slew, pin, mode, corner) for slew, pin in slews if slew > limit]
            limit_text = f"{limit:9.1f}" if limit is not None else f"{'-':>9s}"
            print(f"{mode:6s} {corner:6s} {clock:10s} {len(slews):7d} {high[0]:9.1f} {limit_text}  {high[1]}")
            key = (limit is not None, corner)
            if key not in worst or high[0] > worst[key][0]:
                worst[key] = (high[0], f"{clock}/{mode}/{corner}", limit)

    for slew, pin, mode, corner in sorted(over, reverse=True)[:20]:
        print(f"over the limit: {slew:.1f} ps at {pin} ({mode} {corner})")
    if over:
        print(f"{len(over)} clock pins over their limit")

    limited = [value for (has_limit, _), value in worst.items() if has_limit]
    if limited:
        high = max(limited)
        return layout.verdict("clock_slew", f"{high[0]:.1f}ps({high[1]})", f"<={high[2]:.0f}ps(constraints)",
                              not over)

    print("The constraints set no clock-path slew limit, so the worst slew is shown for information only.")
    if (False, TYPICAL_CORNER) not in worst:
        layout.fail(f"no {TYPICAL_CORNER} session, which the information figure is taken from")
    high = worst[False, TYPICAL_CORNER]
    return layout.verdict("clock_slew", f"{high[0]:.1f}ps({high[1]})",
                          f"none(signoff_{TYPICAL_FIGURE:.0f}ps@{TYPICAL_CORNER})", True, information=True)


if __name__ == "__main__":
    layout.main(run)

#!/usr/bin/env python3
import argparse
import statistics

import layout
import views

SKEW_LIMIT = 60.0
INSERTION_LIMIT = 380.0
MACRO_OFFSET_LIMIT = 15.0
JUDGED_CORNER = "SS"        # insertion and macro offset; skew at every corner


def domains(view):
    found = {}
    for clock, kind, pin, latency in view["sinks"]:
        found.setdefault(clock, {"register": [], "macro": []})[kind].append((latency, pin))
    return found


def run():
    parser = argparse.ArgumentParser(description="Skew and insertion delay of each clock domain, at every corner.")
    parser.add_argument("def_file")
    parser.add_argument("--modes", nargs="+", default=list(views.MODES), choices=list(views.MODES))
    parser.add_argument("--corners", nargs="+", default=list(views.CORNERS), choices=list(views.CORNERS))
    parser.add_argument("--spef", help="extracted parasitics, with {corner} for the corner's name")
    options = parser.parse_args()

    masters, _ = layout.kit()
    cells = layout.standard_cells(layout.Layout(options.def_file), masters)
    macros = sum(1 for cell in cells if cell["class"].startswith(layout.BLOCK))
    results = views.measure(options.def_file, options.modes, options.corners, options.spef)

    problems = []
    worst_skew = None
    worst_insertion = None
    worst_offset = None
    print("mode   corner clock      registers macros  min_ps  max_ps  skew_ps  mean_reg_ps  "
          "macro_offset_ps  parasitics")
    for (mode, corner), view in sorted(results.items()):
        if not view["tree"]:
            problems.append(f"{mode} {corner}: no clock tree (a clock net drives {view['largest_clock_net']} pins)")
        unclocked_macros = [pin for kind, pin in view["unclocked"] if kind == "macro"]
        if unclocked_macros:
            problems.append(f"{mode} {corner}: {len(unclocked_macros)} macro clock pins get no clock, "
                            f"such as {unclocked_macros[0]}")
        sinks = domains(view)
        clocked_macros = 0
        for clock in views.MODES[mode]:
            if clock not in sinks or not sinks[clock]["register"]:
                problems.append(f"{mode} {corner}: {clock} reaches no register")
                continue
            registers = sinks[clock]["register"]
            hung = sinks[clock]["macro"]
            clocked_macros += len(hung)
            every = registers + hung
            low, high = min(every), max(every)
            skew = high[0] - low[0]
            mean = statistics.fmean(latency for latency, _ in registers)

            # Early offset of the macros
            offset = max((mean - latency for latency, _ in hung), default=None)
            offset_text = f"{offset:15.1f}" if offset is not None else f"{'-':>15s}"
            print(f"{mode:6s} {corner:6s} {clock:10s} {len(registers):9d} {len(hung):6d} {low[0]:7.1f} "
                  f"{high[0]:7.1f} {skew:8.1f} {mean:12.1f} {offset_text}  {view['parasitics']}")
            print(f"{'':14s}earliest {low[1]}")
            print(f"{'':14s}latest   {high[1]}")
            if worst_skew is None or skew > worst_skew[0]:
                worst_skew = (skew, f"{clock} {mode} {corner}")
            if corner == JUDGED_CORNER and (worst_insertion is None or high[0] > worst_insertion[0]):
                worst_insertion = (high[0], f"{clock} {mode} {corner}")
            if mode == "func" and corner == JUDGED_CORNER and offset is not None:
                if worst_offset is None or offset > worst_offset[0]:
                    worst_offset = (offset, f"{clock} {mode} {corner}")
        unclocked = sum(1 for kind, _ in view["unclocked"] if kind == "register")
        if unclocked:
            print(f"{mode} {corner}: {unclocked} register clock pins get no clock in this mode")
        if mode == "func" and clocked_macros != macros:
            problems.append(f"{mode} {corner}: {clocked_macros} of the layout's {macros} macros hang on a tree")

    for problem in problems:
        print(f"problem: {problem}")
    if worst_skew is None:
        layout.fail("no clock domain was measured")
    passed = not problems
    passed &= layout.verdict("clock_skew", f"{worst_skew[0]:.1f}ps({worst_skew[1].replace(' ', '/')})",
                             f"<={SKEW_LIMIT:.0f}ps", worst_skew[0] <= SKEW_LIMIT and not problems)
    if JUDGED_CORNER in options.corners:
        passed &= layout.verdict("clock_insertion",
                                 f"{worst_insertion[0]:.1f}ps({worst_insertion[1].replace(' ', '/')})",
                                 f"<={INSERTION_LIMIT:.0f}ps@{JUDGED_CORNER}",
                                 worst_insertion[0] <= INSERTION_LIMIT and not problems)
    if "func" in options.modes and JUDGED_CORNER in options.corners:
        if worst_offset is None:
            layout.fail("no macro hangs on a functional clock")
        passed &= layout.verdict("macro_early_offset",
                                 f"{worst_offset[0]:.1f}ps({worst_offset[1].replace(' ', '/')})",
                                 f"<={MACRO_OFFSET_LIMIT:.0f}ps@{JUDGED_CORNER}",
                                 worst_offset[0] <= MACRO_OFFSET_LIMIT and not problems)
    return passed


if __name__ == "__main__":
    layout.main(run)

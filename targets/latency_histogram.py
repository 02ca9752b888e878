#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import sys


def read(path):
    header = {}
    sinks = []
    with open(path, encoding="utf-8") as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("corner", "mode", "parasitics", "layout"):
                header[fields[0]] = fields[1]
            elif fields[0] == "sink":
                if len(fields) != 5:
                    sys.exit(f"FAIL {path}: unparsed line {line.strip()}")
                sinks.append((fields[1], fields[2], float(fields[4])))
            elif fields[0] not in ("tree", "clock", "slew", "end"):
                sys.exit(f"FAIL {path}: unparsed line {line.strip()}")
    if "corner" not in header or "mode" not in header or not sinks:
        sys.exit(f"FAIL {path}: no corner, mode or sink")
    return header, sinks


def run():
    parser = argparse.ArgumentParser(description="Clock arrival histogram per domain from the clock target's sessions.")
    parser.add_argument("folder", help="folder of the clock target's session files (MODE_CORNER.tsv)")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--bin", type=float, default=10.0, help="bin width in ps")
    options = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(options.folder, f"*_{options.corner}.tsv")))
    if not paths:
        sys.exit(f"FAIL no session file for {options.corner} in {options.folder}")
    for path in paths:
        header, sinks = read(path)
        groups = collections.defaultdict(list)
        for clock, kind, arrival in sinks:
            groups[(clock, "macro" if kind == "macro" else "register")].append(arrival)
        for (clock, kind), arrivals in sorted(groups.items()):
            counts = collections.Counter(int(arrival // options.bin) for arrival in arrivals)
            print(f"{header['mode']} {header['corner']} {clock} {kind}: {len(arrivals)} pins, "
                  f"{min(arrivals):.1f} to {max(arrivals):.1f} ps")
            for index in range(min(counts), max(counts) + 1):
                low = index * options.bin
                print(f"  {low:6.0f} - {low + options.bin:<6.0f} {counts.get(index, 0):6d}")


if __name__ == "__main__":
    run()

#!/usr/bin/env python3
import argparse
import re

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b")


# The kit models only its RVT cells. An LVT or SLVT cell becomes a full copy of the RVT module under its own
# name, specify block included, so that the delays written for that instance can be annotated on it.
def copies(paths, tags):
    lines = ["`timescale 1ns/1ps", ""]
    count = 0
    for path in paths:
        body = None
        with open(path, encoding="utf-8") as models:
            for line in models:
                header = MODULE.match(line)
                if header:
                    body = [line]
                    continue
                if body is None:
                    continue
                body.append(line)
                if line.startswith("endmodule"):
                    text = "".join(body)
                    for tag in tags:
                        lines.append("`celldefine")
                        lines.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{tag} ", 1).rstrip())
                        lines.append("`endcelldefine")
                        lines.append("")
                        count += 1
                    body = None
    return lines, count


def main():
    parser = argparse.ArgumentParser(description="LVT and SLVT cell models with the timing of the RVT model.")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--vt", nargs="+", default=["L", "SL"])
    options = parser.parse_args()
    lines, count = copies(options.models, options.vt)
    if not count:
        raise SystemExit(f"no RVT module in {' '.join(options.models)}")
    with open(options.output, "w", encoding="utf-8") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{options.output}: {count} modules")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib

SCALE = 8  # pixels per bin


def colour(value):
    """Blue at 0, green at 0.5, red at 1 and above."""
    value = max(0.0, min(1.0, value))
    if value < 0.5:
        return (0, int(510 * value), int(255 * (1 - 2 * value)))
    return (int(510 * (value - 0.5)), int(255 * (2 - 2 * value)), 0)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a bin map (CSV of x_um, y_um and values) as a PNG heat map.")
    parser.add_argument("map", help="CSV written by the placement stage")
    parser.add_argument("column", help="value column to draw; 'max' takes the largest value column")
    parser.add_argument("output", help="PNG file to write")
    args = parser.parse_args()

    with open(args.map, newline="", encoding="utf-8") as handle:
        rows = list(csv.DictReader(handle))
    values = [name for name in rows[0] if name not in ("x_um", "y_um")]
    xs = sorted({float(row["x_um"]) for row in rows})
    ys = sorted({float(row["y_um"]) for row in rows})
    grid = {}
    for row in rows:
        if args.column == "max":
            value = max(float(row[name]) for name in values)
        else:
            value = float(row[args.column])
        grid[(xs.index(float(row["x_um"])), ys.index(float(row["y_um"])))] = value

    pixels = []
    for y in reversed(range(len(ys))):
        line = [colour(grid.get((x, y), 0.0)) for x in range(len(xs)) for _ in range(SCALE)]
        pixels.extend([line] * SCALE)
    write_png(args.output, pixels)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# ir_map.py : picture of a rail's static drop from sign-off's IR results
# ============================================================================
"""Draws the static IR drop of one rail as a PNG.

usage: python3 scripts/ir_map.py VOLTAGE_CSV SUPPLY_V OUT.png [--width PIXELS]

VOLTAGE_CSV is the NET.voltage.csv that the sign-off command's ir check
writes (one row per cell supply pin, with its location and voltage). SUPPLY_V
is the rail's ideal voltage (the corner's supply for a power rail, 0 for
ground). Each tile of four by four pixels shows the worst drop of the pins inside it, from dark blue
(no drop) through green and yellow to red (the rail's worst drop). The scale
bar along the bottom runs from 0 to that worst drop, which the script prints.
Exit 2 if the file can't be read or holds no pin.
"""

import argparse
import csv
import struct
import sys
import zlib

import numpy


# ---------------------------------------------------------------- colours
def ramp(value):
    """RGB of a value from 0 to 1: blue, cyan, green, yellow, red."""
    stops = [(0.0, (20, 30, 120)), (0.25, (0, 160, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 220, 30)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# ---------------------------------------------------------------- PNG
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("csv")
    parser.add_argument("supply", type=float)
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--nominal", type=float, default=1.2, help="supply the drop is a share of (the typical corner's)")
    args = parser.parse_args()

    points = []
    try:
        with open(args.csv, newline="") as handle:
            for row in csv.DictReader(handle):
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL ir_map cannot read {args.csv}: {error}")
        return 2
    if not points:
        print(f"FAIL ir_map {args.csv} holds no pin")
        return 2

    data = numpy.array(points)
    drop = numpy.abs(args.supply - data[:, 2])
    x_low, x_high = data[:, 0].min(), data[:, 0].max()
    y_low, y_high = data[:, 1].min(), data[:, 1].max()
    # tiles of four pixels, so that every tile holds some rows of cells
    width = args.width // 4
    height = max(1, int(round(width * (y_high - y_low) / max(x_high - x_low, 1e-9))))
    columns = numpy.minimum(((data[:, 0] - x_low) / (x_high - x_low) * (width - 1)).astype(int), width - 1)
    rows = numpy.minimum(((y_high - data[:, 1]) / (y_high - y_low) * (height - 1)).astype(int), height - 1)

    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (rows, columns), drop)
    scale = drop.max() if drop.max() > 0 else 1.0

    # image with a scale bar below
    tiles = numpy.zeros((height, width, 3))
    for row in range(height):
        for column in range(width):
            if worst[row, column] >= 0:
                tiles[row, column] = ramp(worst[row, column] / scale)
    image = numpy.repeat(numpy.repeat(tiles, 4, axis=0), 4, axis=1)
    bar = numpy.zeros((16, 4 * width, 3))
    for column in range(4 * width):
        bar[4:, column] = ramp(column / (4 * width - 1))
    pixels = numpy.concatenate([image, bar])
    write_png(args.out, pixels)

    worst_mv = 1000 * drop.max()
    print(f"PASS ir_map {args.out}: {len(points)} pins, worst drop {worst_mv:.3f} mV "
          f"({100 * drop.max() / args.nominal:.4f}% of {args.nominal} V), scale 0 to {worst_mv:.3f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())

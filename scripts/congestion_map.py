#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of the global router's overflow
# ============================================================================
"""Draws the gcells that a global route left over capacity, on the die's outline.

usage: python3 scripts/congestion_map.py REPORT DEF MACRO_LEF OUT.png [--width PIXELS]

REPORT is the router's congestion report (one entry per gcell edge over its
adjusted capacity, with its direction, capacity, usage and box). An empty
or missing report means no overflow, and the picture then shows the outline
alone. DEF gives the die and the placed macros, and MACRO_LEF the macros'
sizes. Lanes and SRAMs are drawn grey, horizontal overflow red and vertical
overflow blue, the brighter the more tracks over. Exit 2 if a file can't be
read or an entry of the report can't be parsed.
"""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy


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


# ---------------------------------------------------------------- inputs
ENTRY = re.compile(r"violation type: (Horizontal|Vertical) congestion\n\tsrcs:[^\n]*\n"
                   r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                   r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_report(path):
    if not os.path.exists(path):
        return []
    text = open(path).read()
    entries = [(kind, int(over), *map(float, box)) for kind, _, _, over, *box in ENTRY.findall(text)]
    if len(entries) != text.count("violation type:"):
        raise ValueError(f"{path}: {text.count('violation type:')} entries, {len(entries)} parsed")
    return entries


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and name:
                sizes[name] = tuple(map(float, found.groups()))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    macros = []
    for master, x, y in re.findall(r"- \S+ (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", text):
        if master in sizes:
            width, height = sizes[master]
            macros.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    return die, macros


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("design")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    try:
        entries = read_report(args.report)
        die, macros = read_def(args.design, read_macro_sizes(args.lefs))
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL congestion_map: {error}")
        return 2

    x_low, y_low, x_high, y_high = die
    scale = args.width / (x_high - x_low)
    width = args.width
    height = int(round((y_high - y_low) * scale))
    pixels = numpy.full((height, width, 3), 255.0)

    def paint(box, colour):
        x1, y1, x2, y2 = box
        left = max(0, int((x1 - x_low) * scale))
        right = min(width, max(left + 1, int(round((x2 - x_low) * scale))))
        top = max(0, int((y_high - y2) * scale))
        bottom = min(height, max(top + 1, int(round((y_high - y1) * scale))))
        pixels[top:bottom, left:right] = colour

    for box in macros:
        paint(box, (200, 200, 200))
    worst = max([entry[1] for entry in entries], default=1)
    for kind, over, *box in sorted(entries, key=lambda entry: entry[1]):
        strength = 0.4 + 0.6 * over / worst
        paint(box, (255 * strength, 0, 0) if kind == "Horizontal" else (0, 0, 255 * strength))
    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = (0, 0, 0)
    write_png(args.out, pixels)

    total = sum(entry[1] for entry in entries)
    print(f"PASS congestion_map {args.out}: {len(entries)} gcell edges over capacity by {total} tracks, "
          f"{len(macros)} macros drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# eco_map.py    Picture of the cells that an ECO added and removed
# ==============================================================================
"""Draw the part of a layout that an ECO changed, from the DEF before and
after it: released cells grey, macros dark blue, removed cells light blue,
added gates red and added flip-flops orange. Fill and tap cells are left
out."""

import argparse
import re
import struct
import sys
import zlib

import numpy

SKIPPED = re.compile(r"^sg13g2_(fill|decap|tap)")
COLOURS = {
    "released": (150, 150, 150),
    "macro": (40, 60, 120),
    "removed": (110, 190, 250),
    "added": (230, 40, 40),
    "flop": (250, 160, 0),
}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_sizes(paths):
    """Width and height of every macro in the LEFs, in microns"""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """{name: (master, x, y, orientation)} in microns"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orientation = match.groups()
            cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="DEF of the released layout")
    parser.add_argument("after", help="DEF after the ECO")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=30.0, help="microns around the changed cells")
    parser.add_argument("--width", type=int, default=1400, help="pixels")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    before = read_components(arguments.before)
    after = read_components(arguments.after)
    added = [name for name in after if name not in before and not SKIPPED.match(after[name][0])]
    removed = [name for name in before if name not in after and not SKIPPED.match(before[name][0])]
    if not added and not removed:
        print("eco_map: no cell was added or removed", file=sys.stderr)
        return 1

    def box(cell):
        master, x, y, orientation = cell
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    changed = [box(after[name]) for name in added] + [box(before[name]) for name in removed]
    left = min(b[0] for b in changed) - arguments.margin
    bottom = min(b[1] for b in changed) - arguments.margin
    right = max(b[2] for b in changed) + arguments.margin
    top = max(b[3] for b in changed) + arguments.margin
    scale = arguments.width / (right - left)
    height = max(1, int((top - bottom) * scale))
    pixels = numpy.zeros((height, arguments.width, 3))
    pixels[:, :] = (20, 20, 20)

    def paint(rectangle, colour, outline=False):
        x1 = int((rectangle[0] - left) * scale)
        x2 = int((rectangle[2] - left) * scale)
        y1 = int((top - rectangle[3]) * scale)
        y2 = int((top - rectangle[1]) * scale)
        x1, x2 = max(0, x1), min(arguments.width, max(x2, x1 + 1))
        y1, y2 = max(0, y1), min(height, max(y2, y1 + 1))
        if x1 >= x2 or y1 >= y2:
            return
        if outline:
            pixels[y1:y2, x1] = colour
            pixels[y1:y2, x2 - 1] = colour
            pixels[y1, x1:x2] = colour
            pixels[y2 - 1, x1:x2] = colour
        else:
            pixels[y1:y2, x1:x2] = colour

    for name, cell in after.items():
        if SKIPPED.match(cell[0]) or name in added:
            continue
        colour = COLOURS["macro"] if not cell[0].startswith("sg13g2_") else COLOURS["released"]
        paint(box(cell), colour)
        if not cell[0].startswith("sg13g2_"):
            paint(box(cell), (90, 120, 200), outline=True)
    for name in removed:
        paint(box(before[name]), COLOURS["removed"])
    for name in added:
        kind = "flop" if re.match(r"^sg13g2_s?df", after[name][0]) else "added"
        paint(box(after[name]), COLOURS[kind])

    write_png(arguments.image, pixels)
    print(f"eco_map: {len(added)} cells added, {len(removed)} removed, "
          f"area ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}) um, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())

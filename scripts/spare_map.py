#!/usr/bin/env python3
# ==============================================================================
# spare_map.py    Picture of a level's spare clusters and gate groups
# ==============================================================================
"""Draw a placed or routed level from its DEF: cells grey, flip-flops light
grey, state-unit flip-flops cyan, macros dark blue, spare clusters red and
the state units' gate groups orange. Fill and tap cells are left out."""

import argparse
import re
import sys

import numpy

from eco_map import SKIPPED, read_components, read_sizes, write_png

COLOURS = {
    "cell": (95, 95, 95),
    "flop": (170, 170, 170),
    "state": (60, 200, 220),
    "macro": (40, 60, 120),
    "cluster": (235, 40, 40),
    "group": (250, 160, 0),
}


def kind_of(name, master):
    if name.startswith("spare_c"):
        return "cluster"
    if name.startswith("spare_g"):
        return "group"
    if not master.startswith("sg13g2_"):
        return "macro"
    if re.match(r"^sg13g2_s?df", master):
        return "state" if name.startswith("u_viterbi.g_unit[") else "flop"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", help="DEF of the level")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=900, help="pixels")
    parser.add_argument("--grow", type=float, default=4.0, help="microns added round each spare, to show it")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    cells = read_components(arguments.def_path)
    text = open(arguments.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = arguments.width / (die[2] - die[0])
    height = max(1, int((die[3] - die[1]) * scale))
    pixels = numpy.zeros((height, arguments.width, 3))
    pixels[:, :] = (20, 20, 20)

    def paint(rectangle, colour):
        x1 = max(0, int((rectangle[0] - die[0]) * scale))
        x2 = min(arguments.width, max(int((rectangle[2] - die[0]) * scale), x1 + 1))
        y1 = max(0, int((die[3] - rectangle[3]) * scale))
        y2 = min(height, max(int((die[3] - rectangle[1]) * scale), y1 + 1))
        if x1 < x2 and y1 < y2:
            pixels[y1:y2, x1:x2] = colour

    def box(cell, grow=0.0):
        master, x, y, orientation = cell
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x - grow, y - grow, x + width + grow, y + height + grow

    counts = {}
    order = ("macro", "cell", "flop", "state", "group", "cluster")
    for layer in order:
        for name, cell in cells.items():
            if SKIPPED.match(cell[0]) or kind_of(name, cell[0]) != layer:
                continue
            counts[layer] = counts.get(layer, 0) + 1
            paint(box(cell, arguments.grow if layer in ("group", "cluster") else 0.0), COLOURS[layer])
    if not counts.get("cluster"):
        print("spare_map: %s holds no spare cluster" % arguments.def_path, file=sys.stderr)
        return 1
    write_png(arguments.image, pixels)
    print("spare_map: %s, %d cluster cells, %d group cells, %d x %d pixels"
          % (arguments.image, counts.get("cluster", 0), counts.get("group", 0), arguments.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())

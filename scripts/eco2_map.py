#!/usr/bin/env python3
# ==============================================================================
# eco2_map.py    Picture of a metal-only ECO's spares and nets
# ==============================================================================
"""Draw the part of a layout that a metal-only ECO changed: cells grey,
spares dark green, the spares that the ECO used red, and the changed nets'
new wiring by layer (Metal1 white, Metal2 yellow, Metal3 cyan, Metal4
magenta), from the ECO's final DEF and its net report."""

import argparse
import json
import os
import re
import sys

import numpy

from eco_map import SKIPPED, read_components, read_sizes, write_png

LAYERS = {"Metal1": (235, 235, 235), "Metal2": (240, 220, 40), "Metal3": (40, 220, 240), "Metal4": (230, 60, 230)}


def wire_segments(def_path, nets):
    """(layer, x1, y1, x2, y2) in microns of the named nets' wiring"""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    segments = []
    for net in nets:
        escaped = re.escape(re.sub(r"([\[\]])", r"\\\1", net))
        match = re.search(r"\n\s*- " + escaped + r"\s.*?;", section, re.S)
        if not match:
            raise SystemExit(f"eco2_map: no net {net} in {def_path}")
        for statement in re.split(r"\bNEW\b|\+\s*ROUTED", match.group(0))[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            points = []
            last = None
            for index, word in enumerate(words):
                if word == "(" and index >= 1 and words[index - 1] != "RECT":
                    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
                    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
                    points.append((x, y))
                    last = (x, y)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                segments.append((layer, x1 / units, y1 / units, x2 / units, y2 / units))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", help="the ECO's final DEF")
    parser.add_argument("cones", help="the ECO's report of cones and spares")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=40.0, help="microns around the changed part")
    parser.add_argument("--width", type=int, default=1400, help="pixels")
    arguments = parser.parse_args()

    report = json.load(open(arguments.cones))
    used = set()
    for fix in report["patch"]:
        if "spare" in fix:
            used.add(fix["spare"])
        for spare in fix.get("spares", []):
            used.add(spare["instance"])
    sizes = read_sizes(arguments.lef)
    cells = read_components(arguments.def_path)
    # A tie net that lost its last load is gone from the DEF, as the splice's
    # net report says.
    nets_report = os.path.join(os.path.dirname(arguments.cones), "eco2_nets.json")
    removed = set()
    if os.path.exists(nets_report):
        removed = {entry["net"] for entry in json.load(open(nets_report)) if entry.get("removed")}
    segments = wire_segments(arguments.def_path, [net for net in report["reroute"] if net not in removed])

    def box(cell):
        master, x, y, orientation = cell
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    xs = [value for segment in segments for value in (segment[1], segment[3])] + \
         [value for name in used for value in (box(cells[name])[0], box(cells[name])[2])]
    ys = [value for segment in segments for value in (segment[2], segment[4])] + \
         [value for name in used for value in (box(cells[name])[1], box(cells[name])[3])]
    left, right = min(xs) - arguments.margin, max(xs) + arguments.margin
    bottom, top = min(ys) - arguments.margin, max(ys) + arguments.margin
    scale = arguments.width / (right - left)
    height = max(1, int((top - bottom) * scale))
    pixels = numpy.zeros((height, arguments.width, 3))
    pixels[:, :] = (20, 20, 20)

    def paint(x0, y0, x1, y1, colour, thickness=0):
        a = int((min(x0, x1) - left) * scale) - thickness
        b = int((max(x0, x1) - left) * scale) + thickness + 1
        c = int((top - max(y0, y1)) * scale) - thickness
        d = int((top - min(y0, y1)) * scale) + thickness + 1
        a, b = max(0, a), min(arguments.width, b)
        c, d = max(0, c), min(height, d)
        if a < b and c < d:
            pixels[c:d, a:b] = colour

    for name, cell in cells.items():
        if SKIPPED.match(cell[0]) or cell[0] not in sizes:
            continue
        colour = (30, 110, 50) if name.startswith("spare_") else (110, 110, 110)
        paint(*box(cell), colour)
    for name in used:
        paint(*box(cells[name]), (230, 40, 40))
    for layer, x0, y0, x1, y1 in segments:
        paint(x0, y0, x1, y1, LAYERS.get(layer, (255, 255, 255)), thickness=1)

    write_png(arguments.image, pixels)
    print(f"eco2_map: {len(used)} spares used, {len(report['reroute'])} nets, {len(segments)} wire segments, "
          f"area ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}) um, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())

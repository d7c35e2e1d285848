#!/usr/bin/env python3
# ==============================================================================
# fill_shapes.py    Metal fill near signal wires, for extraction
# ==============================================================================

import argparse
import re
import sys
import time

import klayout.db as db

FILLER = 22

# GDS layer and the extraction rules' metal number of each routing layer
METALS = {"Metal1": (8, 1), "Metal2": (10, 2), "Metal3": (30, 3), "Metal4": (50, 4), "Metal5": (67, 5),
          "TopMetal1": (126, 6), "TopMetal2": (134, 7)}


def fail(message):
    print(f"FAIL fill shapes: {message}")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser(description="Fill shapes within coupling reach of a level's signal wires.")
    parser.add_argument("--gds", required=True, help="the level's final GDS, with its fill")
    parser.add_argument("--wires", help="signal wire boxes, 'LAYER x0 y0 x1 y1' in database units; without it every shape is kept")
    parser.add_argument("--rules", required=True, help="the extraction rules")
    parser.add_argument("--def", dest="design", required=True, help="the level's DEF, for its routing tracks")
    parser.add_argument("--tracks", type=int, default=10, help="the extractor's lateral context in tracks (-cc_model)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# The largest spacing that any table of a metal's patterns lists. Every
# coupling table belongs to the lower metal of a pair (same-layer neighbours,
# the planes below and above, and diagonal neighbours on the metals above).
def table_reach(rules):
    found = {}
    metal = None
    with open(rules) as file:
        for line in file:
            heading = re.match(r"Metal (\d+) (OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
            if heading:
                metal = int(heading.group(1))
                continue
            if line.startswith("Metal "):
                metal = None
                continue
            words = line.split()
            if metal and len(words) == 4:
                try:
                    spacing = float(words[0])
                except ValueError:
                    continue
                found[metal] = max(found.get(metal, 0.0), spacing)
    missing = [name for name, (_, number) in METALS.items() if number not in found]
    if missing:
        fail(f"the rules give no coupling table for {', '.join(missing)}")
    return found


# The largest track step of each routing layer in the DEF
def track_steps(design):
    steps = {}
    with open(design) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["TRACKS"] and "STEP" in words and "LAYER" in words:
                name = words[words.index("LAYER") + 1]
                step = int(words[words.index("STEP") + 1])
                steps[name] = max(steps.get(name, 0), step)
            elif words[:1] == ["COMPONENTS"]:
                break
    missing = [name for name in METALS if name not in steps]
    if missing:
        fail(f"{design} has no tracks on {', '.join(missing)}")
    return steps


def main():
    args = arguments()
    started = time.time()
    tables = table_reach(args.rules)
    steps = track_steps(args.design)

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} does not read: {error}")
    top = layout.top_cell()
    if layout.dbu != 0.001:
        fail(f"{args.gds} has a database unit of {layout.dbu} um, the DEF's is 0.001")

    # The level's own fill stands in its top cell. A GDS without it, such as
    # the merge before fill, would still show the lanes' fill from the top.
    own = sum(top.shapes(index).size() for index in
              (layout.find_layer(number, FILLER) for number, _ in METALS.values()) if index is not None)
    if not own:
        fail(f"the top cell {top.name} of {args.gds} holds no metal fill of its own on datatype {FILLER}")

    # signal wires
    wires = {name: db.Region() for name in METALS}
    count = 0
    if args.wires:
        with open(args.wires) as file:
            for line in file:
                words = line.split()
                if len(words) != 5 or words[0] not in wires:
                    fail(f"{args.wires}: unread line '{line.strip()}'")
                wires[words[0]].insert(db.Box(*[int(value) for value in words[1:]]))
                count += 1
        if not count:
            fail(f"{args.wires} holds no wires")

    # Fill is every shape on the filler datatype, in the top cell and in the
    # cells below it, such as the lanes seen from the top.
    # A fill shape is kept when it lies, in the plane, within the reach of a
    # signal wire on any metal: the larger of the two metals' lateral
    # context (the extractor looks that many tracks aside) and the lower
    # metal's largest table spacing. The extractor finds neither neighbours
    # nor planes further away, so the shapes left out change no signal net.
    def reach(name, other):
        lower = min(METALS[name][1], METALS[other][1])
        lateral = args.tracks * max(steps[name], steps[other])
        return max(lateral, int(round(tables[lower] / layout.dbu)))

    rows = []
    kept_shapes = []
    grown = {}
    for name, (number, metal) in METALS.items():
        index = layout.find_layer(number, FILLER)
        fill = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        fill.merged_semantics = False
        reachable = db.Region()
        for other, (_, other_metal) in METALS.items():
            if wires[other].is_empty():
                continue
            space = reach(name, other)
            if (other, space) not in grown:
                grown[(other, space)] = wires[other].sized(space)
            reachable += grown[(other, space)]
        kept = fill.interacting(reachable) if args.wires else fill
        odd = [polygon for polygon in kept.each() if not polygon.is_box()]
        if odd:
            fail(f"{len(odd)} {name} fill shapes are not rectangles, such as {odd[0]}")
        kept_shapes += [(name, polygon.bbox()) for polygon in kept.each()]
        rows.append((name, fill.count(), kept.count(), wires[name].count(), reach(name, name) * layout.dbu))

    total = sum(row[1] for row in rows)
    if not total:
        fail(f"{args.gds} holds no metal fill on datatype {FILLER}")
    with open(args.out, "w") as file:
        for name, box in kept_shapes:
            file.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")

    print(f"{'layer':10s} {'fill':>9s} {'kept':>9s} {'left out':>9s} {'wires':>9s} {'reach um':>9s}")
    for name, fill, kept, wire_count, space in rows:
        print(f"{name:10s} {fill:9d} {kept:9d} {fill - kept:9d} {wire_count:9d} {space:9.2f}")
    kept_total = sum(row[2] for row in rows)
    print(f"fill shapes: {kept_total} of {total} kept from {args.gds}, {time.time() - started:.0f} s")
    print(f"figure fill_total {total}")
    print(f"figure fill_kept {kept_total}")


if __name__ == "__main__":
    main()

# ==============================================================================
# metal_fill.py    Density fill for a merged GDS
# ==============================================================================

# Usage: python3 metal_fill.py --source IN.gds --plan PLAN.json --out OUT.gds
# [--threads N]. The plan names the keep-outs, where nothing is drawn below
# TopMetal2, and may hold a layer's fill to zones. Every size and space comes
# from the kit's DRC rule values, read at run time.

import argparse
import json
import math
import multiprocessing
import os
import sys
import time

import klayout.db as db


def fail(message):
    print(f"stage stopped: {message}")
    sys.exit(1)


arguments = argparse.ArgumentParser()
arguments.add_argument("--source", required=True)
arguments.add_argument("--plan", required=True)
arguments.add_argument("--out", required=True)
arguments.add_argument("--threads", type=int, default=1)
options = arguments.parse_args()

started = time.time()
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
with open(os.path.join(kit, "sg13g2_tech_default.json")) as file:
    rules = json.load(file)["drc_rules"]
with open(options.plan) as file:
    fill_plan = json.load(file)

# ------------------------------------------------------------------------------
# Layers and rules
# ------------------------------------------------------------------------------

FILLER = 22

# name: (GDS layer, tiles (x, y[, space]) by pass, space between tiles where a
# tile names none and at tile borders, space to drawn shapes, minimum
# spacing of the routing layer)
# Metal tiles go from the kit's fill size down to squares of the fill's
# minimum width (1 um, M1Fil.a1 of the extra rules), all at the minimum
# space between fill shapes (M1Fil.b, as far as the space to drawn metal),
# since the kit's wider tile space leaves Metal2 and Metal3 under 35%.
metal_tiles = [(rules["MFil_size_x"], rules["MFil_size_y"], rules["MFil_c"]), (rules["MFil_size_y"], rules["MFil_size_x"], rules["MFil_c"]),
               (rules["MFil_a_w"], rules["MFil_a_w"], rules["MFil_c"]), (1.0, 1.0, rules["MFil_c"])]
layers = {
    "Activ":     (1, [(rules["AFil_a"], rules["AFil_a"]), (rules["AFil_size_x"], rules["AFil_size_y"]),
                      (rules["AFil_a1"] * 2, rules["AFil_a1"] * 2)],
                  rules["AFil_space"], max(rules["AFil_c"], rules["AFil_c1"], rules["AFil_d"], rules["AFil_i"]), None),
    "Metal1":    (8, metal_tiles, rules["MFil_space"], rules["MFil_c"], rules["M1_b"]),
    "Metal2":    (10, metal_tiles, rules["MFil_space"], rules["MFil_c"], rules["Mn_b"]),
    "Metal3":    (30, metal_tiles, rules["MFil_space"], rules["MFil_c"], rules["Mn_b"]),
    "Metal4":    (50, metal_tiles, rules["MFil_space"], rules["MFil_c"], rules["Mn_b"]),
    "Metal5":    (67, metal_tiles, rules["MFil_space"], rules["MFil_c"], rules["Mn_b"]),
    "TopMetal1": (126, [(rules["TM1Fil_size_x"], rules["TM1Fil_size_y"]), (rules["TM1Fil_a"], rules["TM1Fil_a"])],
                  rules["TM1Fil_space"], rules["TM1Fil_c"], rules["TM1_b"]),
    "TopMetal2": (134, [(rules["TM2Fil_a1"], rules["TM2Fil_a1"]), (rules["TM2Fil_a"], rules["TM2Fil_a"])],
                  rules["TM2Fil_space"], rules["TM2Fil_c"], rules["TM2_b"]),
}
largest = {"Activ": rules["AFil_a"], "TopMetal1": rules["TM1Fil_a1"], "TopMetal2": rules["TM2Fil_a1"]}
below_top = [name for name in layers if name != "TopMetal2"]
tile_size = 200.0

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(options.source)
top = layout.top_cell()
dbu = layout.dbu
outline = top.bbox()


def units(value):
    return int(round(value / dbu))


def boxes(values):
    return db.Region([db.Box(*[units(value) for value in box]) for box in values])


keepouts = boxes(fill_plan.get("keepouts", []))
for name in fill_plan.get("unfilled", []):
    if name not in layers:
        fail(f"the plan leaves {name} unfilled, which is not a fill layer")
    del layers[name]
zones = {name: boxes(values) for name, values in fill_plan.get("zones", {}).items()}
for name in zones:
    if name not in layers:
        fail(f"the plan names a zone on {name}, which is not filled")

# Every instance is a cell outline that Activ fill stays off. A macro (any
# cell that is not the kit's standard cell) also keeps every other layer
# that it draws on to itself, so that no fill lands inside an SRAM or a lane.
index = {name: layout.layer(number, 0) for name, (number, *_) in layers.items()}
outlines = db.Region()
instances = 0
macros = {name: db.Region() for name in layers}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA") or cell.bbox().empty():
        continue
    box = instance.bbox()
    outlines.insert(box)
    instances += 1
    if cell.name.startswith("sg13g2_"):
        continue
    for name, layer in index.items():
        if not cell.begin_shapes_rec(layer).at_end() or not cell.begin_shapes_rec(layout.layer(layers[name][0], FILLER)).at_end():
            macros[name].insert(box)
outlines.merge()
print(f"fill: {top.name}, {instances} cell outlines, macros on {', '.join(name for name, region in macros.items() if not region.is_empty())}")


# Global density as the kit's deck counts it, drawn and fill shapes over the
# outline, read hierarchically.
store = db.DeepShapeStore()


def density(number):
    shapes = db.Region(top.begin_shapes_rec(layout.layer(number, 0)), store)
    shapes += db.Region(top.begin_shapes_rec(layout.layer(number, FILLER)), store)
    return shapes.merged().area() / outline.area()


reported = {"GatPoly": 5, "Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
            "TopMetal1": 126, "TopMetal2": 134}


# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Each layer is filled tile by tile. A tile's free area is its box less the
# drawn shapes grown by the space to drawn shapes, less keep-outs and macros,
# and within the layer's zones if the plan has any. Tiles then fill it pass
# by pass, largest first, each later pass in what the earlier ones left.
# Tile boxes are shrunk by half a fill space, so that fill in neighbouring
# tiles keeps its space.
# A free rectangle on the top metals takes rows and columns of tiles
# stretched to fit it, as large as the rules allow, since a fixed tile
# leaves much of a narrow zone empty.
fitted = {"TopMetal1": (rules["TM1Fil_a1"], rules["TM1Fil_a"]), "TopMetal2": (rules["TM2Fil_a1"], rules["TM2Fil_a"])}
grid = units(0.005)


def spread(low, high, largest, smallest, space):
    count = math.ceil((high - low + space) / (largest + space))
    while count > 0 and ((high - low + space) // count - space) // grid * grid < smallest:
        count -= 1
    if count == 0:
        return []
    size = min(largest, ((high - low + space) // count - space) // grid * grid)
    return [(low + index * (size + space), low + index * (size + space) + size) for index in range(count)]


def fit(box, largest, smallest, space):
    columns = spread(box.left, box.right, units(largest), units(smallest), units(space))
    rows = spread(box.bottom, box.top, units(largest), units(smallest), units(space))
    return [db.Box(x0, y0, x1, y1) for x0, x1 in columns for y0, y1 in rows]


def fill_layer(name):
    number, tiles, space, to_drawn, routing_space = layers[name]
    layer = index[name]
    target = layout.layer(number, FILLER)
    scratch = layout.create_cell("FILL_SCRATCH")
    trial = layout.create_cell("FILL_TRIAL")
    masters = []
    for width, height, *tile_space in tiles:
        tile_space = tile_space[0] if tile_space else space
        master = layout.create_cell(f"FILL_{name}_{width}x{height}")
        half = units(tile_space) // 2
        master.shapes(target).insert(db.Box(half, half, half + units(width), half + units(height)))
        masters.append((master, db.Box(0, 0, units(width) + 2 * half, units(height) + 2 * half), tile_space))
    blocked = macros[name].sized(units(to_drawn))
    if name in below_top:
        blocked += keepouts.sized(units(to_drawn))
    if name == "Activ":
        blocked += outlines.sized(units(to_drawn))
    # Zones are obstructions in the abstract. The router keeps the layer's
    # spacing from them, so fill keeps the rest of its space to drawn
    # shapes inside them.
    allowed_zone = None
    if name in zones:
        allowed_zone = zones[name].sized(-units(to_drawn - routing_space))
    step = units(tile_size)
    for x in range(outline.left, outline.right, step):
        for y in range(outline.bottom, outline.top, step):
            tile = db.Box(x, y, min(x + step, outline.right), min(y + step, outline.top))
            inner = db.Region(tile.enlarged(-units(space) // 2, -units(space) // 2))
            if allowed_zone is not None:
                inner &= allowed_zone
            inner -= blocked
            if inner.is_empty():
                continue
            reach = tile.enlarged(units(to_drawn) + 1, units(to_drawn) + 1)
            drawn = db.Region(top.begin_shapes_rec_overlapping(layer, reach))
            free = inner - drawn.sized(units(to_drawn))
            # The outline's edge keeps a space to whatever the next level
            # draws beside it.
            free &= db.Region(outline.enlarged(-units(to_drawn), -units(to_drawn)))
            if name in fitted:
                free.merge()
                rectangles = db.Region([polygon for polygon in free.each() if polygon.is_box()])
                for polygon in rectangles.each():
                    for box in fit(polygon.bbox(), *fitted[name], space):
                        scratch.shapes(target).insert(box)
                free -= rectangles
            # The footprints hold half a fill space round each tile. The free
            # area grown by that much can close a gap across a narrow wire,
            # so only tiles that lie inside the free area itself are kept.
            for master, footprint, tile_space in masters:
                if free.is_empty():
                    break
                free.merge()
                trial.fill_region(free.sized(units(tile_space) // 2), master.cell_index(), footprint, None)
                placed = db.Region(trial.begin_shapes_rec(target)).inside(free)
                trial.clear()
                scratch.shapes(target).insert(placed)
                free -= placed.sized(units(tile_space))
            tile_fill = db.Region(scratch.begin_shapes_rec_overlapping(target, tile))
            if not (tile_fill & (drawn.sized(units(to_drawn) - 1) + blocked)).is_empty():
                raise RuntimeError(f"{name} fill within {to_drawn} um of a drawn shape near {tile}")
    shapes = db.Region(scratch.begin_shapes_rec(target))
    return name, [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in shapes.each())]


# Layers are filled side by side, each in a process of its own that shares
# the layout read above.
before = {name: density(number) for name, number in reported.items()}
filled = {}
with multiprocessing.get_context("fork").Pool(max(1, options.threads)) as pool:
    for name, found in pool.imap_unordered(fill_layer, layers):
        target = top.shapes(layout.layer(layers[name][0], FILLER))
        for box in found:
            target.insert(db.Box(*box))
        filled[name] = len(found)
        print(f"fill: {name} done, {len(found)} shapes, {time.time() - started:.0f} s", flush=True)

# ------------------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------------------

# No fill shape may exceed the rules' largest fill width, which happens only
# if two shapes merge.
for name, (number, *_) in layers.items():
    merged = db.Region(top.shapes(layout.layer(number, FILLER))).merged()
    limit = largest.get(name, rules["MFil_a2"])
    too_big = [polygon for polygon in merged.each() if max(polygon.bbox().width(), polygon.bbox().height()) * dbu > limit + 0.001]
    if too_big:
        fail(f"{len(too_big)} {name} fill shapes merge past {limit} um, such as {too_big[0].bbox()}")
    if name in below_top and not (merged & keepouts).is_empty():
        fail(f"{name} fill inside a keep-out")
    if name in zones and not (merged - zones[name]).is_empty():
        fail(f"{name} fill outside its zones")

print(f"{'layer':10s} {'shapes':>8s} {'before':>8s} {'after':>8s}")
for name, number in reported.items():
    print(f"{name:10s} {filled.get(name, 0):8d} {100 * before[name]:7.2f}% {100 * density(number):7.2f}%")
layout.write(options.out)
print(f"fill: {options.out} in {time.time() - started:.0f} s")

#!/usr/bin/env python3
# ==============================================================================
# lane_pins.py    Lane abstract against the lane's GDS
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db

# The kit's GDS numbers: drawn metal, pin shapes and pin labels on each
# routing layer, and the vias between them. The DRC and LVS decks read the
# pin shapes on datatype 2 and the labels on datatype 25.
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
VIAS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2")
DRAWN, PIN, LABEL = 0, 2, 25


def arguments():
    parser = argparse.ArgumentParser(description="Check the lane's abstract against its GDS.")
    parser.add_argument("--lef", default="build/fse_lane/views/fse_lane.lef")
    parser.add_argument("--gds", default="build/fse_lane/final.gds")
    parser.add_argument("--cell", default="fse_lane")
    return parser.parse_args()


# ------------------------------------------------------------------- abstract
def read_lef(path, cell, dbu):
    """Pin shapes {name: [(layer, box)]} and obstructions {layer: region} of one macro."""
    pins, obstructions = {}, {}
    inside, pin, layer, in_obs = False, None, None, False
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == cell
        elif not inside:
            continue
        elif words[0] == "PIN":
            pin = words[1]
            pins.setdefault(pin, [])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin, layer = None, None
        elif words[0] == "OBS":
            in_obs, layer = True, None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs, layer = False, None
        elif words[0] == "LAYER" and (pin or in_obs):
            layer = words[1]
        elif words[0] == "RECT" and layer:
            values = [float(word) for word in words[1:5]]
            box = db.Box(*[round(value / dbu) for value in values])
            if in_obs:
                obstructions.setdefault(layer, db.Region()).insert(box)
            elif pin:
                pins[pin].append((layer, box))
        elif words[0] == "POLYGON" and layer:
            raise SystemExit(f"FAIL lane pins: {path} holds a POLYGON, which this check does not read")
    return pins, obstructions


# ------------------------------------------------------------------- layout
def extract(layout, top):
    """Nets of the drawn metal stack, named by the pin labels."""
    extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    layers = {}
    for name in STACK:
        number = METALS.get(name, VIAS.get(name))
        layers[name] = extraction.make_layer(layout.layer(number, DRAWN), name)
    for name, number in METALS.items():
        pins = extraction.make_layer(layout.layer(number, PIN), name + ".pin")
        labels = extraction.make_text_layer(layout.layer(number, LABEL), name + ".label")
        layers[name + ".pin"] = pins
        extraction.connect(layers[name])
        extraction.connect(pins)
        extraction.connect(layers[name], pins)
        extraction.connect(pins, labels)
    for lower, via, upper in zip(STACK[0::2], STACK[1::2], STACK[2::2]):
        extraction.connect(layers[via])
        extraction.connect(layers[lower], layers[via])
        extraction.connect(layers[via], layers[upper])
    extraction.extract_netlist()
    return extraction, layers


def main():
    args = arguments()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell)
    if top is None:
        print(f"FAIL lane pins: {args.gds} has no cell {args.cell}")
        return 1
    dbu = layout.dbu
    pins, obstructions = read_lef(args.lef, args.cell, dbu)
    if not pins:
        print(f"FAIL lane pins: {args.lef} has no pins of {args.cell}")
        return 1
    extraction, layers = extract(layout, top)
    failed = 0

    # Every LEF pin shape lies on the GDS pin shapes of one net, and that net
    # carries a label of the pin's name.
    shapes = 0
    drawn_pins = {layer: db.Region(top.begin_shapes_rec(layout.layer(number, PIN))) for layer, number in METALS.items()}
    for name, ports in sorted(pins.items()):
        for layer, box in ports:
            shapes += 1
            where = f"{name} {layer} ({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"
            if layer not in METALS:
                print(f"FAIL pin {where}: not a routing layer")
                failed += 1
                continue
            covered = drawn_pins[layer] & db.Region(box)
            if (db.Region(box) - covered).area() > 0:
                print(f"FAIL pin {where}: not inside the GDS pin shapes of {layer}")
                failed += 1
                continue
            net = extraction.probe_net(layers[layer + ".pin"], box.center())
            named = net.name if net is not None else None
            labels = set(named.split(",")) if named else set()
            if name not in labels:
                print(f"FAIL pin {where}: the GDS pin shape there is on net {named or 'without a label'}")
                failed += 1

    # Every piece of GDS metal on a layer lies under the LEF's obstructions
    # or its pin shapes there.
    for layer, number in METALS.items():
        metal = db.Region(top.begin_shapes_rec(layout.layer(number, DRAWN))).merged()
        covered = obstructions.get(layer, db.Region()).dup()
        for ports in pins.values():
            for port_layer, box in ports:
                if port_layer == layer:
                    covered.insert(box)
        open_metal = metal - covered
        if not open_metal.is_empty():
            box = open_metal.bbox()
            print(f"FAIL obstruction {layer}: {open_metal.count()} pieces of GDS metal, {open_metal.area() * dbu * dbu:.3f} um2, "
                  f"outside the LEF's obstructions and pins, within ({box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                  f"{box.right * dbu:.3f} {box.top * dbu:.3f})")
            failed += 1
        else:
            print(f"PASS obstruction {layer}: {metal.count()} pieces of GDS metal, all under the LEF's obstructions or pins")

    print(f"{'PASS' if not failed else 'FAIL'} pins: {shapes} LEF pin shapes of {len(pins)} pins against {args.gds}, "
          f"{failed} faults")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

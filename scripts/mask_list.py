#!/usr/bin/env python3
# ==============================================================================
# mask_list.py    Shapes changed per mask layer between two GDS
# ==============================================================================

import argparse
import json
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

CHANGEABLE = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4")
HELD = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
EXAMPLES = 20


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

def read_layer_names(path):
    """{(layer, datatype): name} and {layer: family} from a KLayout layer properties file"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError("cannot read the layer properties %s: %s" % (path, error))
    names = {}
    families = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].strip().partition("/")
        if not (layer.isdigit() and datatype.isdigit()):
            continue
        names[(int(layer), int(datatype))] = name
        families.setdefault(int(layer), name.split(".")[0])
    if not names:
        raise InputError("no layer with a GDS number in %s" % path)
    return names, families


def classify(family):
    if family in CHANGEABLE:
        return "metal"
    if family in HELD:
        return "held"
    return "base"


# ------------------------------------------------------------------------------
# Layout contents
# ------------------------------------------------------------------------------

class Contents:
    """Shapes per cell and layer, placements per cell and flattened counts of one GDS"""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError("no file %s" % path)
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise InputError("cannot read %s: %s" % (path, error))
        self.dbu = layout.dbu
        layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
                  for index in layout.layer_indexes()}
        self.layers = set(layers.values())
        self.tops = sorted(cell.name for cell in layout.top_cells())
        self.order = [layout.cell(index).name for index in layout.each_cell_top_down()]
        if len(set(self.order)) != len(self.order):
            raise InputError("%s holds two cells of the same name" % path)

        # Every shape but text is compared as its polygon, so a box and the
        # same rectangle drawn as a polygon or path count as one shape.
        self.shapes = {}
        self.records = {}
        for cell in layout.each_cell():
            own = {}
            for index, key in layers.items():
                shapes = cell.shapes(index)
                if shapes.is_empty():
                    continue
                own[key] = Counter(shape.text if shape.is_text() else shape.polygon for shape in shapes.each())
            self.shapes[cell.name] = own
            records = Counter()
            for instance in cell.each_inst():
                records[instance_key(layout, instance)] += 1
            self.records[cell.name] = records

        # flattened shape count of every cell, lowest first
        self.flat = {}
        for name in reversed(self.order):
            counts = Counter({key: sum(found.values()) for key, found in self.shapes[name].items()})
            for record, multiple in self.records[name].items():
                for key, count in self.flat[record[0]].items():
                    counts[key] += count * multiple * record_size(record)
            self.flat[name] = counts

        self.placements = placements(self.order, self.tops, self.records)


def instance_key(layout, instance):
    name = layout.cell(instance.cell_index).name
    trans = str(instance.cplx_trans) if instance.is_complex() else str(instance.trans)
    array = None
    if instance.is_regular_array():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb)
    return (name, trans, array)


def record_size(record):
    return record[2][2] * record[2][3] if record[2] else 1


def placements(order, tops, records):
    count = Counter({name: 1 for name in tops})
    for name in order:
        if not count[name]:
            continue
        for record, multiple in records.get(name, {}).items():
            count[record[0]] += count[name] * multiple * record_size(record)
    return count


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def describe(item):
    return str(item) if isinstance(item, db.Polygon) else "text %s" % item


def compare(old, new):
    """Per layer and per cell, the shapes in one file alone, counted in the cells and as placed.

    A cell that both files hold and reach through the same placements is
    compared shape by shape. A placement in one file alone counts every shape
    of the cell that it places, flattened from that file.
    """
    removed_records = {}
    added_records = {}
    common_records = {}
    names = sorted(set(old.shapes) | set(new.shapes))
    for name in names:
        before = old.records.get(name, Counter())
        after = new.records.get(name, Counter())
        removed_records[name] = before - after
        added_records[name] = after - before
        common_records[name] = before & after

    common_tops = sorted(set(old.tops) & set(new.tops))
    order = [name for name in new.order if name in old.shapes]
    common = placements(order, common_tops, common_records)

    layers = defaultdict(lambda: {"in_cells": [0, 0], "as_placed": [0, 0], "cells": {}})
    cells = {}

    def account(cell, key, side, count, times, examples=()):
        row = layers[key]
        row["in_cells"][side] += count
        row["as_placed"][side] += count * times
        entry = row["cells"].setdefault(cell, {"placements": times, "removed": 0, "added": 0, "examples": []})
        entry["removed" if side == 0 else "added"] += count
        for item in examples:
            if len(entry["examples"]) < EXAMPLES:
                entry["examples"].append(("removed " if side == 0 else "added ") + describe(item))

    for name in names:
        times = common[name]
        if not times:
            continue
        before = old.shapes.get(name, {})
        after = new.shapes.get(name, {})
        for key in set(before) | set(after):
            gone = before.get(key, Counter()) - after.get(key, Counter())
            came = after.get(key, Counter()) - before.get(key, Counter())
            if gone:
                account(name, key, 0, sum(gone.values()), times, list(gone)[:EXAMPLES])
            if came:
                account(name, key, 1, sum(came.values()), times, list(came)[:EXAMPLES])
        moved = []
        for side, records, contents in ((0, removed_records[name], old), (1, added_records[name], new)):
            for record, multiple in records.items():
                moved.append({"side": "removed" if side == 0 else "added", "cell": record[0], "trans": record[1],
                              "array": list(record[2]) if record[2] else None, "count": multiple})
                for key, count in contents.flat[record[0]].items():
                    account(name, key, side, count * multiple * record_size(record), times)
        if moved:
            cells[name] = {"placements": times, "placements_changed": moved}

    # a top cell that one file alone holds counts whole
    for side, contents, others in ((0, old, new), (1, new, old)):
        for name in contents.tops:
            if name not in others.tops:
                for key, count in contents.flat[name].items():
                    account(name, key, side, count, 1)

    reached_old = {name for name in old.shapes if old.placements[name]}
    reached_new = {name for name in new.shapes if new.placements[name]}
    unplaced = sorted((set(old.shapes) - reached_old) | (set(new.shapes) - reached_new))
    return layers, cells, unplaced


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def layer_rows(old, new, layers, names, families):
    rows = []
    for key in sorted(old.layers | new.layers | set(layers)):
        family = families.get(key[0], "")
        kind = classify(family)
        row = layers.get(key, {"in_cells": [0, 0], "as_placed": [0, 0], "cells": {}})
        changed = sum(row["in_cells"]) + sum(row["as_placed"]) > 0
        verdict = "same"
        if changed:
            verdict = "changed" if kind == "metal" else "FAIL %s layer" % kind
        rows.append({
            "layer": key[0], "datatype": key[1],
            "name": names.get(key) or ("%s.%d" % (family, key[1]) if family else "unnamed"),
            "family": family, "class": kind, "verdict": verdict,
            "in_cells": {"removed": row["in_cells"][0], "added": row["in_cells"][1]},
            "as_placed": {"removed": row["as_placed"][0], "added": row["as_placed"][1]},
            "cells": row["cells"],
        })
    return rows


def write_table(path, arguments, old, new, rows, cells, unplaced, faults, seconds):
    lines = ["# generated by scripts/mask_list.py from %s and %s" % (arguments.old, arguments.new),
             "",
             "Release %s against release %s, %s." % (arguments.new_name, arguments.old_name, arguments.label),
             "Shapes are counted once in the cell that holds them (in cells) and once per placement",
             "of that cell in the top cell (as placed). A cell placement that one file alone holds",
             "counts every shape of the placed cell, in the cell that places it.",
             ""]
    header = ("layer", "name", "class", "in cells -", "in cells +", "placed -", "placed +", "result")
    table = [header]
    for row in rows:
        table.append(("%d/%d" % (row["layer"], row["datatype"]), row["name"], row["class"],
                      str(row["in_cells"]["removed"]), str(row["in_cells"]["added"]),
                      str(row["as_placed"]["removed"]), str(row["as_placed"]["added"]), row["verdict"]))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for index, line in enumerate(table):
        lines.append("  ".join(text.ljust(width) if column < 3 or column == 7 else text.rjust(width)
                               for column, (text, width) in enumerate(zip(line, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))

    changed = [row for row in rows if row["verdict"] != "same"]
    if changed:
        lines += ["", "Changes by layer and cell:"]
        for row in changed:
            for cell, entry in sorted(row["cells"].items()):
                lines.append("  %-20s %-24s placed %4d   -%d +%d"
                             % (row["name"], cell, entry["placements"], entry["removed"], entry["added"]))
    if cells:
        lines += ["", "Cells whose placements changed:"]
        for name, entry in sorted(cells.items()):
            by_cell = Counter()
            for record in entry["placements_changed"]:
                by_cell[(record["side"], record["cell"])] += record["count"]
            text = ", ".join("%s %d %s" % (side, count, cell) for (side, cell), count in sorted(by_cell.items()))
            lines.append("  %-24s placed %4d   %s" % (name, entry["placements"], text))
    if unplaced:
        lines += ["", "Cells that a file holds without placing them, which reach no mask there: %s" % ", ".join(unplaced)]
    lines += ["", "Cells: %d and %d. Read and compared in %.1f s." % (len(old.shapes), len(new.shapes), seconds)]
    lines += [""] + (["FAIL %s" % fault for fault in faults] or ["PASS: only Metal1 to Metal4 and Via1 to Via3 differ"])
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the shapes that differ per GDS layer between two layouts.")
    parser.add_argument("old", help="GDS of the earlier release")
    parser.add_argument("new", help="GDS of the later release")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.lyp"),
                        help="KLayout layer properties of the kit")
    parser.add_argument("--table", required=True, help="text table")
    parser.add_argument("--json", required=True, help="JSON report")
    parser.add_argument("--label", default="merged chip GDS", help="what the two files are")
    parser.add_argument("--old-name", default="1.3")
    parser.add_argument("--new-name", default="1.4")
    arguments = parser.parse_args()

    started = time.time()
    try:
        names, families = read_layer_names(arguments.layers)
        old = Contents(arguments.old)
        new = Contents(arguments.new)
        if abs(old.dbu - new.dbu) > 1e-12:
            raise InputError("database units differ: %g and %g um" % (old.dbu, new.dbu))
        if not old.tops or not new.tops:
            raise InputError("a file holds no top cell")
    except InputError as error:
        print("FAIL mask list: cannot run: %s" % error)
        return 2
    layers, cells, unplaced = compare(old, new)
    rows = layer_rows(old, new, layers, names, families)
    seconds = time.time() - started

    faults = []
    if old.tops != new.tops:
        faults.append("top cells differ: %s and %s" % (" ".join(old.tops), " ".join(new.tops)))
    for row in rows:
        if row["verdict"].startswith("FAIL"):
            faults.append("%s %d/%d differs on a %s layer: %d removed, %d added in cells, %d, %d as placed"
                          % (row["name"], row["layer"], row["datatype"], row["class"],
                             row["in_cells"]["removed"], row["in_cells"]["added"],
                             row["as_placed"]["removed"], row["as_placed"]["added"]))

    for path in (arguments.table, arguments.json):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    write_table(arguments.table, arguments, old, new, rows, cells, unplaced, faults, seconds)
    report = {
        "generator": "scripts/mask_list.py",
        "old": arguments.old, "new": arguments.new, "layer_names": arguments.layers, "label": arguments.label,
        "tops": {"old": old.tops, "new": new.tops},
        "cells": {"old": len(old.shapes), "new": len(new.shapes)},
        "layers": rows, "placements_changed": cells, "unplaced_cells": unplaced,
        "changed_layers": [row["name"] for row in rows if row["verdict"] != "same"],
        "faults": faults, "result": "FAIL" if faults else "PASS", "seconds": round(seconds, 1),
    }
    with open(arguments.json, "w") as file:
        json.dump(report, file, indent=1)
        file.write("\n")

    changed = [row for row in rows if row["verdict"] != "same"]
    for fault in faults:
        print("FAIL mask list: %s" % fault)
    print("%s mask list: %d of %d layers differ (%s), %.1f s, written to %s"
          % ("FAIL" if faults else "PASS", len(changed), len(rows),
             ", ".join(row["name"] for row in changed) or "none", seconds, arguments.table))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

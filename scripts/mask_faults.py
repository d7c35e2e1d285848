#!/usr/bin/env python3
# ==============================================================================
# mask_faults.py    Mask list on chip GDS copies with planted changes
# ==============================================================================

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db

import mask_list
from mask_list import InputError

ROOT = Path(__file__).resolve().parent.parent
MASK_LIST = ROOT / "scripts/mask_list.py"
SHIFT = 100
SITE = 480


# ------------------------------------------------------------------------------
# Planted changes
# ------------------------------------------------------------------------------

def find_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        raise InputError("no cell %s" % name)
    return cell


def move_shape(layout, name, key):
    cell = find_cell(layout, name)
    index = layout.find_layer(*key)
    if index is None or cell.shapes(index).is_empty():
        raise InputError("cell %s holds no shape on %d/%d" % (name, key[0], key[1]))
    shape = next(iter(cell.shapes(index).each()))
    before = str(shape.polygon)
    cell.shapes(index).transform(shape, db.Trans(SHIFT, 0))
    return "%s %d/%d shape %s moved by %d nm in x" % (name, key[0], key[1], before, SHIFT)


def move_instance(layout, name, child):
    cell = find_cell(layout, name)
    for instance in cell.each_inst():
        if layout.cell(instance.cell_index).name == child and not instance.is_regular_array():
            before = str(instance.trans)
            instance.transform(db.Trans(SITE, 0))
            return "%s instance of %s at %s moved by %d nm in x" % (name, child, before, SITE)
    raise InputError("%s places no %s" % (name, child))


def planted_copy(source, out, edits):
    layout = db.Layout()
    layout.read(str(source))
    details = [edit(layout) for edit in edits]
    layout.write(str(out))
    return details


# ------------------------------------------------------------------------------
# Mask list runs
# ------------------------------------------------------------------------------

def mask_run(old, new, out, name, layers):
    table = out / ("%s.txt" % name)
    report = out / ("%s.json" % name)
    for path in (table, report):
        if path.exists():
            path.unlink()
    try:
        result = subprocess.run([sys.executable, str(MASK_LIST), str(old), str(new), "--layers", str(layers),
                                 "--table", str(table), "--json", str(report), "--label", name],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError("the mask list did not run on %s: %s" % (new, error))
    if not report.exists():
        raise InputError("the mask list wrote no report on %s (exit %d): %s"
                         % (new, result.returncode, (result.stdout + result.stderr).strip()[-400:]))
    return result.returncode, json.loads(report.read_text())


def changed(report):
    return {(row["layer"], row["datatype"]): row for row in report["layers"] if row["verdict"] != "same"}


def counts(row):
    return (row["in_cells"]["removed"], row["in_cells"]["added"], row["as_placed"]["removed"], row["as_placed"]["added"])


class Report:
    def __init__(self):
        self.failed = 0

    def line(self, passed, name, detail):
        print("%s %s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            self.failed += 1


def expect_exact(report, name, code, result, want_code, want):
    """Exit code and, for every changed layer, exactly the counts planted."""
    found = {key: counts(row) for key, row in changed(result).items()}
    wrong = ["%d/%d %s, planted %s" % (key[0], key[1], found.get(key, "unchanged"), want.get(key, "nothing"))
             for key in sorted(set(found) | set(want)) if found.get(key) != want.get(key)]
    text = "exit %d (%d wanted), %d layers changed as planted" % (code, want_code, len(want))
    if wrong:
        text += "; differs on %s" % listing(wrong)
    report.line(code == want_code and not wrong, name, text + ("; " + "; ".join(result["faults"]) if result["faults"] else ""))


def listing(items, limit=6):
    return ", ".join(items[:limit]) + (" and %d more" % (len(items) - limit) if len(items) > limit else "")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

# From the repository root: $PYTHON_EXE scripts/mask_faults.py --released R13.gds --eco R14.gds --out DIR
def main():
    parser = argparse.ArgumentParser(description="Plant base, held and placement changes into a copy of a chip GDS "
                                                 "and see the mask list fail on each, and pass on a metal change.")
    parser.add_argument("--released", type=Path, required=True, help="chip GDS of release 1.3")
    parser.add_argument("--eco", type=Path, required=True, help="chip GDS of release 1.4")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--layers", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/sg13g2.lyp")
    parser.add_argument("--lane", default="fse_lane", help="cell of the hardened block")
    parser.add_argument("--top", default="fse_top")
    arguments = parser.parse_args()

    report = Report()
    base = (1, 0)
    held = (67, 0)
    metal = (10, 0)
    arguments.out.mkdir(parents=True, exist_ok=True)
    try:
        contents = mask_list.Contents(str(arguments.eco))
        placed = contents.placements

        # The base change goes into the placed cell with Activ that is placed
        # the fewest times, so that its count as placed stays readable.
        holders = [name for name in contents.order if base in contents.shapes[name] and placed[name]]
        if not holders:
            raise InputError("no placed cell holds Activ in %s" % arguments.eco)
        base_cell = min(holders, key=lambda name: (placed[name], name))
        child = next((record[0] for record in contents.records.get(arguments.lane, {})
                      if record[2] is None and contents.flat[record[0]][base]), None)
        if child is None:
            raise InputError("%s places no cell with Activ" % arguments.lane)
        lanes = placed[arguments.lane]
        flat = {key: count for key, count in contents.flat[child].items() if count}

        cases = [
            ("faults.base_shape", [lambda layout: move_shape(layout, base_cell, base)], 1,
             {base: (1, 1, placed[base_cell], placed[base_cell])}),
            ("faults.held_shape", [lambda layout: move_shape(layout, arguments.lane, held)], 1,
             {held: (1, 1, lanes, lanes)}),
            ("faults.moved_cell", [lambda layout: move_instance(layout, arguments.lane, child)], 1,
             {key: (count, count, count * lanes, count * lanes) for key, count in flat.items()}),
            ("faults.metal_shape", [lambda layout: move_shape(layout, arguments.top, metal)], 0,
             {metal: (1, 1, 1, 1)}),
        ]
        copies = {}
        for name, edits, _, _ in cases:
            path = arguments.out / ("%s.gds" % name.split(".")[1])
            details = planted_copy(arguments.eco, path, edits)
            print("planted %s: %s" % (path, "; ".join(details)), flush=True)
            copies[name] = path
        both = arguments.out / "base_and_held.gds"
        details = planted_copy(arguments.eco, both, [lambda layout: move_shape(layout, base_cell, base),
                                                     lambda layout: move_shape(layout, arguments.lane, held)])
        print("planted %s: %s" % (both, "; ".join(details)), flush=True)
    except (InputError, OSError, RuntimeError) as error:
        report.line(False, "faults.inputs", "cannot run: %s" % error)
        return 2

    # A comparison of release 1.3 with itself must find nothing.
    try:
        code, result = mask_run(arguments.released, arguments.released, arguments.out, "released_itself", arguments.layers)
        expect_exact(report, "faults.released_itself", code, result, 0, {})
    except InputError as error:
        report.line(False, "faults.released_itself", "cannot run: %s" % error)

    for name, _, want_code, want in cases:
        try:
            code, result = mask_run(arguments.eco, copies[name], arguments.out, name.split(".")[1], arguments.layers)
            expect_exact(report, name, code, result, want_code, want)
        except InputError as error:
            report.line(False, name, "cannot run: %s" % error)

    # Against release 1.3 the planted layers fail beside the ECO's own changes.
    try:
        code, result = mask_run(arguments.released, both, arguments.out, "base_and_held", arguments.layers)
        failing = sorted(key for key, row in changed(result).items() if row["verdict"].startswith("FAIL"))
        report.line(code == 1 and failing == sorted([base, held]), "faults.base_and_held",
                    "exit %d (1 wanted), failing layers %s (1/0 and 67/0 wanted)"
                    % (code, ", ".join("%d/%d" % key for key in failing) or "none"))
    except InputError as error:
        report.line(False, "faults.base_and_held", "cannot run: %s" % error)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

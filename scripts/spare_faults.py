#!/usr/bin/env python3
# ==============================================================================
# spare_faults.py    Spare rules of the floorplan check on broken layouts
# ==============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

import check_floorplan
from check_floorplan import InputError, Level, Report

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts/check_floorplan.py"
RESULT = re.compile(r"^(PASS|FAIL) (\S+) (.*)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


# ------------------------------------------------------------------------------
# DEF edits
# ------------------------------------------------------------------------------

def section(text, name):
    """Head, statements and tail of a DEF section, with the statements one a string."""
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.M | re.S)
    if not match:
        raise InputError("no %s section" % name)
    statements = re.findall(r"^\s*- .*?;[ \t]*$", match.group(2), re.M | re.S)
    if len(statements) != int(match.group(1)):
        raise InputError("%s declares %s items and %d were read" % (name, match.group(1), len(statements)))
    return text[:match.start()], statements, text[match.end():]


def joined(head, name, statements, tail):
    return "%s%s %d ;\n%s\nEND %s\n%s" % (head, name, len(statements), "\n".join(statements), name, tail)


def statement_name(statement):
    return check_floorplan.unescape(statement.split()[1])


def move_cells(text, names, dx, dy):
    head, statements, tail = section(text, "COMPONENTS")
    moved = 0
    for index, statement in enumerate(statements):
        if statement_name(statement) not in names:
            continue
        found = PLACEMENT.search(statement)
        if not found:
            raise InputError("%s is not placed" % statement_name(statement))
        statements[index] = PLACEMENT.sub("+ %s ( %d %d )" % (found.group(1), int(found.group(2)) + dx, int(found.group(3)) + dy),
                                      statement, count=1)
        moved += 1
    if moved != len(names):
        raise InputError("moved %d of %d cells" % (moved, len(names)))
    return joined(head, "COMPONENTS", statements, tail)


def drop_cell(text, name):
    head, statements, tail = section(text, "COMPONENTS")
    kept = [statement for statement in statements if statement_name(statement) != name]
    if len(kept) != len(statements) - 1:
        raise InputError("no component %s" % name)
    text = joined(head, "COMPONENTS", kept, tail)

    head, statements, tail = section(text, "NETS")
    pin = re.compile(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(name))
    return joined(head, "NETS", [pin.sub("", statement) for statement in statements], tail)


# ------------------------------------------------------------------------------
# Broken layouts
# ------------------------------------------------------------------------------

def cluster_cells(level, index):
    prefix = "spare_c%d_" % index
    names = [name for name in level.design.components if name.startswith(prefix)]
    if not names:
        raise InputError("no cluster spare_c%d in %s" % (index, level.design.path))
    return names


def into_channel(level, text, index):
    """The cluster moved, whole, into the vertical channel halfway up the south lanes."""
    design = level.design
    names = cluster_cells(level, index)
    box = check_floorplan.bounding(design.components[name].box for name in names)
    lanes = {name: design.components[name].box for name in ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
             if name in design.components}
    if len(lanes) != 4:
        raise InputError("expected four lanes, found %s" % ", ".join(sorted(lanes)))
    west_right = max(lanes["u_lane0"][2], lanes["u_lane2"][2])
    east_left = min(lanes["u_lane1"][0], lanes["u_lane3"][0])
    if box[2] - box[0] > east_left - west_right:
        raise InputError("spare_c%d is wider than the vertical channel" % index)
    core = design.row_box()
    row_height = design.library.sites[design.rows[0][1]][1]

    # Rows are moved in pairs, so every cell keeps its row's orientation.
    middle = (lanes["u_lane2"][1] + lanes["u_lane2"][3]) / 2
    rows = round((middle - core[1]) / (2 * row_height)) * 2
    target = (west_right + (east_left - west_right - (box[2] - box[0])) / 2, core[1] + rows * row_height)
    scale = design.scale
    return move_cells(text, set(names), round((target[0] - box[0]) * scale), round((target[1] - box[1]) * scale))


def without_cell(level, text, index, role):
    name = "spare_c%d_%s" % (index, role)
    if name not in level.design.components:
        raise InputError("no %s in %s" % (name, level.design.path))
    return drop_cell(text, name)


# ------------------------------------------------------------------------------
# Check runs
# ------------------------------------------------------------------------------

def floorplan_check(def_path):
    """Rule lines of the floorplan check with its spare rules, by rule name."""
    try:
        result = subprocess.run([sys.executable, str(CHECK), "--level", "top", "--def", str(def_path), "--spares"],
                                capture_output=True, text=True, cwd=ROOT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError("the floorplan check did not run on %s: %s" % (def_path, error))
    lines = {}
    for line in result.stdout.splitlines():
        match = RESULT.match(line)
        if not match:
            raise InputError("unparsed line from the floorplan check: %s" % line)
        lines[match.group(2)] = (match.group(1), match.group(3))
    if not lines:
        raise InputError("the floorplan check printed nothing on %s: %s" % (def_path, result.stderr.strip()))
    return lines


def expect(report, name, lines, rule, status, where):
    found = lines.get(rule)
    if found is None:
        report.line(False, name, "no %s line on %s" % (rule, where))
        return
    report.line(found[0] == status, name, "%s %s on %s: %s" % (rule, found[0], where, found[1]))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

# From the repository root: LANE_VIEWS=build/fse_lane_spare/views python3 scripts/spare_faults.py [--def TOP_PLACE_DEF]
def main():
    parser = argparse.ArgumentParser(
        description="Break a placed top with spares in two ways and see the floorplan check fail on the right rules.")
    parser.add_argument("--def", dest="def_path", type=Path, default=ROOT / "build/fse_top_spare/place.def")
    parser.add_argument("--out", type=Path, default=ROOT / "build/spare_faults")
    parser.add_argument("--cluster", type=int, default=0, help="index of the cluster to break")
    arguments = parser.parse_args()

    report = Report()
    try:
        level = Level("top", arguments.def_path)
        text = arguments.def_path.read_text()
        layouts = [
            ("faults.channel", "spares.keepout", "channel.def",
             into_channel(level, text, arguments.cluster)),
            ("faults.missing_cell", "spares.content", "missing_nand3.def",
             without_cell(level, text, arguments.cluster, "nand3_0")),
        ]
        good = floorplan_check(arguments.def_path)
    except (InputError, OSError) as error:
        report.line(False, "faults.inputs", "cannot run: %s" % error)
        return 2

    # A rule that fails on the good layout already proves nothing on a broken one.
    for name, rule, _, _ in layouts:
        expect(report, name + ".good", good, rule, "PASS", arguments.def_path)

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, rule, file_name, broken in layouts:
        path = arguments.out / file_name
        path.write_text(broken)
        try:
            lines = floorplan_check(path)
        except InputError as error:
            report.line(False, name, "cannot run: %s" % error)
            continue
        expect(report, name, lines, rule, "FAIL", path)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

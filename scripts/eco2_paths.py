#!/usr/bin/env python3
# ==============================================================================
# eco2_paths.py    Changed paths' slack before and after the ECO
# ==============================================================================
"""Table of the worst setup and hold slack into the inputs that the ECO's
changed nets reach, from the flat timing of the released layout and of the ECO, each
without and with metal fill, and the worst path of each from the reports.

Every report must be there and hold at least one path: a missing one fails.
A register that only the changed RTL has stands on a spare flip-flop, whose
tied input has no path before the ECO, so its before column reads "new". A
changed register with no timed path in a layout's report reads "none" there,
and one with none in either layout, the other grade's spare, is left out.
"""

import argparse
import json
import pathlib
import re
import sys

SESSIONS = [("setup", "slow", "max"), ("hold", "fast", "min")]


def worst(report, changed=None):
    """Worst slack of a report, or of its paths into the changed registers,
    with the startpoint and endpoint of that path"""
    text = report.read_text()
    best = None
    for block in re.split(r"\n(?=Startpoint: )", text):
        match = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not match:
            continue
        slack = float(match.group(1))
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        end = end.group(1) if end else "?"
        register = re.sub(r"^u_lane\d/", "", end).split("$")[0]
        if changed is not None and register not in changed:
            continue
        if best is None or slack < best[0]:
            best = (slack, start.group(1) if start else "?", end)
    if best is None:
        raise SystemExit(f"no path{' into a changed register' if changed else ''} in {report}")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", action="append", nargs=3, metavar=("NAME", "BEFORE", "AFTER"), required=True,
                        help="a grade's name and the fill-timing folders of the released layout and of the ECO")
    parser.add_argument("--out", required=True, help="stem of the .txt and .json written")
    parser.add_argument("--changed", nargs="+", required=True, help="the ECO reports whose changed inputs are listed apart")
    arguments = parser.parse_args()

    # each grade's own report, in the order of --grade
    if len(arguments.changed) != len(arguments.grade):
        raise SystemExit("give one --changed report for each --grade")
    changed_of = []
    new_of = []
    for path in arguments.changed:
        report = json.loads(pathlib.Path(path).read_text())
        spares = {entry["register"]: entry["spare"] for entry in report.get("new_registers", [])}
        new_of.append(set(spares.values()))
        changed_of.append({spares.get(name.rsplit("/", 1)[0], name.rsplit("/", 1)[0]) for name in report["changed"]})

    # A changed register whose only changed pin is tied, such as a reset pin
    # tied high, has no timed path in either layout and reads "none"
    timed = {}
    for grade, before, after in arguments.grade:
        for folder in (before, after):
            timed[folder] = set()
            for check, corner, _ in SESSIONS:
                for kind in ("nofill", "fill"):
                    report = pathlib.Path(folder) / "sta" / f"flat_{kind}_func_{corner}" / f"named_{check}.rpt"
                    if report.exists():
                        for end in re.findall(r"Endpoint: (\S+)", report.read_text()):
                            timed[folder].add(re.sub(r"^u_lane\d/", "", end).split("$")[0])

    rows = []
    for (grade, before, after), changed, new in zip(arguments.grade, changed_of, new_of):
        for check, corner, _ in SESSIONS:
            for kind in ("nofill", "fill"):
                row = {"grade": grade, "check": check, "corner": corner, "fill": kind == "fill", "new": sorted(new)}
                for label, folder in (("before", before), ("after", after)):
                    report = pathlib.Path(folder) / "sta" / f"flat_{kind}_func_{corner}" / f"named_{check}.rpt"
                    if not report.exists():
                        raise SystemExit(f"no report {report}")
                    for scope, names in (("reached", None), ("changed", changed)):
                        if scope == "changed" and label == "before":
                            names = changed - new
                        slack, start, end = worst(report, names)
                        row[f"{scope}_{label}"] = {"slack_ns": slack, "startpoint": start, "endpoint": end}
                    if label == "after":
                        patch = report.with_name(f"patch_{check}.rpt")
                        if not patch.exists():
                            raise SystemExit(f"no report {patch}")
                        slack, start, end = worst(patch)
                        row["patch_after"] = {"slack_ns": slack, "startpoint": start, "endpoint": end}
                    ends = {re.sub(r"^u_lane\d/", "", end).split("$")[0]
                            for end in re.findall(r"Endpoint: (\S+)", report.read_text())}
                    for register in sorted(changed):
                        entry = None
                        if not (register in new and label == "before") and register in timed[folder] & ends:
                            slack, start, end = worst(report, {register})
                            entry = {"slack_ns": slack, "startpoint": start, "endpoint": end}
                        row.setdefault("registers", {}).setdefault(register, {})[label] = entry
                rows.append(row)

    lines = [f"{'grade':<8} {'check':<6} {'corner':<6} {'fill':<5} {'changed':>17} {'all reached':>17} {'patch':>8}   "
             f"worst path through the patch", f"{'':<28}{'before':>8} {'after':>8} {'before':>8} {'after':>8} {'after':>8}"]
    for row in rows:
        lines.append(f"{row['grade']:<8} {row['check']:<6} {row['corner']:<6} {'yes' if row['fill'] else 'no':<5} "
                     f"{row['changed_before']['slack_ns']:>+8.3f} {row['changed_after']['slack_ns']:>+8.3f} "
                     f"{row['reached_before']['slack_ns']:>+8.3f} {row['reached_after']['slack_ns']:>+8.3f} "
                     f"{row['patch_after']['slack_ns']:>+8.3f}   "
                     f"{row['patch_after']['startpoint']} -> {row['patch_after']['endpoint']}")
    lines.append("")
    lines.append("each changed register, worst over its copies, before -> after:")
    for row in rows:
        def shown(register, values, label):
            if values[label] is not None:
                return format(values[label]["slack_ns"], "+.3f")
            return "new" if register in row["new"] and label == "before" else "none"
        parts = [f"{register} {shown(register, values, 'before')} -> {shown(register, values, 'after')}"
                 for register, values in row["registers"].items()
                 if values["before"] is not None or values["after"] is not None]
        lines.append(f"{row['grade']:<8} {row['check']:<6} {'fill' if row['fill'] else 'no fill':<8} " + ", ".join(parts))
    text = "\n".join(lines)
    print(text)
    pathlib.Path(arguments.out + ".txt").write_text(text + "\n")
    pathlib.Path(arguments.out + ".json").write_text(json.dumps(rows, indent=2) + "\n")
    failed = [row for row in rows if min(row["reached_after"]["slack_ns"], row["patch_after"]["slack_ns"]) < 0]
    for row in failed:
        print(f"FAIL {row['grade']} {row['check']} {'with' if row['fill'] else 'without'} fill: "
              f"{min(row['reached_after']['slack_ns'], row['patch_after']['slack_ns']):+.3f} ns after the ECO")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

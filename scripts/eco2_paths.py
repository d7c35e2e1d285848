#!/usr/bin/env python3
# ==============================================================================
# eco2_paths.py    Changed paths' slack before and after the ECO
# ==============================================================================
"""Table of the worst setup and hold slack into the inputs that the ECO's
changed nets reach, from the flat timing of release 1.3 and of ECO 2, each
without and with metal fill, and the worst path of each from the reports.

Every report must be there and hold at least one path: a missing one fails.
"""

import argparse
import json
import pathlib
import re
import sys

SESSIONS = [("setup", "slow", "max"), ("hold", "fast", "min")]


def worst(report):
    """Worst slack of a report and the endpoint and startpoint of its path"""
    text = report.read_text()
    best = None
    for block in re.split(r"\n(?=Startpoint: )", text):
        match = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not match:
            continue
        slack = float(match.group(1))
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        if best is None or slack < best[0]:
            best = (slack, start.group(1) if start else "?", end.group(1) if end else "?")
    if best is None:
        raise SystemExit(f"no path in {report}")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", action="append", nargs=3, metavar=("NAME", "BEFORE", "AFTER"), required=True,
                        help="a grade's name and the fill-timing folders of release 1.3 and of ECO 2")
    parser.add_argument("--out", required=True, help="stem of the .txt and .json written")
    arguments = parser.parse_args()

    rows = []
    for grade, before, after in arguments.grade:
        for check, corner, _ in SESSIONS:
            for kind in ("nofill", "fill"):
                row = {"grade": grade, "check": check, "corner": corner, "fill": kind == "fill"}
                for label, folder in (("before", before), ("after", after)):
                    report = pathlib.Path(folder) / "sta" / f"flat_{kind}_func_{corner}" / f"named_{check}.rpt"
                    if not report.exists():
                        raise SystemExit(f"no report {report}")
                    slack, start, end = worst(report)
                    row[label] = {"slack_ns": slack, "startpoint": start, "endpoint": end}
                rows.append(row)

    lines = [f"{'grade':<8} {'check':<6} {'corner':<6} {'fill':<5} {'before':>9} {'after':>9}   worst path after"]
    for row in rows:
        lines.append(f"{row['grade']:<8} {row['check']:<6} {row['corner']:<6} {'yes' if row['fill'] else 'no':<5} "
                     f"{row['before']['slack_ns']:>+9.3f} {row['after']['slack_ns']:>+9.3f}   "
                     f"{row['after']['startpoint']} -> {row['after']['endpoint']}")
    text = "\n".join(lines)
    print(text)
    pathlib.Path(arguments.out + ".txt").write_text(text + "\n")
    pathlib.Path(arguments.out + ".json").write_text(json.dumps(rows, indent=2) + "\n")
    failed = [row for row in rows if row["after"]["slack_ns"] < 0]
    for row in failed:
        print(f"FAIL {row['grade']} {row['check']} {'with' if row['fill'] else 'without'} fill: "
              f"{row['after']['slack_ns']:+.3f} ns after the ECO")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# ir_budget.py    Static IR drop of both levels added per rail
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

# --------------------------------------------------------------------- limits
# The specification's limit is 2% per rail at 1.25 times the power-virus
# power. Static drop is linear in the cell currents, so it is 1.6% at the
# power that sign-off measures.
SCALE = 1.25
LIMIT_SCALED_PCT = 2.0
LIMIT_MEASURED_PCT = LIMIT_SCALED_PCT / SCALE

DROP = re.compile(r"^\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %")


class Missing(Exception):
    pass


def level(path):
    """The level's power and its drop on each rail, in percent of the supply."""
    if not os.path.exists(path):
        raise Missing(f"{path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path} cannot be read: {error}")

    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        raise Missing(f"{path} has no {'ir' if 'ir' not in checks else 'power'} check "
                      f"(not run: {', '.join(report.get('not_run', [])) or 'none'})")

    power = checks["power"].get("figures", {}).get("power_mw", {}).get("value")
    if not isinstance(power, (int, float)):
        raise Missing(f"{path} gives no power_mw ({checks['power'].get('status')})")

    drops = {}
    for item in checks["ir"].get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        found = DROP.match(item.get("text", ""))
        if not found:
            raise Missing(f"{path}: the drop on {rail} is not a figure: {item.get('text')!r}")
        drops[rail] = float(found.group(1))
    if not drops:
        raise Missing(f"{path} gives no drop for any rail ({checks['ir'].get('status')})")
    return report, power, drops


def stale(report):
    """The layout files that the report read and that have changed since."""
    changed = []
    for name, digest in report.get("inputs", {}).items():
        if not name.endswith((".def", ".odb")):
            continue
        if not os.path.exists(name):
            changed.append(f"{name} (gone)")
            continue
        with open(name, "rb") as stream:
            if hashlib.sha256(stream.read()).hexdigest() != digest:
                changed.append(name)
    return changed


def main():
    parser = argparse.ArgumentParser(description="Adds the top's and the lane's static IR drop per rail.")
    parser.add_argument("--top", default="build/signoff/fse_top/report.json")
    parser.add_argument("--lane", default="build/signoff/fse_lane/report.json")
    args = parser.parse_args()

    passed = failed = 0

    def judge(ok, name, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        passed, failed = passed + ok, failed + (not ok)

    levels = {}
    for name, path in (("top", args.top), ("lane", args.lane)):
        try:
            report, power, drops = level(path)
        except Missing as error:
            judge(False, f"report {name}", str(error))
            continue
        changed = stale(report)
        judge(not changed, f"report {name}",
              f"{path}, {power:.2f} mW, drop " + ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(drops.items()))
              + (f"; the layout has changed since: {', '.join(changed)}" if changed else ""))
        levels[name] = drops

    if len(levels) == 2:
        rails = sorted(set(levels["top"]) | set(levels["lane"]))
        for rail in rails:
            if rail not in levels["top"] or rail not in levels["lane"]:
                judge(False, f"rail {rail}", f"measured only at the {'top' if rail in levels['top'] else 'lane'}")
                continue
            top, lane = levels["top"][rail], levels["lane"][rail]
            total = top + lane
            judge(total <= LIMIT_MEASURED_PCT and total * SCALE <= LIMIT_SCALED_PCT, f"rail {rail}",
                  f"top {top:.3f}% + lane {lane:.3f}% = {total:.3f}% at the measured power (at most {LIMIT_MEASURED_PCT:g}%), "
                  f"{total * SCALE:.3f}% at {SCALE:g} times (at most {LIMIT_SCALED_PCT:g}%)")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

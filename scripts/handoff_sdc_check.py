#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc_check.py    Hand-off SDC against the sign-off's port slacks
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
TOLERANCE_NS = 0.001


def arguments():
    parser = argparse.ArgumentParser(description="Time the hand-off netlist, SPEF and SDC of one level in OpenSTA "
                                                 "and compare every port path's slack with the sign-off run's.")
    parser.add_argument("--handoff", required=True, help="hand-off folder, with LEVEL/LEVEL.v and the rest")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--sdc", help="folder of the SDC to check, by default the hand-off's own")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and slacks")
    parser.add_argument("--corners", default="slow,typ,fast")
    return parser.parse_args()


def libraries(script, handoff, level):
    """The run's Liberty files, with the lane's view taken from the hand-off."""
    text = open(script).read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise RuntimeError(f"{script}: no Liberty list")
    found = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        name = os.path.basename(path)
        if re.fullmatch(r"fse_lane_(slow|typ|fast)\.lib", name):
            path = os.path.join(handoff, "fse_lane", name)
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} is missing")
        found.append(path)
    return found


def signoff_slacks(facts):
    """{(side, role, endpoint): (slack, startpoint)} of the paths that start or end at a port."""
    found = {}
    for line in open(facts, errors="replace"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        side, role, port_end, slack, end, start = fields[1:7]
        if port_end == "1" or "/" not in start:
            found[(side, role, end)] = (float(slack), start)
    return found


def own_slacks(path):
    found = {}
    for line in open(path):
        side, role, port_end, slack, end, start = line.rstrip("\n").split("\t")
        found[(side, role, end)] = (float(slack), start)
    return found


def check(args, mode, corner):
    name = CORNERS[corner]
    run = os.path.join(args.signoff, "timing", mode, name)
    sdc_folder = args.sdc or os.path.join(args.handoff, args.level)
    label = f"{args.level} {mode}/{corner}"
    environment = dict(os.environ,
                       CHECK_LIBERTY=" ".join(libraries(os.path.join(run, "sta.tcl"), args.handoff, args.level)),
                       CHECK_NETLIST=os.path.join(args.handoff, args.level, f"{args.level}.v"),
                       CHECK_DESIGN=args.level,
                       CHECK_SDC=os.path.join(sdc_folder, f"{args.level}.{mode}.{corner}.sdc"),
                       CHECK_SPEF=os.path.join(args.handoff, args.level, f"{args.level}_{corner}.spef"),
                       CHECK_OUT=os.path.join(args.out, f"{args.level}.{mode}.{corner}.tsv"))
    for key in ("CHECK_NETLIST", "CHECK_SDC", "CHECK_SPEF"):
        if not os.path.isfile(environment[key]):
            raise RuntimeError(f"{environment[key]} is missing")
    if os.path.exists(environment["CHECK_OUT"]):
        os.remove(environment["CHECK_OUT"])

    # one session a mode and corner, as in sign-off
    log = os.path.join(args.out, f"{args.level}.{mode}.{corner}.log")
    with open(log, "w") as file:
        status = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "1", "scripts/handoff_sdc_check.tcl"],
                                env=environment, stdout=file, stderr=subprocess.STDOUT, timeout=1800).returncode
    problems = [line.strip() for line in open(log) if re.match(r"\s*(Error|Warning)", line)]
    if status != 0 or not os.path.isfile(environment["CHECK_OUT"]):
        raise RuntimeError(f"{label}: the session failed (exit {status}), see {log}")
    if problems:
        raise RuntimeError(f"{label}: {len(problems)} errors or warnings in reading, the first: {problems[0]}")

    reference = signoff_slacks(os.path.join(run, "sta.tsv"))
    own = own_slacks(environment["CHECK_OUT"])
    missing = sorted(set(reference) - set(own))
    extra = sorted(set(own) - set(reference))
    apart = sorted(((abs(own[key][0] - reference[key][0]), key) for key in set(own) & set(reference)), reverse=True)
    worst = apart[0] if apart else (0.0, None)
    failed = bool(missing or extra or not apart or worst[0] > TOLERANCE_NS)
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} {label}: {len(apart)} port paths, largest difference {worst[0] * 1e3:.3f} ps"
          + (f" at {worst[1][2]} ({worst[1][0]}, sign-off {reference[worst[1]][0]:+.4f} ns, here {own[worst[1]][0]:+.4f} ns)" if worst[1] else "")
          + (f", {len(missing)} not timed here (first {missing[0][2]})" if missing else "")
          + (f", {len(extra)} not in the sign-off (first {extra[0][2]})" if extra else ""))
    return not failed


def main():
    args = arguments()
    os.makedirs(args.out, exist_ok=True)
    failed = 0
    for mode in MODES:
        for corner in args.corners.split(","):
            try:
                if not check(args, mode, corner):
                    failed += 1
            except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
                print(f"FAIL {args.level} {mode}/{corner}: {error}")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

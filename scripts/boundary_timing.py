#!/usr/bin/env python3
# ==============================================================================
# boundary_timing.py    Lane boundary slack on the lane's view against flat
# ==============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# --------------------------------------------------------------------- bound
# The view may cost at most a tenth of the specification's 50 ps hold
# uncertainty, so that hold repaired at the top on the view keeps the margin
# that the specification leaves for the clock. With the same parasitics on
# both sides, all that can differ is the interpolation of the view's tables
# between index points and the lumping of each lane input's wire into one
# pin capacitance, which on a port net of a few tens of microns comes to a
# picosecond or two.
BOUND_PS = 5.0
PATHS = 10

# Sign-off's corner names, which name its parasitics files, and each view's
# operating point
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
VIEW_POINTS = {"slow": ("_slow_1p08V_125C", 1.08, 125.0),
               "typ": ("_typ_1p20V_25C", 1.2, 25.0),
               "fast": ("_fast_1p32V_m", 1.32, -40.0)}


def arguments():
    parser = argparse.ArgumentParser(description="Boundary paths of the lanes, timed on the lane's view and flat.")
    parser.add_argument("--top-netlist", default="build/fse_top/final.v")
    parser.add_argument("--lane-netlist", default="build/fse_lane/final.v")
    parser.add_argument("--lane-database", default="build/fse_lane/final.odb")
    parser.add_argument("--lane-views", default="build/fse_lane/views")
    parser.add_argument("--lane-logs", default="build/fse_lane/logs", help="folder of the views' session logs")
    parser.add_argument("--top-parasitics", default="build/signoff/fse_top/parasitics")
    parser.add_argument("--lane-parasitics", default="build/signoff/fse_lane/parasitics")
    parser.add_argument("--sdc", default="constraints/fse_top.func.sdc")
    parser.add_argument("--out", default="build/flatchecks/boundary_timing")
    parser.add_argument("--threads", type=int, default=4, help="threads for all sessions together")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    return parser.parse_args()


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def older(path, than):
    return not os.path.exists(path) or (os.path.exists(than) and os.path.getmtime(path) < os.path.getmtime(than))


# --------------------------------------------------------------------- views
# Each view must come from a session that read its own corner's libraries
# alone: with several corners loaded, a view takes the slow corner's
# clock-to-output.
def check_views(verdicts, args):
    for corner, (suffix, volts, degrees) in VIEW_POINTS.items():
        library = pathlib.Path(args.lane_views) / f"fse_lane_{corner}.lib"
        log = pathlib.Path(args.lane_logs) / f"views_{corner}.log"
        if not library.exists() or not log.exists():
            verdicts.judge(False, f"view {corner}", f"{library} or {log} is missing")
            continue
        text = log.read_text(errors="replace")
        read = re.findall(r"^read (\S+\.lib)\b", text, re.M)
        others = [name for name in read if suffix not in os.path.basename(name)]
        written = f"Timing view: {library}" in text or f"Timing view: {args.lane_views}/fse_lane_{corner}.lib" in text
        head = library.read_text(errors="replace")[:4000]
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", head)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", head)
        name = re.search(r"library\s*\(\s*(\S+?)\s*\)", head)
        problems = []
        if len(read) < 3:
            problems.append(f"the log names {len(read)} libraries read")
        if others:
            problems.append(f"other corners read: {' '.join(others)}")
        if not written:
            problems.append("the log does not say that it wrote this view")
        if not voltage or not temperature or float(voltage.group(1)) != volts or float(temperature.group(1)) != degrees:
            problems.append(f"operating point {voltage and voltage.group(1)} V, {temperature and temperature.group(1)} C")
        if not name or name.group(1) != f"fse_lane_{corner}":
            problems.append(f"library named {name and name.group(1)}")
        if older(library, args.lane_database):
            problems.append(f"older than {args.lane_database}")
        text = f"{len(read)} libraries of this corner alone, {volts} V, {degrees:g} C" if not problems else "; ".join(problems)
        verdicts.judge(not problems, f"view {corner}", text)


# --------------------------------------------------------------------- sessions
def start(args, kind, corner, threads):
    folder = pathlib.Path(args.out) / f"{kind}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    spef = f"{CORNERS[corner]}.spef"
    environment = dict(os.environ,
                       BOUNDARY_VIEW="view" if kind == "view" else "flat", BOUNDARY_CORNER=corner,
                       BOUNDARY_OUT=str(folder), BOUNDARY_COUNT=str(PATHS),
                       BOUNDARY_PATHS=str(pathlib.Path(args.out) / f"view_{corner}" / "paths.txt"),
                       BOUNDARY_LANE_LIB=str(pathlib.Path(args.lane_views) / f"fse_lane_{corner}.lib"),
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_LANE_NETLIST=args.lane_netlist,
                       FLAT_TOP_SPEF=str(pathlib.Path(args.top_parasitics) / spef),
                       FLAT_LANE_SPEF=str(pathlib.Path(args.lane_parasitics) / spef),
                       FLAT_SDC=args.sdc)
    log = open(folder / "sta.log", "w")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(HERE / "boundary_timing.tcl")]
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment), folder, log


def run(verdicts, args, sessions, threads):
    """Run the sessions side by side; the timed paths of each, keyed by session."""
    began = time.time()
    running = [(key, *start(args, *key, threads)) for key in sessions]
    found = {}
    for key, process, folder, log in running:
        try:
            status = process.wait(timeout=max(1, args.timeout - (time.time() - began)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "a time-out"
        log.close()
        text = (folder / "sta.log").read_text(errors="replace")
        if status != 0 or "boundary timing finished" not in text:
            verdicts.judge(False, f"session {key[0]}/{key[1]}", f"ended with {status}; see {folder}/sta.log")
        timed = {}
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["timed"] and len(words) == 8:
                check, slack, start_pin, end_pin, origin, target, boundary = words[1:]
                slack = None if slack == "-" else float(slack)
                timed[(check, origin, target, boundary)] = (slack, start_pin, end_pin)
        for words in (line.split() for line in text.splitlines() if line.startswith("list unannotated")):
            if words[2] != "0":
                verdicts.judge(False, f"parasitics {key[0]}/{key[1]}", f"{words[2]} loaded drivers without parasitics")
        found[key] = timed
    return found


# --------------------------------------------------------------------- table
def compare(verdicts, corner, view, flat):
    rows = []
    for key, (view_slack, start_pin, end_pin) in view.items():
        flat_slack, flat_start, flat_end = flat.get(key, (None, "-", "-"))
        rows.append((key, view_slack, flat_slack, start_pin, end_pin, flat_start, flat_end))

    for check in ("setup", "hold"):
        chosen = sorted((row for row in rows if row[0][0] == check), key=lambda row: row[1])
        if len(chosen) < PATHS:
            verdicts.judge(False, f"{check} {corner} paths", f"{len(chosen)} boundary paths on the view, {PATHS} wanted")
        print(f"\n{check} at the {corner} corner, slack in ns, differences in ps (view less flat)")
        print(f"{'lane pin':24s} {'from (view)':36s} {'to (flat)':42s} {'view':>8s} {'flat':>8s} {'diff':>7s}")
        worst = None
        for key, view_slack, flat_slack, start_pin, end_pin, flat_start, flat_end in chosen:
            pin = key[3].replace(",", " ")
            source = start_pin.rsplit("/", 1)[0] if "/" in start_pin and not start_pin.startswith("u_lane") else start_pin
            if flat_slack is None:
                print(f"{pin:24s} {source:36s} {'not found flat':42s} {view_slack:8.4f}")
                verdicts.judge(False, f"{check} {corner} {pin}", "the path is not found flat")
                continue
            difference = 1000 * (view_slack - flat_slack)
            print(f"{pin:24s} {source:36s} {flat_end:42s} {view_slack:8.4f} {flat_slack:8.4f} {difference:+7.1f}")
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, pin)
        if worst is not None:
            over = [row for row in chosen if row[2] is not None and abs(1000 * (row[1] - row[2])) > BOUND_PS]
            verdicts.judge(not over, f"{check} {corner}",
                           f"{len(over)} of {len(chosen)} paths differ by more than {BOUND_PS:g} ps, "
                           f"largest {worst[0]:+.1f} ps at {worst[1]}")


def main():
    args = arguments()
    verdicts = Verdicts()
    for path in (args.top_netlist, args.lane_netlist, args.lane_database, args.sdc):
        if not os.path.exists(path):
            verdicts.judge(False, "inputs", f"{path} is missing")
    for corner, name in CORNERS.items():
        for folder, netlist in ((args.top_parasitics, args.top_netlist), (args.lane_parasitics, args.lane_netlist)):
            if older(f"{folder}/{name}.spef", netlist):
                verdicts.judge(False, "inputs", f"{folder}/{name}.spef is missing or older than {netlist}")
    check_views(verdicts, args)
    if verdicts.failed:
        print(f"{verdicts.passed} passed, {verdicts.failed} failed")
        return 1

    began = time.time()
    threads = max(1, args.threads // len(CORNERS))
    views = run(verdicts, args, [("view", corner) for corner in CORNERS], threads)
    flats = run(verdicts, args, [("flat", corner) for corner in CORNERS], threads)
    for corner in CORNERS:
        compare(verdicts, corner, views[("view", corner)], flats[("flat", corner)])
    print(f"\nsessions took {time.time() - began:.0f} s; paths in {args.out}/KIND_CORNER/paths.rpt")
    print(f"{verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# fill_timing.py    Timing of the top and the flat design with fill
# ==============================================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
KINDS = ("nofill", "fill")
VIEWS = ("view", "flat")


def arguments():
    parser = argparse.ArgumentParser(description="Setup and hold of the top and the flat design with and without metal fill.")
    parser.add_argument("--top-build", default="build/eco")
    parser.add_argument("--lane-build", default="build/fse_lane")
    parser.add_argument("--lane-views", default="build/fse_lane/views", help="folder of the lane's abstract")
    parser.add_argument("--constraints", default="constraints", help="folder of fse_top.MODE.sdc")
    parser.add_argument("--rules", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/ihp-sg13g2/rcx_patterns.rules"))
    parser.add_argument("--extractor", default="openroad -exit -no_init -no_splash -threads 1")
    parser.add_argument("--pnr", default="openroad -exit -no_init -no_splash -threads 1", help="the flow's layout tool")
    parser.add_argument("--out", default="build/flatchecks/fill_timing")
    parser.add_argument("--threads", type=int, default=8, help="threads for all sessions together")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    return parser.parse_args()


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def run(command, environment, log, timeout, marker):
    """Runs one session; returns None when it ended cleanly and printed its marker, else the reason."""
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, **environment)).returncode
        except subprocess.TimeoutExpired:
            return f"a time-out after {timeout} s"
    text = log.read_text(errors="replace")
    if status != 0:
        return f"exit status {status}"
    if marker not in text:
        return f"no '{marker}' line"
    return None


def figures(log):
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        words = line.split()
        if line.startswith("figure ") and len(words) == 3:
            found[words[1]] = float(words[2])
    return found


def total_capacitance(spef):
    total, nets = 0.0, 0
    with open(spef) as file:
        for line in file:
            if line.startswith("*D_NET "):
                total += float(line.split()[2])
                nets += 1
    return total, nets


# ------------------------------------------------------------------------------
# Extraction of one level
# ------------------------------------------------------------------------------

def extract_level(args, level):
    """Fill-free and fill-aware parasitics of one level; returns a list of faults."""
    folder = pathlib.Path(args.out) / level
    build = args.lane_build if level == "lane" else args.top_build
    environment = {"FILL_LEVEL": level, "LANE_BUILD": args.lane_build, "TOP_BUILD_DIR": args.top_build,
                   "LANE_VIEWS": args.lane_views}
    extractor = shlex.split(args.extractor)
    script = str(HERE / "fill_extract.tcl")
    faults = []

    def extraction(kind, shapes):
        log = folder / f"{kind}.log"
        reason = run(extractor + ["-log", str(log), script], dict(environment, FILL_OUT=str(folder / kind), FILL_SHAPES=shapes),
                     folder / f"{kind}.out", args.timeout, "fill extraction finished")
        return f"{level} {kind} extraction: {reason}; see {log}" if reason else None

    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        plain = pool.submit(extraction, "nofill", "")

        # The lane's own fill extracts in about a minute, so all of it is
        # added. The top sees its own fill and the four lanes', about 2.5
        # million shapes, so only those within the extractor's reach of its
        # signal wires are added.
        wires = folder / "wires.txt"
        selection = []
        reason = None
        if level == "top":
            selection = ["--wires", str(wires)]
            reason = run(extractor + ["-log", str(folder / "wires.log"), script],
                         dict(environment, FILL_OUT=str(folder / "wires"), FILL_WIRES=str(wires)),
                         folder / "wires.out", args.timeout, "fill extraction finished")
        if reason:
            faults.append(f"{level} signal wires: {reason}; see {folder}/wires.log")
        else:
            shapes = folder / "fill.txt"
            reason = run([sys.executable, str(HERE / "fill_shapes.py"), "--gds", f"{build}/final.gds", "--def", f"{build}/final.def",
                          "--rules", args.rules, "--out", str(shapes)] + selection, {}, folder / "fill_shapes.log", args.timeout, "figure fill_kept")
            print(f"info {level} fill shapes from {build}/final.gds:", flush=True)
            print((folder / "fill_shapes.log").read_text(errors="replace").rstrip(), flush=True)
            if reason:
                faults.append(f"{level} fill shapes: {reason}; see {folder}/fill_shapes.log")
            else:
                fault = extraction("fill", str(shapes))
                if fault:
                    faults.append(fault)
                else:
                    kept = figures(folder / "fill_shapes.log")["fill_kept"]
                    added = re.search(r"^fill: (\d+) shapes added", (folder / "fill.log").read_text(), re.M)
                    if not added or int(added.group(1)) != kept:
                        faults.append(f"{level}: {kept:.0f} fill shapes selected but "
                                      f"{added.group(1) if added else 'no count of'} added to the database")
        fault = plain.result()
        if fault:
            faults.append(fault)
    return faults


# ------------------------------------------------------------------------------
# Lane views and timing sessions
# ------------------------------------------------------------------------------

def lane_view(args, kind, corner):
    folder = pathlib.Path(args.out) / "views" / kind
    log = folder / f"views_{corner}.log"
    environment = {"LANE_BUILD": args.lane_build, "TRIAL_CORNER": corner, "TRIAL_VIEWS": str(folder),
                   "TRIAL_SPEF": str(pathlib.Path(args.out) / "lane" / kind / f"{corner}.spef")}
    reason = run(shlex.split(args.pnr) + ["-log", str(log), str(HERE / "lane_views_signoff.tcl")], environment,
                 folder / f"views_{corner}.out", args.timeout, "Timing view:")
    return f"lane view {kind}/{corner}: {reason}; see {log}" if reason else None


def session(args, view, kind, mode, corner, threads):
    out = pathlib.Path(args.out)
    folder = out / "sta" / f"{view}_{kind}_{mode}_{corner}"
    environment = {"FILL_VIEW": view, "FILL_MODE": mode, "FILL_CORNER": corner, "FILL_OUT": str(folder),
                   "FILL_SDC": str(pathlib.Path(args.constraints) / f"fse_top.{mode}.sdc"),
                   "FLAT_TOP_NETLIST": f"{args.top_build}/final.v", "FLAT_LANE_NETLIST": f"{args.lane_build}/final.v",
                   "FLAT_TOP_SPEF": str(out / "top" / kind / f"{corner}.spef"),
                   "FLAT_LANE_SPEF": str(out / "lane" / kind / f"{corner}.spef"),
                   "FILL_LANE_LIB": str(out / "views" / kind / f"fse_lane_{corner}.lib")}
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(HERE / "fill_timing.tcl")]
    reason = run(command, environment, folder / "sta.log", args.timeout, "fill timing finished")
    return (view, kind, mode, corner), folder, reason


def parse_session(folder):
    found, lists, paths = {}, {}, []
    for line in (folder / "sta.log").read_text(errors="replace").splitlines():
        words = line.split()
        if line.startswith("figure ") and len(words) == 3:
            found[words[1]] = float(words[2])
        elif line.startswith("list ") and len(words) >= 3:
            lists[words[1]] = (int(words[2]), words[3:])
    for check in ("setup", "hold"):
        report = folder / f"{check}.rpt"
        if not report.exists():
            continue
        start = end = None
        for line in report.read_text(errors="replace").splitlines():
            words = line.split()
            if line.startswith("Startpoint: "):
                start = words[1]
            elif line.startswith("Endpoint: "):
                end = words[1]
            elif len(words) == 3 and words[1] == "slack" and start and end:
                paths.append((check, float(words[0]), start, end))
                start = end = None
    return found, lists, paths


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    args = arguments()
    verdicts = Verdicts()
    began = time.time()

    needed = [f"{args.lane_build}/final.def", f"{args.lane_build}/final.gds", f"{args.lane_build}/final.v",
              f"{args.lane_build}/final.odb", f"{args.lane_build}/views/fse_lane.views.sdc",
              f"{args.top_build}/final.def", f"{args.top_build}/final.gds", f"{args.top_build}/final.v",
              f"{args.lane_views}/fse_lane.lef", args.rules] + \
             [str(pathlib.Path(args.constraints) / f"fse_top.{mode}.sdc") for mode in MODES]
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        verdicts.judge(False, "inputs", f"missing {', '.join(missing)}")
        print(f"{verdicts.passed} passed, {verdicts.failed} failed")
        return 1

    # extraction
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        faults = sum(pool.map(lambda level: extract_level(args, level), ("lane", "top")), [])
    for fault in faults:
        verdicts.judge(False, "extraction", fault)
    if faults:
        print(f"{verdicts.passed} passed, {verdicts.failed} failed")
        return 1
    for level in ("lane", "top"):
        plain, nets = total_capacitance(pathlib.Path(args.out) / level / "nofill" / "extracted.spef")
        filled, _ = total_capacitance(pathlib.Path(args.out) / level / "fill" / "extracted.spef")
        verdicts.judge(filled > plain, f"fill capacitance {level}",
                       f"{nets} nets, {plain:.3f} pF without fill, {filled:.3f} pF with it ({100 * (filled / plain - 1):+.2f}%)")
    print(f"info extraction took {time.time() - began:.0f} s", flush=True)

    # lane views, one corner a session
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        faults = [fault for fault in pool.map(lambda item: lane_view(args, *item),
                                              [(kind, corner) for kind in KINDS for corner in CORNERS]) if fault]
    for fault in faults:
        verdicts.judge(False, "lane views", fault)
    if faults:
        print(f"{verdicts.passed} passed, {verdicts.failed} failed")
        return 1

    # timing, flat sessions first since they take longest
    runs = [(view, kind, mode, corner) for view in ("flat", "view") for mode in MODES for corner in CORNERS for kind in KINDS]
    parallel = max(1, min(4, args.threads // 2))
    threads = max(1, args.threads // parallel)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(parallel) as pool:
        for key, folder, reason in pool.map(lambda item: session(args, *item, threads), runs):
            if reason:
                verdicts.judge(False, f"session {'/'.join(key)}", f"{reason}; see {folder}/sta.log")
            results[key] = (folder,) + parse_session(folder)

    # annotation and slack
    table = []
    worst = []
    for view in VIEWS:
        for mode in MODES:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    row = {}
                    for kind in KINDS:
                        folder, found, lists, paths = results[(view, kind, mode, corner)]
                        count, names = lists.get("unannotated", (None, []))
                        if check == "setup":
                            where = f"{view}/{kind}/{mode}/{corner}"
                            if count is None:
                                verdicts.judge(False, f"parasitics {where}", "the session reported no annotation")
                            elif count:
                                verdicts.judge(False, f"parasitics {where}", f"{count} loaded drivers without parasitics: {' '.join(names)}")
                        wns, tns = found.get(f"{check}_wns"), found.get(f"{check}_tns")
                        if wns is None or tns is None or abs(wns) > 1e6:
                            verdicts.judge(False, f"{check} {view}/{kind}/{mode}/{corner}", f"no slack was reported; see {folder}/sta.log")
                            continue
                        row[kind] = (wns, tns)
                        if kind == "fill" and wns < 0:
                            below = [(view, mode, corner) + path for path in paths if path[0] == check and path[1] < 0]
                            if not below:
                                verdicts.judge(False, f"{check} paths {view}/{mode}/{corner}", f"no path below zero read from {folder}/{check}.rpt")
                            worst += below
                    if len(row) == 2:
                        table.append((view, mode, corner, check, row["nofill"], row["fill"]))

    print()
    print("Worst slack in ns without and with metal fill (view: the top on the lane's views; flat: top and four lanes)")
    print(f"{'timing':6s} {'mode':6s} {'corner':6s} {'check':6s} {'no fill':>9s} {'fill':>9s} {'diff ps':>8s} {'TNS fill':>9s}")
    for view, mode, corner, check, plain, filled in table:
        print(f"{view:6s} {mode:6s} {corner:6s} {check:6s} {plain[0]:+9.4f} {filled[0]:+9.4f} "
              f"{1000 * (filled[0] - plain[0]):+8.1f} {filled[1]:9.4f}")
    print()
    for view, mode, corner, check, plain, filled in table:
        for kind, (wns, tns) in (("no fill", plain), ("fill", filled)):
            if wns < 0:
                verdicts.judge(False, f"{check} {view}/{mode}/{corner} {kind}", f"WNS {wns:+.4f} ns, TNS {tns:.4f} ns")
    if worst:
        print("Worst paths with fill below zero:")
        for view, mode, corner, check, slack, start, end in worst:
            print(f"  {view} {mode} {corner} {check} {slack:+.4f}  {start} -> {end}")
    measured = len(table) == len(VIEWS) * len(MODES) * len(CORNERS) * 2
    verdicts.judge(measured, "coverage", f"{len(table)} of {len(VIEWS) * len(MODES) * len(CORNERS) * 2} slack pairs measured")
    print(f"fill timing took {time.time() - began:.0f} s; paths in {args.out}/sta/VIEW_KIND_MODE_CORNER/setup.rpt and hold.rpt")
    print(f"{verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())

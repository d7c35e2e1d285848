#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py    Flat timing and core clock across both levels
# ==============================================================================

import argparse
import os
import pathlib
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent

# --------------------------------------------------------------------- limits
# The specification's core clock targets, flat across both levels
INSERTION_LIMIT_NS = 5.1
SKEW_LIMIT_NS = 0.7

# The specification's shares of the skew limit: the spread of the registers
# of both levels, and how far the SRAM clock pins may lead the earliest
# register (Specification, section 14.5)
REGISTER_SPREAD_NS = 0.40
SRAM_ADVANCE_NS = 0.30

# Sign-off's corner names, which name its parasitics files
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its four lanes.")
    parser.add_argument("--top-netlist", default="build/fse_top/final.v")
    parser.add_argument("--lane-netlist", default="build/fse_lane/final.v")
    parser.add_argument("--top-parasitics", default="build/signoff/fse_top/parasitics",
                        help="folder of the top's sign-off parasitics, CORNER.spef")
    parser.add_argument("--lane-parasitics", default="build/signoff/fse_lane/parasitics",
                        help="folder of the lane's sign-off parasitics, CORNER.spef")
    parser.add_argument("--constraints", default="constraints", help="folder of fse_top.MODE.sdc")
    parser.add_argument("--out", default="build/flatchecks/flat_timing")
    parser.add_argument("--threads", type=int, default=8, help="threads for all sessions together")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--register-spread-ns", type=float, default=REGISTER_SPREAD_NS,
                        help="share of the skew for the registers' spread")
    parser.add_argument("--sram-advance-ns", type=float, default=SRAM_ADVANCE_NS,
                        help="share of the skew for the SRAMs' lead on the earliest register")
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


# --------------------------------------------------------------------- sessions
def start(args, mode, corner, threads):
    folder = pathlib.Path(args.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    spef = f"{CORNERS[corner]}.spef"
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder),
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_LANE_NETLIST=args.lane_netlist,
                       FLAT_TOP_SPEF=str(pathlib.Path(args.top_parasitics) / spef),
                       FLAT_LANE_SPEF=str(pathlib.Path(args.lane_parasitics) / spef),
                       FLAT_SDC=str(pathlib.Path(args.constraints) / f"fse_top.{mode}.sdc"))
    log = open(folder / "sta.log", "w")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(HERE / "flat_timing.tcl")]
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment), folder, log


def results(folder):
    """The figures, lists and notes that a session printed, and whether it ran to its end."""
    figures, lists, notes, finished = {}, {}, [], False
    for line in (folder / "sta.log").read_text(errors="replace").splitlines():
        words = line.split()
        if line.startswith("figure ") and len(words) == 3:
            figures[words[1]] = float(words[2])
        elif line.startswith("list ") and len(words) >= 3:
            lists[words[1]] = (int(words[2]), words[3:])
        elif line.startswith("note: "):
            notes.append(line[6:])
        elif line.startswith("flat timing finished"):
            finished = True
    return figures, lists, notes, finished


def newer(path, than):
    return os.path.exists(path) and os.path.exists(than) and os.path.getmtime(path) >= os.path.getmtime(than)


# --------------------------------------------------------------------- judging
def judge_session(verdicts, args, mode, corner, folder, figures, lists, notes):
    where = f"{mode}/{corner}"
    spef = f"{CORNERS[corner]}.spef"

    # parasitics
    stale = [name for name, spef_path, netlist in
             (("top", pathlib.Path(args.top_parasitics) / spef, args.top_netlist),
              ("lane", pathlib.Path(args.lane_parasitics) / spef, args.lane_netlist))
             if not newer(spef_path, netlist)]
    count, names = lists.get("unannotated", (None, []))
    if count is None:
        verdicts.judge(False, f"parasitics {where}", "the session reported no annotation")
    else:
        text = f"{count} loaded drivers without full parasitics{': ' + ' '.join(names) if names else ''}"
        text += f", {figures.get('spef_warnings', 0):.0f} reader warnings"
        if stale:
            text += f"; the {' and '.join(stale)} parasitics are missing or older than the netlist"
        verdicts.judge(count == 0 and not stale, f"parasitics {where}", text)

    # slack
    for check in ("setup", "hold"):
        wns, tns = figures.get(f"{check}_wns"), figures.get(f"{check}_tns")
        if wns is None or tns is None:
            verdicts.judge(False, f"{check} {where}", "no slack was reported")
            continue
        verdicts.judge(wns >= 0 and tns >= 0, f"{check} {where}", f"WNS {wns:+.3f} ns, TNS {tns:.3f} ns")

    for note in notes:
        print(f"note {where}: {note}")

    if mode != "func":
        return

    # core clock
    unclocked, names = lists.get("unclocked_sinks", (None, []))
    groups = ("top",) + LANES + ("sram",)
    empty = [group for group in groups if not figures.get(f"sinks_{group}")]
    if unclocked is None:
        verdicts.judge(False, f"clock sinks {corner}", "the session reported no clock sinks")
        return
    text = ", ".join(f"{group} {figures.get(f'sinks_{group}', 0):.0f}" for group in groups)
    if unclocked:
        text += f"; {unclocked} without a clk arrival: {' '.join(names)}"
    if empty:
        text += f"; none found in {', '.join(empty)}"
    verdicts.judge(not unclocked and not empty, f"clock sinks {corner}", text)
    if empty or "latest_all" not in figures:
        return
    for group in groups:
        print(f"info clock {corner}: {group:8s} {figures[f'earliest_{group}']:.3f} to {figures[f'latest_{group}']:.3f} ns")
    insertion = figures["latest_all"]
    skew = figures["latest_all"] - figures["earliest_all"]
    verdicts.judge(insertion <= INSERTION_LIMIT_NS, f"clock insertion {corner}",
                   f"{insertion:.3f} ns (at most {INSERTION_LIMIT_NS})")
    verdicts.judge(skew <= SKEW_LIMIT_NS, f"clock skew {corner}",
                   f"{skew:.3f} ns (at most {SKEW_LIMIT_NS}), sinks from {figures['earliest_all']:.3f} to {insertion:.3f} ns")

    # shares of the skew
    registers = [group for group in groups if group != "sram"]
    earliest = min(figures[f"earliest_{group}"] for group in registers)
    latest = max(figures[f"latest_{group}"] for group in registers)
    verdicts.judge(latest - earliest <= args.register_spread_ns, f"clock register spread {corner}",
                   f"{latest - earliest:.3f} ns (at most {args.register_spread_ns:g}), registers from {earliest:.3f} to {latest:.3f} ns")
    lead = max(0.0, earliest - figures["earliest_sram"])
    verdicts.judge(lead <= args.sram_advance_ns, f"clock SRAM advance {corner}",
                   f"{lead:.3f} ns ahead of the earliest register (at most {args.sram_advance_ns:g}), "
                   f"SRAM clock pins from {figures['earliest_sram']:.3f} to {figures['latest_sram']:.3f} ns")


def main():
    args = arguments()
    verdicts = Verdicts()
    for path in (args.top_netlist, args.lane_netlist):
        if not os.path.exists(path):
            verdicts.judge(False, "inputs", f"{path} is missing")
    if verdicts.failed:
        print(f"{verdicts.passed} passed, {verdicts.failed} failed")
        return 1

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    threads = max(1, args.threads // len(sessions))
    running = [(mode, corner, *start(args, mode, corner, threads)) for mode, corner in sessions]
    began = time.time()
    for mode, corner, process, folder, log in running:
        try:
            status = process.wait(timeout=max(1, args.timeout - (time.time() - began)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "a time-out"
        log.close()
        figures, lists, notes, finished = results(folder)
        if status != 0 or not finished:
            verdicts.judge(False, f"session {mode}/{corner}", f"ended with {status}; see {folder}/sta.log")
        judge_session(verdicts, args, mode, corner, folder, figures, lists, notes)

    print(f"sessions took {time.time() - began:.0f} s; paths in {args.out}/MODE_CORNER/setup.rpt and hold.rpt")
    print(f"{verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())

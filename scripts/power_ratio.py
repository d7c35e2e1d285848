#!/usr/bin/env python3
# ==============================================================================
# power_ratio.py    Power-virus against sustained standard-cell power
# ==============================================================================

import argparse
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent

# --------------------------------------------------------------------- limits
# The specification's floor on the power virus's standard-cell power, as a
# multiple of the sustained workload's
RATIO_FLOOR = 1.3

# Share of the netlist's pins that the activity must cover, as sign-off asks
# of its own power run
ANNOTATED_FLOOR_PCT = 95.0

WORKLOADS = ("sustained", "virus")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
SRAM_COUNT = 14
CLOCK_GATE_MODEL = ROOT / "tb/models/sg13g2_slgcp_1.v"

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
DECLARED = re.compile(r"^\s*(?:wire|input|output|inout)\s*(?:\[\d+:\d+\])?\s*(%s)\s*;" % IDENTIFIER, re.M)
INSTANCE = re.compile(r"^(\s*)(%s)(\s+)(%s)(\s*\()" % (IDENTIFIER, IDENTIFIER), re.M)
FILLER = re.compile(r"^\s*sg13g2_(?:fill|decap)_\d+\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def arguments():
    parser = argparse.ArgumentParser(description="Standard-cell power of the power virus against the sustained workload.")
    parser.add_argument("--top-netlist", default="build/fse_top/final.v")
    parser.add_argument("--lane-netlist", default="build/fse_lane/final.v")
    parser.add_argument("--top-parasitics", default="build/signoff/fse_top/parasitics")
    parser.add_argument("--lane-parasitics", default="build/signoff/fse_lane/parasitics")
    parser.add_argument("--constraints", default="constraints/fse_top.func.sdc")
    parser.add_argument("--bench", default="tb/fse_tb.sv")
    parser.add_argument("--period-ns", default="8.333")
    parser.add_argument("--out", default="build/flatchecks/power_ratio")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
    return parser.parse_args()


class Failed(Exception):
    pass


def run(command, log, timeout, **options):
    """Run a command with its output in log; a non-zero exit or a time-out fails the check."""
    with open(log, "w") as stream:
        stream.write(" ".join(map(str, command)) + "\n")
        stream.flush()
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, **options).returncode
        except subprocess.TimeoutExpired:
            raise Failed(f"{command[0]} ran past {timeout} s; see {log}")
    if status != 0:
        raise Failed(f"{command[0]} exited with {status}; see {log}")


# --------------------------------------------------------------------- models
def cell_models(out, timeout):
    """The kit's cells as Verilog, from their typical Liberty, with the clock gate's own model."""
    liberty = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    generated = out / "cells_liberty.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {generated}"],
        out / "cells.log", timeout)
    text = generated.read_text()
    # Liberty gives the clock gate's latch only as a state table, which the
    # reader skips, so the behavioural model stands in for it.
    text = re.sub(r"^module sg13g2_slgcp_1\b.*?^endmodule\n", "", text, flags=re.S | re.M)
    text = re.sub(r"^module .*?^endmodule\n", trace_ports_only, text, flags=re.S | re.M)
    cells = out / "cells.v"
    cells.write_text("`timescale 1ns/1ps\n" + text)

    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    srams = [kit / f"{name}.v" for name in SRAMS] + [kit / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    missing = [str(path) for path in srams + [CLOCK_GATE_MODEL] if not path.exists()]
    if missing:
        raise Failed(f"missing models: {', '.join(missing)}")
    return [cells, CLOCK_GATE_MODEL] + srams


def trace_ports_only(match):
    """A cell model whose inner signals are left out of the activity file, which needs only the pins."""
    lines = match.group(0).splitlines(keepends=True)
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", match.group(0), re.M))
    for number, line in enumerate(lines):
        declared = re.match(r"^\s*(?:wire|reg)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", line)
        if declared and declared.group(1) not in ports:
            lines.insert(number, "/* verilator tracing_off */\n")
            lines.insert(len(lines) - 1, "/* verilator tracing_on */\n")
            break
    return "".join(lines)


def simulation_netlist(source, target):
    """A copy of a routed netlist without fillers, and with no instance named as a net."""
    text = pathlib.Path(source).read_text()
    if not re.search(r"^module\s", text, re.M):
        raise Failed(f"{source} holds no module")
    text = FILLER.sub("", text)
    nets = {name.strip() for name in DECLARED.findall(text)}
    renamed = []

    # The simulator refuses an instance that shares a net's name.
    def rename(match):
        cell, name = match.group(2).strip(), match.group(4).strip()
        if cell in KEYWORDS or name not in nets:
            return match.group(0)
        renamed.append(name)
        new = name + "_cell " if name.startswith("\\") else name + "_cell"
        return f"{match.group(1)}{match.group(2)}{match.group(3)}{new}{match.group(5)}"

    text = INSTANCE.sub(rename, text)

    # The netlist's inner nets are left out of the activity file, since the
    # timer takes activity from the cells' pins and the ports. Tracing is on
    # again for the instances, or nothing below them would be traced.
    nets = re.search(r"^\s*wire\s", text, re.M)
    first = nets and next((match for match in INSTANCE.finditer(text, nets.start())
                           if match.group(2).strip() not in KEYWORDS), None)
    if first:
        text = (text[:nets.start()] + "/* verilator tracing_off */\n" + text[nets.start():first.start()]
                + "/* verilator tracing_on */\n" + text[first.start():])
    pathlib.Path(target).write_text("`timescale 1ns/1ps\n" + text)
    return renamed


def wrap_top(netlist, wrapper):
    """Moves the top's cells one level down, under the instance core of a wrapper named fse_top.

    Cells that the simulator merges into the bench's untraced instance of
    the design are not traced, and tracing a cell pin that the simulator
    merges with a bench signal stops it with an internal error. The wrapper
    therefore keeps the netlist's top whole, as core, and passes every port
    through a wire of its own that the simulator may not merge away."""
    text = pathlib.Path(netlist).read_text()
    header = re.search(r"^module\s+fse_top\s*\((.*?)\);\n", text, re.S | re.M)
    if not header:
        raise Failed(f"{netlist} has no module fse_top")
    body = text[header.end():]
    declarations = body[:re.search(r"^\s*(?:wire|\w+\s+\S+\s*\()", body, re.M).start()]
    ports = re.findall(r"^\s*(input|output)\s*(\[[^]]*\])?\s*(\w+)\s*;", declarations, re.M)
    if not ports:
        raise Failed(f"{netlist}: the ports of fse_top were not found")
    pathlib.Path(netlist).write_text(text[:header.start()] + f"module fse_top_cells ({header.group(1)});\n"
                                     + "/* verilator no_inline_module */\n" + body)

    lines = ["`timescale 1ns/1ps", f"module fse_top ({header.group(1)});", "/* verilator no_inline_module */"]
    lines += [f"{direction} {width or ''} {name};" for direction, width, name in ports]
    for direction, width, name in ports:
        lines.append(f"wire {width or ''} {name}_pin /* verilator public_flat_rw */;")
        lines.append(f"assign {name}_pin = {name};" if direction == "input" else f"assign {name} = {name}_pin;")
    connections = ",\n    ".join(f".{name}({name}_pin)" for _, _, name in ports)
    lines += ["", f"fse_top_cells core (\n    {connections});", "", "endmodule", ""]
    pathlib.Path(wrapper).write_text("\n".join(lines))


def build(args, out, models, netlists):
    """The simulator's bench, rebuilt only when its command or a source has changed."""
    folder = out / "obj"

    # The simulator stops with an internal error when it traces the bench or
    # anything merged with the bench's signals, so only the design below its
    # wrapper is traced.
    bench = (ROOT / args.bench).resolve()
    config = out / "trace.vlt"
    config.write_text(f'`verilator_config\ntracing_off -file "{bench}"\n')
    sources = [config, HERE / "saif_main.cpp", *models, *netlists, bench]
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(args.threads), "--timing",
               "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "--Mdir", str(folder), "--prefix", "Vbench", "--top-module", "fse_tb", "-o", "bench",
               *map(str, sources)]

    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(pathlib.Path(path).read_bytes())
    stamp = out / "build.sha256"
    program = folder / "bench"
    if program.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return program, False

    shutil.rmtree(folder, ignore_errors=True)
    stamp.unlink(missing_ok=True)
    run(command, out / "build.log", args.timeout, cwd=ROOT)
    stamp.write_text(digest.hexdigest())
    return program, True


# --------------------------------------------------------------------- workloads
def simulate(args, out, bench):
    """Each workload's run in parallel; the SAIF of each that ends in BENCH PASS."""
    running = {}
    for workload in WORKLOADS:
        log = open(out / f"{workload}.log", "w")
        command = [str(bench), f"+test={workload}", f"+period_ns={args.period_ns}",
                   "+verilator+seed+1", "+verilator+rand+reset+2", f"+saif={out / workload}.saif"]
        log.write(" ".join(command) + "\n")
        log.flush()
        running[workload] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT), log)
    results = {}
    for workload, (process, log) in running.items():
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "a time-out"
        log.close()
        lines = (out / f"{workload}.log").read_text(errors="replace").splitlines()
        passed = status == 0 and any(line.strip() == "BENCH PASS" for line in lines) \
            and not any("BENCH FAIL" in line for line in lines)
        figures = [line.strip() for line in lines if line.startswith("FIGURE ")]
        results[workload] = (passed, status, figures + [f"{duration_us(out / f'{workload}.saif'):.1f} us traced"])
    return results


def duration_us(saif):
    """The span of a SAIF file, over which its activity is averaged."""
    if not saif.exists():
        return float("nan")
    with open(saif) as stream:
        head = stream.read(4096)
    found = re.search(r"\(DURATION\s+(\d+)\)", head)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ps|ns|us)\)", head)
    if not found or not scale:
        return float("nan")
    return int(found.group(1)) * int(scale.group(1)) * {"ps": 1e-6, "ns": 1e-3, "us": 1.0}[scale.group(2)]


def power(args, out, workload, threads):
    """Start the timer's power session on one workload's activity."""
    folder = out / workload
    folder.mkdir(exist_ok=True)
    environment = dict(os.environ, FLAT_CORNER="typ", FLAT_OUT=str(folder),
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_LANE_NETLIST=args.lane_netlist,
                       FLAT_TOP_SPEF=str(pathlib.Path(args.top_parasitics) / "typ_1p20V_25C.spef"),
                       FLAT_LANE_SPEF=str(pathlib.Path(args.lane_parasitics) / "typ_1p20V_25C.spef"),
                       FLAT_SDC=args.constraints, FLAT_SAIF=str(out / f"{workload}.saif"))
    log = open(folder / "sta.log", "w")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(HERE / "power_ratio.tcl")]
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=ROOT), log


def figures_of(log):
    found, finished = {}, False
    for line in pathlib.Path(log).read_text(errors="replace").splitlines():
        words = line.split()
        if line.startswith("figure ") and len(words) == 3:
            found[words[1]] = float(words[2])
        elif line.startswith("list unannotated ") and len(words) >= 3:
            found["unannotated_drivers"] = float(words[2])
        elif line.startswith("power session finished"):
            finished = True
    return found, finished


# --------------------------------------------------------------------- judging
def main():
    args = arguments()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def judge(ok, name, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        passed, failed = passed + ok, failed + (not ok)

    began = time.time()
    try:
        for path in (args.top_netlist, args.lane_netlist, args.bench, args.constraints):
            if not os.path.exists(path):
                raise Failed(f"{path} is missing")
        for name, folder in (("top", args.top_parasitics), ("lane", args.lane_parasitics)):
            netlist = args.top_netlist if name == "top" else args.lane_netlist
            spef = pathlib.Path(folder) / "typ_1p20V_25C.spef"
            if not spef.exists() or spef.stat().st_mtime < os.path.getmtime(netlist):
                raise Failed(f"the {name}'s typical parasitics {spef} are missing or older than its netlist")

        models = cell_models(out, args.timeout)
        netlists = [out / "lane.v", out / "top.v", out / "wrapper.v"]
        renamed = simulation_netlist(args.lane_netlist, netlists[0]) + simulation_netlist(args.top_netlist, netlists[1])
        wrap_top(netlists[1], netlists[2])
        if renamed:
            print(f"note: renamed for the simulator, so their own pins get no activity: {', '.join(renamed)}")
        bench, built = build(args, out, models, netlists)
        print(f"info: simulation {'built' if built else 'unchanged'} after {time.time() - began:.0f} s")
    except Failed as error:
        judge(False, "simulation build", str(error))
        print(f"{passed} passed, {failed} failed")
        return 1

    started = time.time()
    runs = simulate(args, out, bench)
    for workload, (ok, status, figures) in runs.items():
        judge(ok, f"run {workload}", f"{'BENCH PASS' if ok else f'no BENCH PASS (exit {status})'} on the routed netlists"
              + (f", {'; '.join(figures)}" if figures else "") + f"; see {out / workload}.log")
    print(f"info: runs took {time.time() - started:.0f} s")
    if not all(ok for ok, _, _ in runs.values()):
        print(f"{passed} passed, {failed} failed")
        return 1

    started = time.time()
    threads = max(1, args.threads // len(WORKLOADS))
    sessions = {workload: power(args, out, workload, threads) for workload in WORKLOADS}
    cells = {}
    for workload, (process, log) in sessions.items():
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "a time-out"
        log.close()
        found, finished = figures_of(out / workload / "sta.log")
        needed = ("total_mw", "sram_mw", "annotated_pct", "srams", "unannotated_drivers")
        if status != 0 or not finished or any(name not in found for name in needed):
            judge(False, f"power {workload}", f"the power session ended with {status} and gave "
                  f"{', '.join(sorted(found)) or 'no figures'}; see {out / workload}/sta.log")
            continue
        standard = found["total_mw"] - found["sram_mw"]
        covered = found["annotated_pct"] >= ANNOTATED_FLOOR_PCT and found["srams"] == SRAM_COUNT \
            and found["unannotated_drivers"] == 0
        judge(covered, f"power {workload}",
              f"standard cells {standard:.3f} mW (all {found['total_mw']:.3f} mW less {found['srams']:.0f} SRAMs' "
              f"{found['sram_mw']:.3f} mW), activity on {found['annotated_pct']:.1f}% of the pins "
              f"(at least {ANNOTATED_FLOOR_PCT:g}%), {found['unannotated_drivers']:.0f} loaded drivers without parasitics")
        cells[workload] = standard
    print(f"info: power sessions took {time.time() - started:.0f} s")

    if len(cells) == len(WORKLOADS):
        ratio = cells["virus"] / cells["sustained"] if cells["sustained"] > 0 else float("inf")
        judge(cells["sustained"] > 0 and ratio >= RATIO_FLOOR, "ratio",
              f"virus {cells['virus']:.3f} mW / sustained {cells['sustained']:.3f} mW = {ratio:.3f} (at least {RATIO_FLOOR:g}), "
              "standard cells at the typical corner, each averaged over its whole run")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# handoff_sdc.py    Generate stand-alone hand-off SDC from a sign-off run
# ==============================================================================

import argparse
import datetime
import hashlib
import json
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")

ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)(\[expr \{[^]]*\}\]|\S+)(\s+.*)$")
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$")
GRADE = re.compile(r"^\s*if \{\[info exists ::env\((\w+)\)\]\} \{\s*$")


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Write each mode's SDC at each corner with the port delays "
                                                 "that a sign-off run timed, in place of the sign-off's arrival script.")
    parser.add_argument("--level", required=True, help="fse_lane or fse_top")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def timed_sdc(session, report):
    """The checkout's copy of the one SDC that the run's session read, unchanged since the run."""
    if not os.path.isfile(session):
        raise Failure(f"{session} is missing")
    text = open(session).read()
    root = re.search(r'^set ::so::root "([^"]+)"$', text, re.M)
    files = re.search(r"^set ::so::sdc \[list (.*)\]$", text, re.M)
    if not root or not files:
        raise Failure(f"{session}: no SDC list")
    paths = [os.path.relpath(path, root.group(1)) for path in re.findall(r'"([^"]+)"', files.group(1))]
    if len(paths) != 1:
        raise Failure(f"{session}: {len(paths)} SDC files, where one is expected")
    source = paths[0]
    recorded = json.load(open(report)).get("inputs", {}).get(source)
    if not os.path.isfile(source):
        raise Failure(f"{source} is missing")
    if recorded != hashlib.sha256(open(source, "rb").read()).hexdigest():
        raise Failure(f"{source} differs from the copy that {report} timed")
    listed = re.search(r"^set ::so::vars \[list (.*)\]$", text, re.M)
    values = re.findall(r'"([^"]*)"', listed.group(1)) if listed else []
    if len(values) % 2:
        raise Failure(f"{session}: unparsed variable list")
    return source, dict(zip(values[0::2], values[1::2]))


def references(facts):
    """{clock: (register clock pin, mean arrival in ns)} as the run recorded them."""
    if not os.path.isfile(facts):
        raise Failure(f"{facts} is missing")
    found = {}
    for line in open(facts, errors="replace"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "reference":
            continue
        if len(fields) != 4:
            raise Failure(f"{facts}: unparsed reference line: {line.strip()}")
        clock, pin, arrival = fields[1], fields[2], float(fields[3])
        if clock in found and found[clock] != (pin, arrival):
            raise Failure(f"{facts}: clock {clock} has two reference registers")
        found[clock] = (pin, arrival)
    return found


def derates(lines, source):
    """Early and late factors, which must be the same on cells and nets."""
    factors = {}
    for line in lines:
        match = DERATE.match(line)
        if match:
            factors[(match.group(1), match.group(2))] = float(match.group(3))
    for side in ("early", "late"):
        if (side, "cell") not in factors or (side, "net") not in factors:
            raise Failure(f"{source}: no {side} derate on both cells and nets")
        if factors[(side, "cell")] != factors[(side, "net")]:
            raise Failure(f"{source}: {side} derates differ between cells and nets")
    return factors[("early", "cell")], factors[("late", "cell")]


def shifted(value, sign, name):
    """Tcl for VALUE plus or minus $NAME."""
    inner = value[len("[expr {"):-len("}]")] if value.startswith("[expr {") else value
    if re.fullmatch(r"0(\.0*)?", inner):
        return f"${name}" if sign == "+" else f"[expr {{-${name}}}]"
    if re.search(r"\s", inner.strip()):
        inner = f"({inner})"
    return f"[expr {{{inner} {sign} ${name}}}]"


def aligned(block):
    """Port delay lines of one group, split into columns and padded."""
    if not block:
        return []
    widths = [max(len(row[column]) for row in block) for column in range(4)]
    return [" ".join(row[column].ljust(widths[column]) for column in range(4)) + " " + row[4] for row in block]


def graded(lines, variables, source):
    """The lines with each block that a speed grade's variable selects resolved: its body with the
    run's value in place of the variable where the run set it, else nothing."""
    out = []
    block = None
    for number, line in enumerate(lines, 1):
        match = GRADE.match(line)
        if match:
            block = match.group(1)
            if block in variables:
                out.append(f"# {block} = {variables[block]} in the sign-off run")
            continue
        if block is not None:
            if line.strip() == "}":
                block = None
            elif block in variables:
                out.append(re.sub(r"\$::env\((\w+)\)", lambda name: variables[name.group(1)], line.strip()))
            continue
        out.append(line)
    if block is not None:
        raise Failure(f"{source}: unclosed block of {block}")
    for line in out:
        if "::env(" in line:
            raise Failure(f"{source}: environment variable left unresolved: {line.strip()}")
    return out


def generate(level, mode, corner, source, facts, run, variables):
    lines = graded(open(source).read().splitlines(), variables, source)
    early_factor, late_factor = derates(lines, source)
    found = references(facts)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(facts), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    clocks = {}
    out = []
    title = f"{level}.{mode}.{corner}.sdc"
    banner_rules = 0
    delays = []

    for number, line in enumerate(lines, 1):
        # banner
        if banner_rules < 2 and re.match(r"^# =+$", line):
            banner_rules += 1
            out.append(line)
            if banner_rules == 2:
                out.append("")
                out.append(f"# Generated by scripts/handoff_sdc.py from {source} and the")
                out.append(f"# sign-off run {run} ({CORNERS[corner]}, {stamp}).")
                out.append("# Do not edit: regenerate it with make handoff.")
            continue
        if banner_rules == 1:
            out.append(f"# {title}    Hand-off constraints, {mode} mode, {corner} corner")
            continue

        # arrival script
        if re.match(r"^\s*source\s+\S*/sdc\.tcl\s*$", line):
            out.append("# The port delays below count from the clock's arrival at the registers in")
            out.append("# the sign-off run, early for -min and late for -max, so they hold with the")
            out.append("# clocks propagated through the routed tree.")
            out.append("set_propagated_clock [all_clocks]")
            continue
        match = ARRIVAL.match(line)
        if match:
            name, clock = match.groups()
            if clock not in found:
                raise Failure(f"{facts}: no reference register of clock {clock}")
            pin, mean = found[clock]
            clocks[name] = clock
            out.append(f"# {clock}: {mean:.4f} ns mean at {pin}")
            out.append(f"set {name + '_early':<14} {mean * 2 * early_factor / (early_factor + late_factor):.4f}")
            out.append(f"set {name + '_late':<14} {mean * 2 * late_factor / (early_factor + late_factor):.4f}")
            continue

        # port delays
        match = DELAY.match(line)
        if match:
            head, direction, name, gap, side, space, value, tail = match.groups()
            if name not in clocks:
                raise Failure(f"{source}:{number}: ${name} is not an arrival of at_mean_arrival")
            arrival = f"{name}_{'late' if side == 'max' else 'early'}"
            sign = "+" if direction == "input" else "-"
            delays.append((head.strip(), f"-clock {clocks[name]}", f"-{side}", shifted(value, sign, arrival), tail.strip()))
            continue
        out.extend(aligned(delays))
        delays = []

        if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$", line):
            raise Failure(f"{source}:{number}: line left unconverted: {line.strip()}")
        out.append(line)

    out.extend(aligned(delays))
    if banner_rules < 2:
        raise Failure(f"{source}: no ruled banner")
    if not clocks:
        raise Failure(f"{source}: no at_mean_arrival to replace")
    return "\n".join(out) + "\n"


def main():
    args = arguments()
    os.makedirs(args.out, exist_ok=True)
    failed = 0
    for mode in MODES:
        for corner, name in CORNERS.items():
            session = os.path.join(args.signoff, "timing", mode, name)
            facts = os.path.join(session, "sta.tsv")
            target = os.path.join(args.out, f"{args.level}.{mode}.{corner}.sdc")
            try:
                source, variables = timed_sdc(os.path.join(session, "sta.tcl"), os.path.join(args.signoff, "report.json"))
                text = generate(args.level, mode, corner, source, facts, args.signoff, variables)
            except (Failure, OSError, ValueError) as error:
                print(f"FAIL handoff_sdc: {error}")
                if os.path.exists(target):
                    os.remove(target)
                failed += 1
                continue
            with open(target, "w") as file:
                file.write(text)
            print(f"{target} from {facts}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

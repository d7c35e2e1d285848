#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan chains traced in a netlist, shift run judged
# ==============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 40.0
# The bench drives scan_in and samples scan_out this long after each rising edge.
DRIVE_OFFSET_NS = 10.0

LANE_MODULE = "fse_lane"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|clkbuf|dlygate)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")


class TraceError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(%s)\s+(%s)\s*\((.*?)\)\s*;" % (IDENTIFIER, IDENTIFIER), re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:wire|logic|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(%s)\s*[;,)]" % IDENTIFIER, re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, high, low, port in DECLARATION.findall(body):
            width = abs(int(high) - int(low)) + 1 if high else 1
            self.ports[bare(port)] = (direction, width, int(low) if high else None)
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for statement in ASSIGN.finditer(body):
            target, source = bare(statement.group(1)), bare(statement.group(2))
            self.loads.setdefault(source, []).append(("assign", target))
            self.drivers[target] = ("assign", source)
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), bare(match.group(2))
            if cell in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            pins = {}
            for pin, text in PIN.findall(match.group(3)):
                pins[pin] = self.bits(text)
            self.instances[name] = (cell, pins)

    @staticmethod
    def bits(text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            items = [item for item in re.split(r",\s*", text.strip("{} \n")) if item.strip()]
            return [bare(item) for item in items]
        return [bare(text)]

    def connect(self, cells):
        """Index the loads and drivers of every net bit, given the modules of the cells."""
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                widths = cells.pin_width(cell, pin)
                if len(nets) == 1 and widths > 1:
                    nets = ["%s[%d]" % (nets[0], index) for index in range(widths - 1, -1, -1)]
                if len(nets) != widths:
                    raise TraceError("%s %s pin %s: %d bits connected, %d expected" % (cell, name, pin, len(nets), widths))
                for position, net in enumerate(nets):
                    bit = pin if widths == 1 else "%s[%d]" % (pin, widths - 1 - position)
                    if cells.is_output(cell, pin):
                        self.drivers[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
                pins[pin] = nets


class Cells:
    """Pin directions and widths of the cells and macros, from their models."""

    def __init__(self, models, modules):
        self.pins = {}
        for path in models:
            for match in MODULE.finditer(Path(path).read_text()):
                header = Module(match.group(1), match.group(2) + ";")
                body = Module(match.group(1), match.group(3))
                self.pins[match.group(1)] = dict(header.ports, **body.ports)
        for module in modules:
            self.pins[module.name] = module.ports

    def pin_width(self, cell, pin):
        if cell not in self.pins:
            raise TraceError("no model of cell %s" % cell)
        if pin not in self.pins[cell]:
            raise TraceError("cell %s has no pin %s" % (cell, pin))
        return self.pins[cell][pin][1]

    def is_output(self, cell, pin):
        return self.pins[cell][pin][0] == "output"


def read_netlist(path):
    text = Path(path).read_text()
    modules = [Module(match.group(1), match.group(3)) for match in MODULE.finditer(text)]
    if not modules:
        raise TraceError("%s holds no module" % path)
    return modules


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

class Chain:
    def __init__(self, index):
        self.index = index
        self.edges = []
        self.inverted = False
        self.lanes = []
        self.fault = None

    @property
    def flops(self):
        return len(self.edges)

    @property
    def falling(self):
        return self.edges.count("fall")

    def latency(self):
        """Cycles from a bit driven at scan_in to its sampling at scan_out."""
        time = DRIVE_OFFSET_NS
        for edge in self.edges:
            offset = 0.0 if edge == "rise" else SHIFT_PERIOD_NS / 2
            time = math.floor((time - offset) / SHIFT_PERIOD_NS + 1) * SHIFT_PERIOD_NS + offset
        return math.ceil((time - DRIVE_OFFSET_NS) / SHIFT_PERIOD_NS)


class Tracer:
    def __init__(self, module, cells, lane_chains=None):
        self.module = module
        self.cells = cells
        self.lane_chains = lane_chains or {}

    def cell(self, instance):
        return self.module.instances[instance][0]

    def output_net(self, instance):
        cell, pins = self.module.instances[instance]
        outputs = [nets[0] for pin, nets in pins.items() if self.cells.is_output(cell, pin) and nets]
        return outputs[0] if len(outputs) == 1 else None

    def input_net(self, instance, pin):
        nets = self.module.instances[instance][1].get(pin)
        return nets[0] if nets else None

    def scan_sinks(self, net, inverted=False, seen=None):
        """Scan loads of a net, through buffers and inverters."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        sinks = []
        if re.match(r"^scan_out\[\d+\]$", net):
            sinks.append(("port", net, inverted))
        for instance, pin in self.module.loads.get(net, []):
            if instance == "assign":
                sinks.extend(self.scan_sinks(pin, inverted, seen))
                continue
            cell = self.cell(instance)
            if pin == "SCD":
                sinks.append(("flop", instance, inverted))
            elif cell == LANE_MODULE and pin.startswith("scan_in["):
                sinks.append(("lane", instance, inverted, pin))
            elif pin == "A" and (PASS_THROUGH.match(cell) or INVERTER.match(cell)):
                following = self.output_net(instance)
                if following:
                    sinks.extend(self.scan_sinks(following, inverted != bool(INVERTER.match(cell)), seen))
        return sinks

    def clock_edge(self, instance):
        """Edge on which a flop shifts, from the inverters between its clock pin and a port."""
        net = self.input_net(instance, "CLK")
        inverted = False
        for _ in range(200):
            if net is None:
                break
            if net in self.module.ports and self.module.ports[net][0] == "input":
                return "fall" if inverted else "rise"
            driver = self.module.drivers.get(net)
            if driver is None:
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = self.cell(driver[0])
            if PASS_THROUGH.match(cell):
                net = self.input_net(driver[0], "A")
            elif INVERTER.match(cell):
                inverted = not inverted
                net = self.input_net(driver[0], "A")
            elif CLOCK_GATE.match(cell):
                net = self.input_net(driver[0], "CLK")
            else:
                raise TraceError("clock of %s passes through %s %s" % (instance, cell, driver[0]))
        raise TraceError("clock of %s reaches no input port" % instance)

    def follow(self, index):
        chain = Chain(index)
        net = "scan_in[%d]" % index
        visited = set()
        try:
            while True:
                sinks = self.scan_sinks(net)
                if len(sinks) != 1:
                    names = ", ".join(sink[1] for sink in sinks[:4])
                    raise TraceError("net %s %s" % (net, "forks into %s" % names if sinks else "reaches no scan input"))
                sink = sinks[0]
                chain.inverted ^= sink[2]
                if sink[0] == "port":
                    if sink[1] != "scan_out[%d]" % index:
                        raise TraceError("ends on %s" % sink[1])
                    return chain
                if sink[0] == "lane":
                    lane, pin = sink[1], sink[3]
                    inner = self.lane_chains.get(int(pin[8:-1]))
                    if inner is None:
                        raise TraceError("passes %s %s, whose chain is not known" % (lane, pin))
                    if inner.fault:
                        raise TraceError("passes %s %s, whose chain is broken" % (lane, pin))
                    chain.edges.extend(inner.edges)
                    chain.inverted ^= inner.inverted
                    chain.lanes.append(lane)
                    out_pin = pin.replace("scan_in", "scan_out")
                    nets = [n for n, (instance, bit) in self.outputs_of(lane) if bit == out_pin]
                    if len(nets) != 1:
                        raise TraceError("%s %s is not connected" % (lane, out_pin))
                    net = nets[0]
                    continue
                flop = sink[1]
                if flop in visited:
                    raise TraceError("loops at %s" % flop)
                visited.add(flop)
                chain.edges.append(self.clock_edge(flop))
                net = self.input_net(flop, "Q")
                if net is None:
                    raise TraceError("stops at %s, whose Q is open" % flop)
        except TraceError as error:
            chain.fault = "after %d flops: %s" % (chain.flops, error)
            return chain

    def outputs_of(self, instance):
        return [(net, driver) for net, driver in self.module.drivers.items() if driver[0] == instance]


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

def trace(arguments):
    lane_modules = read_netlist(arguments.lane)
    lane = next((m for m in lane_modules if m.name == LANE_MODULE), None)
    if lane is None:
        raise TraceError("%s holds no module %s" % (arguments.lane, LANE_MODULE))
    modules = list(lane_modules)
    top = None
    if arguments.top:
        top_modules = read_netlist(arguments.top)
        top = top_modules[0]
        modules += top_modules
    cells = Cells(arguments.cells, modules)

    lane.connect(cells)
    lane_tracer = Tracer(lane, cells)
    lane_chains = {index: lane_tracer.follow(index) for index in range(lane.ports["scan_in"][1])}
    chains = lane_chains
    if top:
        top.connect(cells)
        top_tracer = Tracer(top, cells, lane_chains)
        chains = {index: top_tracer.follow(index) for index in range(top.ports["scan_in"][1])}

    with open(arguments.out, "w") as out:
        for index, chain in sorted(chains.items()):
            out.write("chain %d flops %d falling %d inverted %d latency %d lanes %s fault %s\n" % (
                index, chain.flops, chain.falling, chain.inverted, -1 if chain.fault else chain.latency(),
                ",".join(chain.lanes) or "-", chain.fault or "-"))
    longest = max(chain.flops for chain in chains.values())
    with open(arguments.plusargs, "w") as out:
        out.write("+chains=%d +flush=%d\n" % (len(chains), longest + 16))
    return 0


def judge(arguments):
    structure = {}
    for line in Path(arguments.trace).read_text().splitlines():
        match = re.match(r"^chain (\d+) flops (\d+) falling (\d+) inverted (\d) latency (-?\d+) lanes (\S+) fault (.*)$", line)
        if not match:
            print("FAIL %s: unread line in the trace: %s" % (arguments.level, line))
            return 1
        structure[int(match.group(1))] = match.groups()

    measured = {}
    finished = False
    log = Path(arguments.log).read_text().splitlines() if Path(arguments.log).exists() else []
    for line in log:
        match = re.match(r"^SHIFT chain (\d+) latency (-?\d+|none) mismatches (\d+) first (-?\d+) unknown (\d+)$", line)
        if match:
            seen = None if match.group(2) == "none" else int(match.group(2))
            measured[int(match.group(1))] = (seen,) + tuple(int(value) for value in match.groups()[2:])
        elif line.strip() == "SHIFT DONE":
            finished = True

    failed = 0
    for index in sorted(structure):
        _, flops, falling, inverted, latency, lanes, fault = structure[index]
        flops, falling, latency = int(flops), int(falling), int(latency)
        through = "" if lanes == "-" else ", through %s" % lanes
        name = "%s scan_in[%d] -> scan_out[%d]" % (arguments.level, index, index)
        problems = []
        if fault != "-":
            problems.append("trace %s" % fault)
        if int(inverted):
            problems.append("the chain inverts, which the bench does not allow for")
        if index not in measured:
            problems.append("no result from the shift run")
        else:
            seen, mismatches, first, unknown = measured[index]
            if seen is None:
                problems.append("the walking 1 never came out (%d flops traced%s)" % (flops, through))
            elif fault == "-" and seen != latency:
                problems.append("out after %d cycles, %d traced (%d flops, %d falling%s)"
                                % (seen, latency, flops, falling, through))
            elif mismatches or unknown:
                problems.append("%d bits wrong after the walking 1, first at cycle %d" % (mismatches + unknown, first))
        for problem in problems:
            print("FAIL %s: %s" % (name, problem))
        if problems:
            failed += 1
        else:
            edges = ", %d on the falling edge" % falling if falling else ""
            print("PASS %s: %d flops%s%s, pattern out after exactly %d cycles" % (name, flops, edges, through, latency))
    problems = []
    if not structure:
        problems.append("the trace lists no chain")
    if not finished:
        problems.append("the shift run did not finish (see %s)" % arguments.log)
    for problem in problems:
        print("FAIL %s: %s" % (arguments.level, problem))
    passed = not failed and not problems
    print("%s %s: %d chains, %d failed" % ("PASS" if passed else "FAIL", arguments.level, len(structure), failed))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--cells", required=True, nargs="+")
    tracing.add_argument("--lane", required=True)
    tracing.add_argument("--top")
    tracing.add_argument("--out", required=True)
    tracing.add_argument("--plusargs", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--level", required=True)
    judging.add_argument("--trace", required=True)
    judging.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        return trace(arguments) if arguments.command == "trace" else judge(arguments)
    except (OSError, TraceError) as error:
        print("FAIL scan trace: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())

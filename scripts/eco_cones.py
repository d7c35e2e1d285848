#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py    Changed fan-in cones between a layout and new RTL
# ==============================================================================
"""Compare the netlist of a routed database with the synthesis of changed
RTL, register by register, and write the netlist edits that bring every
changed fan-in cone into the database.

A cone is the logic between a register, macro or port input and the
register outputs, ports and constants that feed it. Two cones are equal
when their gates match in function, input by input, up to the same leaves:
drive strength, buffers and delay cells, and the order of commutative
inputs are left out, so resizing, repair buffers and pin swaps of the
layout count as unchanged. Registers are matched by name, which synthesis
keeps.

Edits (tab-separated, one a line):
  add_inst NAME MASTER        a gate of a new cone, or a new register
  add_net NAME                a net of a new cone
  connect INST PIN NET        a pin of a new cell, or a changed cone's end
  clock INST PIN NEIGHBOUR    a new register takes the clock net of the
                              named register of its domain
  near INST PIN NET...        buffered copies of the net just connected to
                              the pin, of which the placement takes the
                              nearest
  remove_inst NAME            a register that the new RTL no longer has
The database netlist's dead cells are swept by the layout step, which
knows the cells that the layout added.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp|tap)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|s?dfs|dl(?!ygate)|s?lgcp|s?dfe)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK", "clk", "hclk", "tck"}


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_lef_pins(paths):
    """Pin directions of every macro: {master: {pin: direction}}"""
    pins = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.widths = {}
        self.ports = {}
        self.assigns = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement == "endmodule":
                continue
            head = statement.split(" ", 1)[0]
            if head in ("input", "output"):
                for name in self.declared(statement[len(head):]):
                    self.ports[name] = head
                match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", statement[len(head):].strip())
                if match:
                    for name in match.group(3).split(","):
                        self.widths[unescape(name)] = (int(match.group(1)), int(match.group(2)))
            elif head == "wire":
                match = re.match(r"wire\s*\[(\d+):(\d+)\]\s*(.*)", statement)
                if match:
                    self.widths[unescape(match.group(3))] = (int(match.group(1)), int(match.group(2)))
            elif head in ("endmodule", "module", "inout", "reg"):
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=")
                self.assigns[unescape(left)] = unescape(right)
            else:
                self.read_cell(statement, directions)
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"no direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def declared(text):
        text = text.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text)
        names = [unescape(part) for part in match.group(3).split(",")] if match else \
            [unescape(part) for part in text.split(",")]
        if not match:
            return names
        high, low = int(match.group(1)), int(match.group(2))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for name in names for index in range(high, low + step, step)]

    def read_cell(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise SystemExit(f"unread statement: {statement[:120]}")
        master, name, body = match.groups()
        connections = {}
        pins = directions.get(master, {})
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body + " "):
            value = value.strip()
            if not value:
                continue
            if pin in pins:
                connections[pin] = unescape(value)
                continue
            indices = sorted((int(key[len(pin) + 1:-1]) for key in pins if key.startswith(pin + "[")), reverse=True)
            if not indices:
                raise SystemExit(f"no pin {pin} on {master}")
            bits = self.bits(value)
            if len(bits) != len(indices):
                raise SystemExit(f"{name}/{pin}: {len(bits)} bits for {len(indices)} pins")
            for index, bit in zip(indices, bits):
                connections[f"{pin}[{index}]"] = bit
        self.cells[unescape(name)] = (master, connections)

    def bits(self, value):
        """The nets of a connection, most significant first"""
        if value.startswith("{"):
            items = [item.strip() for item in value.strip("{} ").split(",")]
        else:
            items = [value]
        bits = []
        for item in items:
            name = unescape(item)
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


# ------------------------------------------------------------------------------
# Cone values
# ------------------------------------------------------------------------------

GROUPS = ((0.5, 1024), (0.15, 512), (0.85, 512))
WIDTH = sum(size for _, size in GROUPS)
MASK = (1 << WIDTH) - 1


def register_key(name):
    return name.split("$", 1)[0]


def is_boundary(master):
    if BUFFER.match(master):
        return False
    return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_")


def read_functions(path):
    """Output functions of the library's gates: {master: {pin: expression}}"""
    functions = defaultdict(dict)
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell and pin:
            text = match.group(1)
            text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
            functions[cell][pin] = compile(text.strip(), f"{cell}/{pin}", "eval")
    return functions


def leaf_value(name):
    """Random patterns of a leaf, the same in both netlists, in groups of set bias"""
    generator = random.Random(name)
    value = 0
    offset = 0
    for bias, size in GROUPS:
        if bias == 0.5:
            bits = generator.getrandbits(size)
        else:
            bits = sum(1 << index for index in range(size) if generator.random() < bias)
        value |= bits << offset
        offset += size
    return value


def degenerate(value):
    """True when every group is all zeros or all ones"""
    offset = 0
    for _, size in GROUPS:
        group = (value >> offset) & ((1 << size) - 1)
        if group not in (0, (1 << size) - 1):
            return False
        offset += size
    return True


def simulate(netlist, directions, functions):
    """The value of every net, by a depth-first walk from its leaves"""
    value = {}

    def leaf(net):
        if net in netlist.assigns:
            return None
        if netlist.ports.get(net) == "input":
            return leaf_value("port " + net)
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net not in netlist.drivers:
            return leaf_value("undriven " + net)
        instance, pin = netlist.drivers[net]
        master = netlist.cells[instance][0]
        if master in TIE:
            return MASK if TIE[master] else 0
        if is_boundary(master):
            return leaf_value(f"register {register_key(instance)} {pin}")
        return None

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            known = leaf(current)
            if known is not None:
                value[current] = known
                stack.pop()
                continue
            if current in netlist.assigns:
                inputs = {"": netlist.assigns[current]}
            else:
                instance, pin = netlist.drivers[current]
                master, connections = netlist.cells[instance]
                inputs = {p: n for p, n in connections.items() if directions[master].get(p) == "INPUT"}
            pending = [n for n in inputs.values() if n not in value]
            if pending:
                stack.extend(pending)
                continue
            if current in netlist.assigns:
                value[current] = value[inputs[""]]
            else:
                expression = functions[master][pin]
                result = eval(expression, {}, {p: value[n] for p, n in inputs.items()})
                value[current] = result & MASK
            stack.pop()
        return value[net]

    return resolve


# ------------------------------------------------------------------------------
# Comparison and edits
# ------------------------------------------------------------------------------

def endpoints(netlist, directions):
    """Every register, gate or macro input outside the scan pins, by key"""
    ends = {}
    for name, (master, connections) in netlist.cells.items():
        if not is_boundary(master):
            continue
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT" and pin not in SCAN_PINS:
                ends[(register_key(name), pin)] = (name, net)
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="netlist written from the released database")
    parser.add_argument("synthesis", help="synthesis of the changed RTL")
    parser.add_argument("edits", help="edit list to write")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    functions = read_functions(arguments.liberty)
    layout = Netlist(arguments.layout, directions)
    synthesis = Netlist(arguments.synthesis, directions)
    layout_value = simulate(layout, directions, functions)
    synthesis_value = simulate(synthesis, directions, functions)

    # nets of the layout by value: a gate's own output before a buffer's,
    # and an input port's buffered net before the port
    layout_nets = {}
    copies = defaultdict(list)
    for net in layout.drivers:
        master = layout.cells[layout.drivers[net][0]][0]
        if master in TIE:
            continue
        value = layout_value(net)
        if not master.startswith("sg13g2_dlygate") and net not in layout.ports:
            copies[value].append(net)
        rank = 1 if BUFFER.match(master) or (master.startswith("sg13g2_inv") and False) else 0
        if value not in layout_nets or rank < layout_nets[value][1]:
            layout_nets[value] = (net, rank)
    for port, kind in layout.ports.items():
        if kind != "input":
            continue
        value = layout_value(port)
        if value not in layout_nets:
            layout_nets[value] = (port, 2)

    layout_ends = endpoints(layout, directions)
    synthesis_ends = endpoints(synthesis, directions)
    layout_registers = {register_key(name): name for name, (master, _) in layout.cells.items() if is_boundary(master)}
    synthesis_registers = {register_key(name): name for name, (master, _) in synthesis.cells.items() if is_boundary(master)}

    edits = []
    created = {}
    counts = defaultdict(int)

    def realize(net):
        """The layout net that carries the synthesis net's function, made if need be"""
        value = synthesis_value(net)
        if value in layout_nets and not degenerate(value):
            return layout_nets[value][0]
        if value in created:
            return created[value]
        driver = synthesis.drivers.get(net)
        if driver is None:
            raise SystemExit(f"synthesis net {net} has no driver and no match in the layout")
        instance, pin = driver
        master, connections = synthesis.cells[instance]
        if master in TIE:
            for layout_net, (layout_driver, _) in layout.drivers.items():
                if layout.cells[layout_driver][0] == master:
                    created[value] = layout_net
                    return layout_net
        if is_boundary(master):
            key = register_key(instance)
            if key in layout_registers:
                raise SystemExit(f"register {key} output {pin} has no net in the layout")
            created[value] = net
            return net
        new_net = arguments.prefix + re.sub(r"[^\w\[\].]", "_", net)
        new_cell = arguments.prefix + re.sub(r"[^\w\[\].]", "_", instance)
        created[value] = new_net
        edits.append(("add_net", new_net))
        edits.append(("add_inst", new_cell, master))
        counts["gates"] += 1
        for input_pin, input_net in connections.items():
            if directions[master].get(input_pin) == "INPUT":
                source = realize(input_net)
                edits.append(("connect", new_cell, input_pin, source))
                others = [copy for copy in copies.get(synthesis_value(input_net), []) if copy != source]
                if source not in created.values() and others:
                    edits.append(("near", new_cell, input_pin, *sorted(others)))
        edits.append(("connect", new_cell, pin, new_net))
        return new_net

    # registers that the new RTL adds or drops
    added = sorted(set(synthesis_registers) - set(layout_registers))
    dropped = sorted(set(layout_registers) - set(synthesis_registers))
    for key in added:
        name = synthesis_registers[key]
        master, connections = synthesis.cells[name]
        edits.append(("add_inst", name, master))
        counts["registers"] += 1
        for pin, net in connections.items():
            if directions[master].get(pin) == "OUTPUT":
                edits.append(("add_net", net))
                edits.append(("connect", name, pin, net))
    for key in dropped:
        edits.append(("remove_inst", layout_registers[key]))
        counts["registers removed"] += 1

    # changed cones
    changed = []
    unsure = []
    for key, (instance, net) in sorted(synthesis_ends.items()):
        register = key[0]
        if register in added:
            target = synthesis_registers[register]
        elif key in layout_ends:
            target = layout_ends[key][0]
            old = layout_value(layout_ends[key][1])
            new = synthesis_value(net)
            if old == new:
                if degenerate(new) and new not in (0, MASK):
                    unsure.append(key)
                continue
        else:
            raise SystemExit(f"pin {key} is missing in the layout")
        if key[1] in CLOCK_PINS and register in added:
            neighbour = neighbour_of(register, net, synthesis, layout_registers, synthesis_registers)
            edits.append(("clock", target, key[1], neighbour))
            continue
        changed.append(key)
        edits.append(("connect", target, key[1], realize(net)))

    # output ports
    for port, kind in sorted(synthesis.ports.items()):
        if kind != "output" or port.startswith("scan_out"):
            continue
        if synthesis_value(port) != layout_value(port):
            raise SystemExit(f"output {port} changes: the edits do not cover ports")

    with open(arguments.edits, "w") as out:
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    for key in changed:
        print(f"changed cone: {key[0]} {key[1]}")
    for key in unsure:
        print(f"kept cone, constant in every pattern group: {key[0]} {key[1]}")
    for key in added:
        print(f"new register: {key}")
    for key in dropped:
        print(f"dropped register: {key}")
    print(f"cones changed: {len(changed)}, gates to add: {counts['gates']}, "
          f"registers to add: {counts['registers']}, registers to remove: {counts['registers removed']}")


def neighbour_of(register, clock_net, synthesis, layout_registers, synthesis_registers):
    """A register of the layout on the same clock net in the synthesis, nearest by name"""
    same_clock = [key for key, name in synthesis_registers.items()
                  if key in layout_registers and synthesis.cells[name][1].get("CLK") == clock_net]
    if not same_clock:
        raise SystemExit(f"no register of the layout shares the clock of {register}")
    def closeness(key):
        common = 0
        for a, b in zip(key, register):
            if a != b:
                break
            common += 1
        return (-common, key)

    return layout_registers[min(same_clock, key=closeness)]


if __name__ == "__main__":
    sys.exit(main())

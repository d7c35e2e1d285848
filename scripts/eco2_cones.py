#!/usr/bin/env python3
# ==============================================================================
# eco2_cones.py    Changed cones and their patch on spare cells
# ==============================================================================
"""Find the registers whose next state differs between the synthesis of the
released RTL and that of the changed RTL, and write the metal-only edits
that give the released layout the new functions with spare cells alone.

Candidates are the register, macro and clock-gate inputs whose fan-in cones
differ in structure between the two syntheses. Each is decided by a solver
on the layout's own cone against the new synthesis. A changed cone is then
mended at one gate input of the layout: the input is tied to a constant,
moved to a net that the layout already has, or driven by a small function
of its old net and another of the cone's nets, mapped onto the cell types
of the spare clusters. The solver proves every input that the edit reaches.

Edits (tab-separated, one a line):
  tie INST PIN TIE_INST           the pin moves to the net of a spare tie cell
  move INST PIN NET               the pin moves to a net of the layout
  spare SPARE ROLE                a spare cell is taken for a patch gate
  cut SPARE PIN                   a spare's input leaves its tie
  add_net NET                     a net of the patch
  connect INST PIN NET            a pin of a spare joins a net
  reroute NET                     a net whose pins change
"""

import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_cones import BUFFER, SCAN_PINS, SEQUENTIAL, TIE, Netlist, read_lef_pins, register_key  # noqa: E402

SPARE = re.compile(r"^spare_[cg]\d+_")
PATTERNS = 4096
CANDIDATE_NETS = 120
SUPPORT_LIMIT = 12


# ------------------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------------------

def parse_function(text):
    """A Liberty function as a tree of ('var', pin), ('not', x), ('and'|'or'|'xor', x, y)"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise SystemExit(f"unread function: {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def factor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def term():
        node = factor()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def expression():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, term())
        return node

    tree = expression()
    if position != len(tokens):
        raise SystemExit(f"unread function: {text}")
    return tree


def read_functions(path):
    """{master: {output pin: tree}} for every combinational cell"""
    functions = defaultdict(dict)
    cell = pin = None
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
            functions[cell][pin] = parse_function(match.group(1))
    return functions


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "var":
        return names[tree[1]]
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt(tree[1], names)} {smt(tree[2], names)})"


def verilog(tree, names):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "var":
        return names[tree[1]]
    if kind == "not":
        return f"~({verilog(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1], names)} {operator} {verilog(tree[2], names)})"


# ------------------------------------------------------------------------------
# Netlist views
# ------------------------------------------------------------------------------

class Design:
    """A netlist with its gates' functions, leaves named alike in every netlist"""

    def __init__(self, path, directions, functions, skip_spares=False):
        self.netlist = Netlist(path, directions)
        self.directions = directions
        self.functions = functions
        self.skip_spares = skip_spares
        self.register = {}
        self.alias = {}
        for name, (master, _) in self.netlist.cells.items():
            if self.boundary(master) and not (skip_spares and SPARE.match(name)):
                self.register[register_key(name)] = name

    def adopt(self, instance, key):
        """A spare register takes the name of a register of the changed RTL"""
        self.register[key] = instance
        self.alias[instance] = key

    def end_key(self, instance):
        """The register key of a boundary cell, None for a spare that no register adopted"""
        if instance in self.alias:
            return self.alias[instance]
        if self.skip_spares and SPARE.match(instance):
            return None
        return register_key(instance)

    def boundary(self, master):
        if BUFFER.match(master) or master in TIE:
            return False
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_") or master not in self.functions

    def inputs(self, instance):
        master, connections = self.netlist.cells[instance]
        return {pin: net for pin, net in connections.items() if self.directions[master].get(pin) == "INPUT"}

    def leaf(self, net):
        """The leaf name of a net that no gate drives here, else None"""
        if net in self.netlist.assigns:
            return None
        if self.netlist.ports.get(net) == "input":
            return "port:" + net
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "undriven:" + net
        instance, pin = driver
        master = self.netlist.cells[instance][0]
        if master in TIE:
            return f"const:{TIE[master]}"
        if self.boundary(master):
            return f"out:{self.alias.get(instance, register_key(instance))}/{pin}"
        return None

    def endpoints(self):
        """{(register key, pin): net} of every boundary input but scan and clock pins"""
        ends = {}
        for key, name in self.register.items():
            master, connections = self.netlist.cells[name]
            for pin, net in connections.items():
                if self.directions[master].get(pin) == "INPUT" and pin not in SCAN_PINS:
                    ends[(key, pin)] = net
        for port, kind in self.netlist.ports.items():
            if kind == "output" and not port.startswith("scan_out"):
                ends[("port", port)] = port
        return ends

    def source(self, net):
        """(instance, output pin) that computes a net, or a leaf name"""
        leaf = self.leaf(net)
        if leaf is not None:
            return leaf
        if net in self.netlist.assigns:
            return ("assign", self.netlist.assigns[net])
        return self.netlist.drivers[net]

    def cone(self, net):
        """Gates of a net's fan-in cone, inputs before outputs, and its leaves"""
        order = []
        leaves = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            origin = self.source(current)
            if isinstance(origin, str):
                leaves.add(origin)
                continue
            stack.append((current, True))
            if origin[0] == "assign":
                stack.append((origin[1], False))
            else:
                for input_net in self.inputs(origin[0]).values():
                    stack.append((input_net, False))
        return order, leaves

    def structure(self):
        """A hash of each net's structure down to its leaves"""
        shape = {}

        def hashed(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in shape:
                    stack.pop()
                    continue
                origin = self.source(current)
                if isinstance(origin, str):
                    shape[current] = hash(origin)
                    stack.pop()
                    continue
                if origin[0] == "assign":
                    inputs = {"": origin[1]}
                    label = "assign"
                else:
                    inputs = self.inputs(origin[0])
                    label = self.netlist.cells[origin[0]][0] + "/" + origin[1]
                pending = [n for n in inputs.values() if n not in shape]
                if pending:
                    stack.extend(pending)
                    continue
                shape[current] = hash((label, tuple(sorted((p, shape[n]) for p, n in inputs.items()))))
                stack.pop()
            return shape[net]

        return hashed

    def simulate(self, net, leaf_values, mask, overrides=None, cache=None):
        """Value of a net over the patterns; overrides: {(instance, pin): value}"""
        value = {} if cache is None else cache
        overrides = overrides or {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            origin = self.source(current)
            if isinstance(origin, str):
                value[current] = leaf_values(origin)
                stack.pop()
                continue
            if origin[0] == "assign":
                if origin[1] not in value:
                    stack.append(origin[1])
                    continue
                value[current] = value[origin[1]]
                stack.pop()
                continue
            instance, pin = origin
            inputs = self.inputs(instance)
            pending = [n for p, n in inputs.items() if (instance, p) not in overrides and n not in value]
            if pending:
                stack.extend(pending)
                continue
            pins = {p: overrides[(instance, p)] if (instance, p) in overrides else value[n] for p, n in inputs.items()}
            master = self.netlist.cells[instance][0]
            value[current] = evaluate(self.functions[master][pin], pins, mask)
            stack.pop()
        return value[net]


# ------------------------------------------------------------------------------
# Solver
# ------------------------------------------------------------------------------

GATES = {
    "nand2": ("sg13g2_nand2_1", lambda a, b, m: ~(a & b) & m, "(not (and {a} {b}))"),
    "nor2": ("sg13g2_nor2_1", lambda a, b, m: ~(a | b) & m, "(not (or {a} {b}))"),
    "xor2": ("sg13g2_xor2_1", lambda a, b, m: a ^ b, "(xor {a} {b})"),
}
INVERTER = "sg13g2_inv_2"
BUFFER_SPARE = "sg13g2_buf_4"

# A spare MUX2 whose A0 stays on its tie is an AND of S and A1, and one whose
# A1 stays on its tie is an AND of A0 and the complement of S.
MUX_GATES = {
    "and2": ("sg13g2_mux2_1", lambda a, b, m: a & b, "(and {a} {b})"),
    "andn2": ("sg13g2_mux2_1", lambda a, b, m: ~a & b & m, "(and (not {a}) {b})"),
    "andn2r": ("sg13g2_mux2_1", lambda a, b, m: a & ~b & m, "(and {a} (not {b}))"),
}
GATE_PINS = {"and2": ["A1", "S"], "andn2": ["S", "A0"], "andn2r": ["A0", "S"]}


def operand_nets(spec):
    """Nets that a patch function reads"""
    if isinstance(spec, str):
        return [spec]
    if spec[0] == "const":
        return []
    if spec[0] == "net":
        return [spec[1]]
    if spec[0] == "inv":
        return operand_nets(spec[1])
    return operand_nets(spec[2]) + operand_nets(spec[3])


def operand_smt(spec, symbol):
    if isinstance(spec, str):
        return symbol[spec]
    if spec[0] == "const":
        return "true" if spec[1] else "false"
    if spec[0] == "net":
        return symbol[spec[1]]
    if spec[0] == "inv":
        return f"(not {operand_smt(spec[1], symbol)})"
    return GATES[spec[1]][2].format(a=operand_smt(spec[2], symbol), b=operand_smt(spec[3], symbol))


def spec_cells(spec):
    """Spare cells that a patch function takes, by kind"""
    if isinstance(spec, str) or spec[0] in ("const", "net"):
        return []
    if spec[0] == "inv":
        return ["inv"] + spec_cells(spec[1])
    return [spec[1]] + spec_cells(spec[2]) + spec_cells(spec[3])


def smt_cone(design, net, prefix, names, lines, overrides=None):
    """Define a cone's nets as prefix_N, leaves shared through names.
    overrides: {(instance, pin): ('const', 0|1) | ('net', NET) | ('gate', KIND, NET, NET)}"""
    overrides = overrides or {}
    symbol = {}

    def leaf_name(leaf):
        if leaf not in names:
            if leaf.startswith("const:"):
                names[leaf] = "true" if leaf.endswith("1") else "false"
            else:
                names[leaf] = f"leaf{len(names)}"
                lines.append(f"(declare-const {names[leaf]} Bool)")
        return names[leaf]

    def term(n):
        stack = [n]
        while stack:
            current = stack[-1]
            if current in symbol:
                stack.pop()
                continue
            origin = design.source(current)
            if isinstance(origin, str):
                symbol[current] = leaf_name(origin)
                stack.pop()
                continue
            if origin[0] == "assign":
                needed = [origin[1]]
            else:
                needed = []
                for input_pin, input_net in design.inputs(origin[0]).items():
                    change = overrides.get((origin[0], input_pin))
                    if change is None:
                        needed.append(input_net)
                    elif change[0] == "net":
                        needed.append(change[1])
                    else:
                        needed.extend(operand_nets(change))
            pending = [x for x in needed if x not in symbol]
            if pending:
                stack.extend(pending)
                continue
            if origin[0] == "assign":
                expression = symbol[origin[1]]
            else:
                instance, pin = origin
                pins = {}
                for input_pin, input_net in design.inputs(instance).items():
                    change = overrides.get((instance, input_pin))
                    if change is None:
                        pins[input_pin] = symbol[input_net]
                    elif change[0] == "const":
                        pins[input_pin] = "true" if change[1] else "false"
                    elif change[0] == "net":
                        pins[input_pin] = symbol[change[1]]
                    else:
                        pins[input_pin] = operand_smt(change, symbol)
                master = design.netlist.cells[instance][0]
                expression = smt(design.functions[master][pin], pins)
            symbol[current] = f"{prefix}{len(symbol)}"
            lines.append(f"(define-fun {symbol[current]} () Bool {expression})")
            stack.pop()
        return symbol[n]

    return term(net)


def differ(pairs, solver):
    """A pattern where some pair of cones differs, as {leaf: bit}, or None when none can"""
    names = {}
    lines = ["(set-option :produce-models true)"]
    tests = []
    for index, (left, right) in enumerate(pairs):
        a = left[0](lines, names, f"a{index}_")
        b = right[0](lines, names, f"b{index}_")
        tests.append(f"(not (= {a} {b}))")
    lines.append(f"(assert (or {' '.join(tests)} false))")
    lines.append("(check-sat)")
    leaves = [leaf for leaf, name in names.items() if not leaf.startswith("const:")]
    if leaves:
        lines.append(f"(get-value ({' '.join(names[leaf] for leaf in leaves)}))")
    result = subprocess.run([solver, "-in", "-smt2", "-T:600"], input="\n".join(lines), capture_output=True, text=True)
    words = result.stdout.split()
    if not words or words[0] not in ("sat", "unsat"):
        raise SystemExit(f"the solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
    if words[0] == "unsat":
        return None
    pattern = {}
    by_name = {names[leaf]: leaf for leaf in leaves}
    for name, bit in re.findall(r"\((leaf\d+) (true|false)\)", result.stdout):
        pattern[by_name[name]] = bit == "true"
    return pattern


# ------------------------------------------------------------------------------
# Layout geometry
# ------------------------------------------------------------------------------

def read_places(def_path, lef_paths):
    """Centre of every placed cell in um, from the DEF and the cells' sizes"""
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("END COMPONENTS", start)]
    places = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+\w+\s+)*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        places[name.replace("\\", "")] = (int(x) / units + width / 2, int(y) / units + height / 2)
    return places


def route_layers(def_path, nets):
    """Routing layers of some nets in the DEF's NETS section"""
    text = open(def_path).read()
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    layers = {}
    for net in nets:
        escaped = re.escape(re.sub(r"([\[\]])", r"\\\1", net))
        match = re.search(r"\n\s*- " + escaped + r"\s.*?;", section, re.S)
        layers[net] = sorted(set(re.findall(r"\b(Metal\d|TopMetal\d)\b", match.group(0)))) if match else []
    return layers


# ------------------------------------------------------------------------------
# Patch search
# ------------------------------------------------------------------------------

class Patterns:
    """Random leaf values, with solver counterexamples and their neighbours added"""

    def __init__(self, seed):
        self.rows = []
        self.random = random.Random(seed)
        self.cache = {}
        self.count = PATTERNS

    def add(self, pattern):
        self.rows.append(dict(pattern))
        for leaf in pattern:
            flipped = dict(pattern)
            flipped[leaf] = not flipped[leaf]
            self.rows.append(flipped)
        self.cache.clear()

    @property
    def mask(self):
        return (1 << (self.count + len(self.rows))) - 1

    def value(self, leaf):
        if leaf in self.cache:
            return self.cache[leaf]
        if leaf.startswith("const:"):
            result = self.mask if leaf.endswith("1") else 0
        else:
            generator = random.Random(leaf)
            result = generator.getrandbits(self.count)
            for index, row in enumerate(self.rows):
                if row.get(leaf, generator.random() < 0.5):
                    result |= 1 << (self.count + index)
        self.cache[leaf] = result
        return result


def fanout_gates(design, instance):
    """Combinational gates downstream of a gate, and the endpoints that they reach"""
    loads = design.netlist.loads
    gates = set()
    ends = set()
    stack = [instance]
    while stack:
        current = stack.pop()
        if current in gates:
            continue
        gates.add(current)
        master, connections = design.netlist.cells[current]
        for pin, net in connections.items():
            if design.directions[master].get(pin) != "OUTPUT":
                continue
            if design.netlist.ports.get(net) == "output":
                ends.add(("port", net))
            for load, load_pin in loads.get(net, []):
                load_master = design.netlist.cells[load][0]
                if design.boundary(load_master):
                    key = design.end_key(load)
                    if load_pin not in SCAN_PINS and key is not None:
                        ends.add((key, load_pin))
                else:
                    stack.append(load)
    return gates, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="netlist written from the released database")
    parser.add_argument("released", help="synthesis of the released RTL")
    parser.add_argument("changed", help="synthesis of the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="the released final DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", help="inputs that the changed nets reach, INSTANCE/PIN a line")
    parser.add_argument("--fault", action="store_true",
                        help="spoil the first patch found and show that the proof fails on it, writing nothing")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--new-registers", action="store_true",
                        help="give each register that only the changed RTL has a free spare flip-flop on its clock, "
                             "and let a register's own inputs be mended too")
    parser.add_argument("--inverted-gates", action="store_true",
                        help="let a patch function be the complement of a two-input gate")
    parser.add_argument("--buffer-distance", type=float, default=0.0, metavar="UM",
                        help="drive a net of the layout through the spare buffer nearest its driver where a pin "
                             "of the patch lies farther than this from that driver")
    parser.add_argument("--mux-and", action="store_true",
                        help="let a spare MUX2 with one data input left tied low serve as a two-input AND, "
                             "of its other inputs or with S complemented")
    parser.add_argument("--adopted", action="append", default=[],
                        help="report of an earlier ECO on this layout, whose spare flip-flops keep the registers "
                             "that they took there")
    arguments = parser.parse_args()

    if arguments.mux_and:
        GATES.update(MUX_GATES)
    directions = read_lef_pins(arguments.lef)
    functions = read_functions(arguments.liberty)
    layout = Design(arguments.layout, directions, functions, skip_spares=True)
    for path in arguments.adopted:
        for entry in json.load(open(path)).get("new_registers", []):
            if entry["spare"] not in layout.netlist.cells:
                raise SystemExit(f"{entry['spare']} of {path} is not in the layout")
            layout.adopt(entry["spare"], entry["register"])
    released = Design(arguments.released, directions, functions)
    changed = Design(arguments.changed, directions, functions)
    report = {"candidates": [], "changed": [], "patch": []}

    # ---------------------------------------------------------------- candidates
    old_shape = released.structure()
    new_shape = changed.structure()
    old_ends = released.endpoints()
    new_ends = changed.endpoints()
    added = sorted(set(new_ends) - set(old_ends))
    if set(old_ends) - set(new_ends) or (added and not arguments.new_registers):
        missing = sorted(set(old_ends) ^ set(new_ends))[:10]
        raise SystemExit(f"the two syntheses have different registers or inputs: {missing}")
    places = read_places(arguments.def_path, arguments.lef)
    if added:
        report["new_registers"] = adopt_spares(layout, changed, sorted({key[0] for key in added}), places)
        for entry in report["new_registers"]:
            print(f"new register: {entry['register']} on {entry['spare']} at {entry['distance_um']} um")
    candidates = [key for key in sorted(new_ends)
                  if key not in old_ends or old_shape(old_ends[key]) != new_shape(new_ends[key])]
    layout_ends = layout.endpoints()
    for key in candidates:
        if key not in layout_ends:
            raise SystemExit(f"input {key} is not in the layout")
    report["candidates"] = [f"{key[0]}/{key[1]}" for key in candidates]
    print(f"inputs whose cone differs in structure: {len(candidates)}")

    # ---------------------------------------------------------------- decided
    def cone_of(design, net, overrides=None):
        return (lambda lines, names, prefix: smt_cone(design, net, prefix, names, lines, overrides),)

    patterns = Patterns(1)
    changed_keys = []
    for key in candidates:
        witness = differ([(cone_of(layout, layout_ends[key]), cone_of(changed, new_ends[key]))], arguments.solver)
        if witness is None:
            continue
        changed_keys.append(key)
        patterns.add(witness)
        print(f"changed: {key[0]}/{key[1]}")
    report["changed"] = [f"{key[0]}/{key[1]}" for key in changed_keys]
    if not changed_keys:
        raise SystemExit("no input of the layout changes its function")

    # ---------------------------------------------------------------- search
    spares = free_spares(layout)
    adopted = [layout.netlist.cells[name][1]["Q"] for name in layout.alias]
    pin_sites = arguments.new_registers
    for attempt in range(8):
        mask = patterns.mask
        target = {key: changed.simulate(new_ends[key], patterns.value, mask) for key in changed_keys}
        chosen = []
        values = {}
        remaining = list(changed_keys)
        while remaining:
            fixes = search(layout, remaining[0], layout_ends, patterns, target, values, changed_keys)
            if pin_sites:
                fixes += register_pin_site(layout, changed, remaining[0], layout_ends, new_ends, patterns, target)
            fix = choose(fixes, layout, places, spares, patterns, values, chosen, adopted, arguments.inverted_gates)
            if fix is None:
                raise SystemExit(f"no gate input of the cone of {remaining[0]} can be mended from spares")
            chosen.append(fix)
            values[(fix["instance"], fix["pin"])] = fix["value"]
            remaining = [key for key in changed_keys
                         if end_value(layout, key, layout_ends, patterns, values) != target[key]]
        spec = {(fix["instance"], fix["pin"]): fix["spec"] for fix in chosen}
        ends = set().union(*(fix["ends"] for fix in chosen))
        pairs = [(end_cone(layout, key, layout_ends, spec), cone_of(changed, new_ends[key])) for key in sorted(ends)]
        counter = differ(pairs, arguments.solver)
        if counter is None:
            break
        patterns.add(counter)
        print("the patch fails on a counterexample; searching again")
    else:
        raise SystemExit("no patch proved after eight rounds")

    for fix in chosen:
        print(f"fix: {fix['text']}")
    print(f"proved: {len(ends)} inputs reached by the patch, {len(changed_keys)} of them changed")
    if arguments.fault:
        return spoiled_proof(layout, changed, chosen, spec, layout_ends, new_ends, arguments.solver, cone_of)
    buffers = Buffers(layout, places, arguments.buffer_distance, arguments.prefix) if arguments.buffer_distance else None
    edits, dead = write_edits(layout, chosen, arguments.prefix, buffers)
    if buffers:
        report["buffers"] = [{"net": net, "spare": name, "master": layout.netlist.cells[name][0],
                              "place_um": [round(v, 2) for v in places[name]], "from_driver_um": near,
                              "driver_to_pin_um": far}
                             for net, (name, _, near, far) in buffers.taken.items()]
        for entry in report["buffers"]:
            print(f"buffer: {entry['net']} through {entry['spare']}, {entry['driver_to_pin_um']} um from its driver to the patch")
    with open(arguments.edits, "w") as out:
        for edit in edits:
            out.write("\t".join(edit) + "\n")
    reroute = [edit[1] for edit in edits if edit[0] == "reroute"]
    report["patch"] = [fix["report"] for fix in chosen]
    report["proved_inputs"] = sorted(f"{key[0]}/{key[1]}" for key in ends)
    report["unloaded_gates"] = dead
    report["reroute"] = reroute
    report["reroute_layers_before"] = route_layers(arguments.def_path, [n for n in reroute if n in layout.netlist.drivers])
    with open(arguments.report, "w") as out:
        json.dump(report, out, indent=2)
        out.write("\n")
    if arguments.endpoints:
        with open(arguments.endpoints, "w") as out:
            for name in reached_inputs(layout, reroute, chosen):
                out.write(name + "\n")
        with open(re.sub(r"\.txt$", "", arguments.endpoints) + "_patch.txt", "w") as out:
            for name in patch_outputs(layout, chosen):
                out.write(name + "\n")


def spoiled_proof(layout, changed, chosen, spec, layout_ends, new_ends, solver, cone_of):
    """The proof on a patch spoiled at its first fix: a tie to the other constant,
    or the complement of the fix's function. Another kind of gate in the fix's
    place can be as good a mend, where the inputs on which the two gates differ
    never reach a register, so the complement is used. The proof must fail."""
    fix = chosen[0]
    key = (fix["instance"], fix["pin"])
    kind = spec[key]
    if isinstance(kind, tuple) and kind[0] == "const":
        spoiled = ("const", 1 - kind[1])
    else:
        spoiled = ("inv", kind)
    spec = {**spec, key: spoiled}
    pairs = [(end_cone(layout, end, layout_ends, spec), cone_of(changed, new_ends[end])) for end in sorted(fix["ends"])]
    if differ(pairs, solver) is None:
        print(f"FAIL the proof passes a spoiled patch: {fix['instance']}/{fix['pin']} as {describe(spoiled)}")
        return 1
    print(f"PASS the proof fails on a spoiled patch: {fix['instance']}/{fix['pin']} as {describe(spoiled)}")
    return 0


def patch_outputs(layout, chosen):
    """Output pins of the patch's spare gates, and of each gate whose input was tied or moved"""
    pins = []
    for fix in chosen:
        for name in fix.get("spares", []):
            master = layout.netlist.cells[name][0]
            pins.append(f"{name}/{next(iter(layout.functions[master]))}")
        if not fix.get("spares"):
            master = layout.netlist.cells[fix["instance"]][0]
            output = next(iter(layout.functions[master])) if master in layout.functions else "Q"
            pins.append(f"{fix['instance']}/{output}")
    return pins


def reached_inputs(layout, reroute, chosen):
    """Register, macro and port inputs that the changed nets and patch gates reach"""
    ends = set()
    for fix in chosen:
        ends |= fix["ends"]
    for net in reroute:
        for load, pin in layout.netlist.loads.get(net, []):
            master = layout.netlist.cells[load][0]
            if layout.boundary(master):
                key = layout.alias.get(load) or (None if SPARE.match(load) else register_key(load))
                if pin not in SCAN_PINS and key is not None:
                    ends.add((key, pin))
            elif not SPARE.match(load):
                ends |= fanout_gates(layout, load)[1]
    names = []
    for key, pin in sorted(ends):
        if key == "port":
            continue
        names.append(f"{layout.register[key]}/{pin}")
    return names


def free_spares(layout):
    """Spare gates whose inputs are all tied and whose outputs drive nothing"""
    free = defaultdict(list)
    for name, (master, connections) in layout.netlist.cells.items():
        if not SPARE.match(name) or master in TIE or master not in layout.functions:
            continue
        used = False
        for pin, net in connections.items():
            direction = layout.directions[master].get(pin)
            if direction == "OUTPUT" and layout.netlist.loads.get(net):
                used = True
            if direction == "INPUT" and layout.leaf(net) not in ("const:0", "const:1"):
                used = True
        if not used:
            free[master].append(name)
    return free


def search(layout, key, layout_ends, patterns, target, values, changed_keys):
    """Every gate input of a changed cone whose new value mends it, with what it needs"""
    mask = patterns.mask
    order, _ = layout.cone(layout_ends[key])
    gates = sorted({layout.source(net)[0] for net in order if layout.source(net)[0] != "assign"})
    fixes = []
    for instance in gates:
        _, ends = fanout_gates(layout, instance)
        goals = {}
        for end in ends:
            goal = target.get(end)
            if goal is None:
                goal = end_value(layout, end, layout_ends, patterns, {})
            goals[end] = goal
        for pin, net in sorted(layout.inputs(instance).items()):
            if (instance, pin) in values:
                continue
            must0 = must1 = bad = 0
            for end, goal in goals.items():
                low = end_value(layout, end, layout_ends, patterns, {**values, (instance, pin): 0})
                high = end_value(layout, end, layout_ends, patterns, {**values, (instance, pin): mask})
                fits_low = ~(low ^ goal) & mask
                fits_high = ~(high ^ goal) & mask
                must0 |= fits_low & ~fits_high & mask
                must1 |= fits_high & ~fits_low & mask
                bad |= ~fits_low & ~fits_high & mask
            if bad or must0 & must1:
                continue
            fixes.append({"instance": instance, "pin": pin, "net": net, "must0": must0, "must1": must1, "ends": ends,
                          "cone": order})
    return fixes


def choose(fixes, layout, places, spares, patterns, values, chosen, adopted=(), inverted=False):
    """The cheapest fix: a spare tie or a net of the cone, else the fewest spare gates
    over the cone's nets, their complements and one gate of two of them. The outputs
    of adopted spare registers are always among the nets."""
    mask = patterns.mask
    taken = {fix.get("tie") for fix in chosen} | {name for fix in chosen for name in fix.get("spares", [])}

    def span(a, b):
        return abs(places[a][0] - places[b][0]) + abs(places[a][1] - places[b][1])

    def fits(value, fix):
        return not (value & fix["must0"]) and not (~value & mask & fix["must1"])

    # the cone's nets of narrow support, nearest the fixes first
    nets = set()
    for fix in fixes:
        nets.update(fix["cone"])
    nets = [n for n in nets if n in layout.netlist.drivers and layout.netlist.drivers[n][0] in places
            and len(layout.cone(n)[1]) <= SUPPORT_LIMIT]
    centre = fixes[0]["instance"]
    nets = sorted(nets, key=lambda n: (span(layout.netlist.drivers[n][0], centre), n))[:CANDIDATE_NETS]
    nets += [n for n in adopted if n not in nets]
    value = {n: layout.simulate(n, patterns.value, mask, values) for n in nets}

    # functions at hand: value -> (cells, spec), the fewest cells kept
    single = {}
    for n in nets:
        for spec, cells, result in ((n, 0, value[n]), (("inv", n), 1, ~value[n] & mask)):
            if result not in single or cells < single[result][0]:
                single[result] = (cells, spec)
    double = {}
    operands = sorted(single.items(), key=lambda item: item[1][0])
    for kind, (_, operation, _) in GATES.items():
        for first in range(len(operands)):
            for second in range(first + 1, len(operands)):
                a_value, (a_cells, a_spec) = operands[first]
                b_value, (b_cells, b_spec) = operands[second]
                cells = 1 + a_cells + b_cells
                result = operation(a_value, b_value, mask)
                if result not in single and (result not in double or cells < double[result][0]):
                    double[result] = (cells, ("gate", kind, a_spec, b_spec))
    if inverted:
        for result, (cells, spec) in list(double.items()):
            complement = ~result & mask
            if complement not in single and (complement not in double or cells + 1 < double[complement][0]):
                double[complement] = (cells + 1, ("inv", spec))

    def available(spec):
        counts = defaultdict(int)
        for kind in spec_cells(spec):
            counts[kind] += 1
        return all(len(free_of(spares, kind, taken)) >= count for kind, count in counts.items())

    def nearness(spec, instance):
        drivers = [layout.netlist.drivers[n][0] for n in operand_nets(spec) if n in layout.netlist.drivers]
        return sum(span(driver, instance) for driver in drivers if driver in places)

    options = []
    for fix in fixes:
        instance = fix["instance"]
        old = layout.simulate(fix["net"], patterns.value, mask, values)
        for constant in (0, 1):
            if fits(mask if constant else 0, fix):
                tie = nearest_tie(layout, places, instance, constant, span)
                if tie:
                    options.append((0, tie[0], fix, ("const", constant), tie))
        own = {old: (0, fix["net"]), ~old & mask: (1, ("inv", fix["net"]))}
        for table in (single, double):
            for result, (cells, spec) in table.items():
                if fits(result, fix) and available(spec):
                    options.append((cells, nearness(spec, instance), fix, spec, None))
        for result, (cells, spec) in list(single.items()) + list(double.items()):
            for own_value, (own_cells, own_spec) in own.items():
                for kind, (_, operation, _) in GATES.items():
                    combined = operation(own_value, result, mask)
                    if fits(combined, fix):
                        whole = ("gate", kind, own_spec, spec)
                        if available(whole):
                            options.append((1 + cells + own_cells, nearness(whole, instance), fix, whole, None))
    if not options:
        return None
    options.sort(key=lambda option: (option[0], option[1], option[2]["instance"], option[2]["pin"], repr(option[3])))

    # Among the fewest cells, the spares nearest the gate input count too. A
    # gate's spare is the nearest free one to the spare or gate that it drives,
    # in the order in which the edits take them.
    def assign(spec, instance):
        names = []
        local = set(taken)

        def place(node, anchor):
            if isinstance(node, str) or node[0] in ("const", "net"):
                return
            kind = "inv" if node[0] == "inv" else node[1]
            name = min(free_of(spares, kind, local), key=lambda candidate: (span(candidate, anchor), candidate))
            names.append(name)
            local.add(name)
            for operand in (node[1:] if node[0] == "inv" else node[2:]):
                place(operand, name)

        place(spec, instance)
        return names

    fewest = [option for option in options if option[0] == options[0][0]][:200]
    if options[0][0] > 0:
        def total(option):
            names = assign(option[3], option[2]["instance"])
            return option[1] + sum(span(name, option[2]["instance"]) for name in names)
        fewest.sort(key=lambda option: (total(option), option[1]))
    cells, distance, fix, spec, tie = fewest[0]
    instance, pin, net = fix["instance"], fix["pin"], fix["net"]
    master = layout.netlist.cells[instance][0]
    result = {"instance": instance, "pin": pin, "net": net, "ends": fix["ends"], "spec": spec,
              "value": operand_value(spec, layout, patterns, values)}
    entry = {"instance": instance, "master": master, "pin": pin, "old_net": net}
    if tie:
        result.update(tie=tie[1], tie_net=tie[2], text=f"{instance}/{pin} tied to {spec[1]} by {tie[1]} at {tie[0]:.1f} um")
        entry.update(kind="tie", spare=tie[1], spare_master=layout.netlist.cells[tie[1]][0],
                     spare_place_um=[round(v, 2) for v in places[tie[1]]], distance_um=round(tie[0], 1), new_net=tie[2])
    elif isinstance(spec, str):
        result.update(text=f"{instance}/{pin} moved from {net} to {spec}")
        entry.update(kind="net", new_net=spec)
    else:
        # spares nearest the gate input, the output gate first
        names = assign(spec, instance)
        result.update(spares=names, text=f"{instance}/{pin} driven by {describe(spec)} on {', '.join(names)}")
        entry.update(kind="spares", function=describe(spec),
                     spares=[{"instance": name, "master": layout.netlist.cells[name][0],
                              "place_um": [round(v, 2) for v in places[name]],
                              "distance_um": round(span(name, instance), 1)} for name in names])
    result["report"] = entry
    return result


# ------------------------------------------------------------------------------
# Registers that only the changed RTL has
# ------------------------------------------------------------------------------

def clock_leaves(design, instance):
    master, connections = design.netlist.cells[instance]
    pins = [pin for pin in connections if pin in ("CLK", "GATE")]
    if not pins:
        raise SystemExit(f"{instance} ({master}) has no clock pin")
    return design.cone(connections[pins[0]])[1]


def spare_registers(layout):
    """Spare flip-flops whose inputs other than clock and scan are all tied"""
    found = []
    for name, (master, connections) in layout.netlist.cells.items():
        if not SPARE.match(name) or not SEQUENTIAL.match(master) or name in layout.alias:
            continue
        tied = all(layout.leaf(net) in ("const:0", "const:1") for pin, net in connections.items()
                   if layout.directions[master].get(pin) == "INPUT" and pin not in SCAN_PINS and pin != "CLK")
        if tied and "Q" in connections:
            found.append(name)
    return found


def layout_net_of(layout, leaf):
    """The layout's net of a leaf of the changed synthesis, or None"""
    if leaf.startswith("port:"):
        return leaf[5:]
    if leaf.startswith("out:"):
        key, pin = leaf[4:].rsplit("/", 1)
        name = layout.register.get(key)
        if name is not None:
            return layout.netlist.cells[name][1].get(pin)
    return None


def adopt_spares(layout, changed, keys, places):
    """Give each new register the nearest free spare flip-flop on the same clock,
    near the registers whose outputs its inputs read in the changed synthesis"""
    free = spare_registers(layout)
    chosen = []
    for key in keys:
        name = changed.register[key]
        clock = clock_leaves(changed, name)
        anchors = []
        for pin, net in changed.inputs(name).items():
            if pin in SCAN_PINS or pin == "CLK":
                continue
            for leaf in changed.cone(net)[1]:
                if leaf.startswith("out:"):
                    source = layout.register.get(leaf[4:].rsplit("/", 1)[0])
                    if source in places:
                        anchors.append(places[source])
        if not anchors:
            raise SystemExit(f"new register {key} reads no register that the layout places")
        centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
        options = [spare for spare in free if spare in places and clock_leaves(layout, spare) == clock]
        if not options:
            raise SystemExit(f"no free spare flip-flop on the clock of {key}")
        spare = min(options, key=lambda n: (abs(places[n][0] - centre[0]) + abs(places[n][1] - centre[1]), n))
        free.remove(spare)
        layout.adopt(spare, key)
        distance = abs(places[spare][0] - centre[0]) + abs(places[spare][1] - centre[1])
        chosen.append({"register": key, "master": changed.netlist.cells[name][0], "spare": spare,
                       "spare_master": layout.netlist.cells[spare][0],
                       "spare_place_um": [round(v, 2) for v in places[spare]], "distance_um": round(distance, 1)})
    return chosen


def end_value(layout, key, layout_ends, patterns, values):
    """An input's value over the patterns, with the edits so far, its own pin's included"""
    if key[0] != "port":
        own = (layout.register[key[0]], key[1])
        if own in values:
            return values[own]
    net = layout_ends[key] if key[0] != "port" else key[1]
    return layout.simulate(net, patterns.value, patterns.mask, values)


def end_cone(layout, key, layout_ends, spec):
    """The solver's cone of an input, with the patch, its own pin's edit included"""
    own = (layout.register[key[0]], key[1]) if key[0] != "port" else None
    change = spec.get(own)
    if change is None:
        net = layout_ends[key] if key[0] != "port" else key[1]
        return (lambda lines, names, prefix: smt_cone(layout, net, prefix, names, lines, spec),)

    def build(lines, names, prefix):
        symbol = {net: smt_cone(layout, net, f"{prefix}o{index}_", names, lines, spec)
                  for index, net in enumerate(operand_nets(change))}
        return operand_smt(change, symbol)

    return (build,)


def support_nets(layout, leaves, depth=4, limit=400):
    """Gate outputs of the layout within a few gates of some leaves' nets"""
    start = [net for net in (layout_net_of(layout, leaf) for leaf in leaves) if net]
    found = list(start)
    frontier = list(start)
    seen = set(start)
    for _ in range(depth):
        following = []
        for net in frontier:
            for load, _ in layout.netlist.loads.get(net, []):
                master, connections = layout.netlist.cells[load]
                if layout.boundary(master) or SPARE.match(load):
                    continue
                for pin, out in connections.items():
                    if layout.directions[master].get(pin) == "OUTPUT" and out not in seen:
                        seen.add(out)
                        following.append(out)
                        found.append(out)
        frontier = following
        if len(found) > limit:
            break
    return found[:limit]


def register_pin_site(layout, changed, key, layout_ends, new_ends, patterns, target):
    """A changed input mended at the register's own pin, with the layout's nets
    near the leaves of its new cone as operands"""
    if key[0] == "port":
        return []
    mask = patterns.mask
    instance = layout.register[key[0]]
    order, _ = layout.cone(layout_ends[key])
    leaves = changed.cone(new_ends[key])[1]
    return [{"instance": instance, "pin": key[1], "net": layout_ends[key], "ends": {key},
             "must0": ~target[key] & mask, "must1": target[key] & mask,
             "cone": list(order) + support_nets(layout, leaves)}]


def free_of(spares, kind, taken):
    master = INVERTER if kind == "inv" else GATES[kind][0]
    return [name for family in (master, master.replace("_1", "_2")) for name in spares.get(family, [])
            if name not in taken]


def operand_value(spec, layout, patterns, values):
    if isinstance(spec, str):
        return layout.simulate(spec, patterns.value, patterns.mask, values)
    if spec[0] == "const":
        return patterns.mask if spec[1] else 0
    if spec[0] == "net":
        return layout.simulate(spec[1], patterns.value, patterns.mask, values)
    if spec[0] == "inv":
        return ~operand_value(spec[1], layout, patterns, values) & patterns.mask
    return GATES[spec[1]][1](operand_value(spec[2], layout, patterns, values),
                             operand_value(spec[3], layout, patterns, values), patterns.mask)


def describe(spec):
    if isinstance(spec, str):
        return spec
    if spec[0] == "const":
        return str(spec[1])
    if spec[0] == "inv":
        return f"inv({describe(spec[1])})"
    return f"{spec[1]}({describe(spec[2])}, {describe(spec[3])})"


def nearest_tie(layout, places, instance, constant, span):
    """(distance, tie cell, net) of the nearest spare tie with room under the fanout limit of eight"""
    master = "sg13g2_tielo" if constant == 0 else "sg13g2_tiehi"
    best = None
    for name, (cell, connections) in layout.netlist.cells.items():
        if cell != master or not SPARE.match(name) or name not in places:
            continue
        net = connections.get("L_LO" if constant == 0 else "L_HI")
        if len(layout.netlist.loads.get(net, [])) >= 8:
            continue
        distance = span(name, instance)
        if best is None or distance < best[0]:
            best = (distance, name, net)
    return best


def realize_spec(layout, spec, spares, prefix, edits, reroute, buffers=None):
    """Edits that build a patch function on spares; the net that carries it"""
    if isinstance(spec, str):
        reroute.append(spec)
        return spec
    spare = spares.pop(0)
    master, connections = layout.netlist.cells[spare]
    output = f"{prefix}{spare}_out"
    edits.append(("spare", spare))
    edits.append(("add_net", output))
    inputs = sorted(p for p in connections if layout.directions[master].get(p) == "INPUT")
    if spec[0] == "gate" and spec[1] in GATE_PINS:
        inputs = GATE_PINS[spec[1]]
    for spare_pin, operand in zip(inputs, spec[1:] if spec[0] == "inv" else spec[2:]):
        source = realize_spec(layout, operand, spares, prefix, edits, reroute, buffers)
        if buffers and isinstance(operand, str):
            source = buffers.source(source, spare, edits, reroute)
        edits.append(("cut", spare, spare_pin))
        edits.append(("connect", spare, spare_pin, source))
        reroute.append(connections[spare_pin])
    output_pin = next(iter(layout.functions[master]))
    edits.append(("connect", spare, output_pin, output))
    reroute.append(output)
    return output


class Buffers:
    """Spare buffers that drive a layout net to a pin of the patch far from its driver"""

    def __init__(self, layout, places, distance, prefix):
        self.layout = layout
        self.places = places
        self.distance = distance
        self.prefix = prefix
        self.free = [name for name in free_spares(layout).get(BUFFER_SPARE, []) if name in places]
        self.taken = {}

    def span(self, a, b):
        return abs(self.places[a][0] - self.places[b][0]) + abs(self.places[a][1] - self.places[b][1])

    def source(self, net, consumer, edits, reroute):
        """The net itself, or the output of a spare buffer that it drives"""
        driver = self.layout.netlist.drivers.get(net, (None,))[0]
        if not self.distance or driver not in self.places or consumer not in self.places:
            return net
        if self.span(driver, consumer) <= self.distance:
            return net
        if net not in self.taken:
            if not self.free:
                raise SystemExit(f"no free spare buffer for {net}, {self.span(driver, consumer):.0f} um long")
            name = min(self.free, key=lambda candidate: (self.span(candidate, driver), candidate))
            self.free.remove(name)
            master, connections = self.layout.netlist.cells[name]
            output = f"{self.prefix}{name}_out"
            edits.append(("spare", name))
            edits.append(("add_net", output))
            edits.append(("cut", name, "A"))
            edits.append(("connect", name, "A", net))
            edits.append(("connect", name, "X", output))
            reroute.extend([connections["A"], output])
            self.taken[net] = (name, output, round(self.span(name, driver), 1), round(self.span(driver, consumer), 1))
        return self.taken[net][1]


def write_edits(layout, chosen, prefix, buffers=None):
    """Edits of the chosen fixes, and the released gates that are left without a load"""
    edits = []
    reroute = []
    removed = defaultdict(int)
    gained = defaultdict(int)
    for index, fix in enumerate(chosen):
        instance, pin, net = fix["instance"], fix["pin"], fix["net"]
        if SPARE.match(instance) and ("spare", instance) not in edits:
            edits.append(("spare", instance))
        removed[net] += 1
        reroute.append(net)
        if "tie" in fix:
            edits.append(("tie", instance, pin, fix["tie"]))
            reroute.append(fix["tie_net"])
        elif isinstance(fix["spec"], str):
            reroute.append(fix["spec"])
            source = buffers.source(fix["spec"], instance, edits, reroute) if buffers else fix["spec"]
            edits.append(("move", instance, pin, source))
        else:
            output = realize_spec(layout, fix["spec"], list(fix["spares"]), prefix, edits, reroute, buffers)
            edits.append(("move", instance, pin, output))
        for operand in operand_nets(fix["spec"]) if not isinstance(fix["spec"], str) else [fix["spec"]]:
            gained[operand] += 1
    dead = []
    for net, count in removed.items():
        if count and len(layout.netlist.loads.get(net, [])) + gained[net] <= count and net in layout.netlist.drivers:
            driver, driver_pin = layout.netlist.drivers[net]
            # a spare tie keeps its net, loads or none, for a later fix
            if layout.netlist.cells[driver][0] in TIE:
                continue
            dead.append({"instance": driver, "master": layout.netlist.cells[driver][0], "pin": driver_pin, "net": net})
            edits.append(("release", driver, driver_pin))
    for net in dict.fromkeys(reroute):
        edits.append(("reroute", net))
    return edits, dead


if __name__ == "__main__":
    sys.exit(main())

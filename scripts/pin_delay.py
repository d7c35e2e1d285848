#!/usr/bin/env python3
# ==============================================================================
# pin_delay.py    Delay elements before flop data pins of a netlist
# ==============================================================================
"""Copy of a flat gate-level netlist in which the data pin of every flop of a
named group is driven through an instance of a delay module. The module takes
the group's name as its parameter GROUP and chooses the delay at run time, so
one build serves every set of delays.

Each group is NAME=PATTERN, a regular expression searched in the flop's
instance name. A group that matches no flop, or a flop that two groups match,
fails the run.
"""

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"^module\s+(%s)\s*(?:#\s*\(.*?\)\s*)?\(.*?\);" % IDENTIFIER, re.M | re.S)
INSTANCE = re.compile(r"^(\s*)(%s)(\s+)(%s)(\s*\()(.*?)(\)\s*;)" % (IDENTIFIER, IDENTIFIER), re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def parse_groups(words):
    groups = []
    for word in words:
        name, separator, pattern = word.partition("=")
        if not separator or not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise SystemExit("FAIL group '%s' is not NAME=PATTERN" % word)
        groups.append((name, re.compile(pattern)))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--group", action="append", default=[], required=True)
    parser.add_argument("--cells", default=r"^sg13g2_(s?df|dl)", help="pattern of the flop cells")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--module", default="fse_pin_delay", help="delay module's name")
    arguments = parser.parse_args()

    groups = parse_groups(arguments.group)
    cells = re.compile(arguments.cells)
    pin = re.compile(r"\.%s\s*\(\s*(.*?)\s*\)(?=\s*(?:,|$))" % re.escape(arguments.pin), re.S)
    text = Path(arguments.netlist).read_text()

    header = MODULE.search(text)
    if not header:
        print("FAIL %s holds no module" % arguments.netlist)
        return 1
    if MODULE.search(text, header.end()):
        print("FAIL %s holds more than one module, and only a flat netlist is taken" % arguments.netlist)
        return 1

    counts = {name: 0 for name, _ in groups}
    wires = []
    elements = []

    def insert(match):
        cell, name = match.group(2).strip(), match.group(4).strip()
        if cell in KEYWORDS or not cells.search(cell):
            return match.group(0)
        plain = name.lstrip("\\")
        found = [group for group, pattern in groups if pattern.search(plain)]
        if not found:
            return match.group(0)
        if len(found) > 1:
            raise SystemExit("FAIL flop %s is in groups %s" % (plain, ", ".join(found)))
        connection = pin.search(match.group(6))
        if not connection or not connection.group(1):
            raise SystemExit("FAIL flop %s has no connected pin %s" % (plain, arguments.pin))

        net = "pin_delay_%d" % len(wires)
        wires.append("  wire %s;\n" % net)
        elements.append("  %s #(\n    .GROUP (\"%s\")\n  ) %s_element (\n    .in  (%s),\n    .out (%s)\n  );\n"
                        % (arguments.module, found[0], net, connection.group(1), net))
        counts[found[0]] += 1
        body = match.group(6)[:connection.start(1)] + net + match.group(6)[connection.end(1):]
        return "".join(match.group(index) for index in range(1, 6)) + body + match.group(7)

    start = header.end()
    end = text.find("endmodule", start)
    body = INSTANCE.sub(insert, text[start:end])
    text = text[:start] + "\n" + "".join(wires) + body + "".join(elements) + text[end:]

    for name, count in counts.items():
        print("group %-12s %3d flops" % (name, count))
    empty = [name for name, count in counts.items() if count == 0]
    if empty:
        print("FAIL no flop in group %s" % ", ".join(empty))
        return 1
    Path(arguments.out).write_text(text)
    print("%s: %d delay elements" % (arguments.out, len(wires)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

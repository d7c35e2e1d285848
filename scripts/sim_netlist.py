#!/usr/bin/env python3
# ==============================================================================
# sim_netlist.py    Simulation copy of a routed netlist
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
DECLARED = re.compile(r"^\s*(?:wire|input|output|inout)\s*(?:\[\d+:\d+\])?\s*(%s)\s*;" % IDENTIFIER, re.M)
INSTANCE = re.compile(r"^(\s*)(%s)(\s+)(%s)(\s*\()" % (IDENTIFIER, IDENTIFIER), re.M)
# Filler, tap and decoupling cells have no function and only slow the build.
EMPTY = re.compile(r"^\s*sg13g2_(fill|decap)_\d+\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    if not re.search(r"^module\s", text, re.M):
        print("FAIL %s holds no module" % arguments.netlist)
        return 1
    text, dropped = EMPTY.subn("", text)

    # The simulator refuses an instance named as a net, which the layout's
    # clock trunk cells are, so such an instance gets a suffix.
    nets = {name.strip() for name in DECLARED.findall(text)}
    renamed = 0

    def rename(match):
        nonlocal renamed
        cell, name = match.group(2).strip(), match.group(4).strip()
        if cell in KEYWORDS or name not in nets:
            return match.group(0)
        renamed += 1
        new = name + "_cell"
        if new.startswith("\\"):
            new = name + "_cell "
        return "%s%s%s%s%s" % (match.group(1), match.group(2), match.group(3), new, match.group(5))

    text = INSTANCE.sub(rename, text)
    Path(arguments.out).write_text(text)
    print("%s: %d filler instances left out, %d instances renamed" % (arguments.out, dropped, renamed))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# spare_list.py    Spare cells of a routed level, for metal-only fixes
# ==============================================================================

import argparse
import re
import sys

# The clock of a spare flip-flop is traced from its clock pin back through
# the tree's buffers, inverters and clock gates to a port.
CLOCK_PINS = {"A", "CLK"}
CLOCK_CELL = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv|dlygate|s?lgcp)")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"}


def read_netlist(path):
    """Instances with their cell and pin connections, and the module's ports."""
    text = open(path).read()
    ports = set()
    for kind in ("input", "output"):
        for declaration in re.findall(r"^\s*%s\s+(?:\[[^\]]+\]\s*)?([^;]+);" % kind, text, re.M):
            ports.update(name.strip() for name in declaration.split(","))
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, ports


def read_places(path):
    """Lower-left corner in microns and orientation of every component of the DEF."""
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, x, y, orient in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        places[name.replace("\\", "")] = (int(x) / unit, int(y) / unit, orient)
    return places


def read_tie_layers(path):
    """Routing layers of every spare tie net in the DEF, lowest first."""
    text = open(path).read()
    start = text.index("\nNETS ")
    layers = {}
    for entry in text[start:text.index("END NETS", start)].split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match and match.group(1).startswith("spare_"):
            found = set(re.findall(r"(?:ROUTED|NEW)\s+((?:Top)?Metal\d)", entry))
            layers[match.group(1)] = sorted(found, key=lambda name: (name.startswith("Top"), name))
    return layers


def net_base(net):
    return net.lstrip("\\").split()[0]


def clock_of(instances, ports, drivers, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        base = net_base(net)
        if base in ports or base.split("[")[0] in ports:
            return base
        driver = drivers.get(net)
        if driver is None:
            return None
        cell, pins = instances[driver]
        if not CLOCK_CELL.match(cell):
            return None
        inputs = [pins[pin] for pin in pins if pin in CLOCK_PINS]
        if not inputs:
            return None
        net = inputs[0]
    return None


def main():
    parser = argparse.ArgumentParser(description="List a level's spare cells with place, clock and ties.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="tab-separated list")
    arguments = parser.parse_args()

    instances, ports = read_netlist(arguments.netlist)
    places = read_places(arguments.def_path)
    tie_layers = read_tie_layers(arguments.def_path)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    spares = sorted((name for name in instances if name.startswith("spare_")),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not spares:
        print("FAIL spare list: %s holds no spare cell" % arguments.netlist)
        return 1
    faults = []
    rows = []
    for name in spares:
        cell, pins = instances[name]
        if name not in places:
            faults.append("%s has no place in %s" % (name, arguments.def_path))
            continue
        x, y, orient = places[name]
        clock = "-"
        if "CLK" in pins:
            clock = clock_of(instances, ports, drivers, pins["CLK"]) or ""
            if not clock:
                faults.append("%s: its clock pin traces to no port" % name)
        ties = []
        layers = set()
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS or not net:
                continue
            driver = drivers.get(net)
            if driver and instances[driver][0] in ("sg13g2_tiehi", "sg13g2_tielo"):
                ties.append("%s=%s" % (pin, driver))
                layers.update(tie_layers.get(net_base(net), []))
        rows.append((name, cell, "%.2f" % x, "%.2f" % y, orient, clock, " ".join(ties) or "-",
                     ",".join(sorted(layers, key=lambda name: (name.startswith("Top"), name))) or "-"))

    with open(arguments.out, "w") as file:
        file.write("# generated by scripts/spare_list.py from %s and %s\n" % (arguments.netlist, arguments.def_path))
        file.write("instance\tcell\tx_um\ty_um\torient\tclock\ttied_inputs\ttie_layers\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    clusters = len({re.match(r"spare_(c\d+|g\d+)_", name).group(1) for name in spares if re.match(r"spare_(c\d+|g\d+)_", name)})
    for fault in faults:
        print("FAIL spare list: %s" % fault)
    print("%s spare list: %d cells in %d clusters and groups, written to %s"
          % ("FAIL" if faults else "PASS", len(rows), clusters, arguments.out))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

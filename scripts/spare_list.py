#!/usr/bin/env python3
# ==============================================================================
# spare_list.py    Spare cells of a routed level, for metal-only fixes
# ==============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

# The clock of a spare flip-flop is traced from its clock pin back through
# the tree's buffers, inverters and clock gates to a port.
CLOCK_PINS = {"A", "CLK"}
CLOCK_CELL = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv|dlygate|s?lgcp)")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"}
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
EDIT_FIELDS = {"tie": (4,), "move": (4,), "spare": (2, 3), "cut": (3,), "add_net": (2,),
               "connect": (4,), "reroute": (2,), "release": (3,)}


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


# ------------------------------------------------------------------------------
# ECO marks
# ------------------------------------------------------------------------------

def read_edits(path, faults):
    edits = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields == [""]:
            continue
        if len(fields) not in EDIT_FIELDS.get(fields[0], ()):
            faults.append("unparsed line %d of %s: %s" % (number, path, line.strip()))
            continue
        edits.append(fields)
    if not edits:
        faults.append("%s holds no edit" % path)
    return edits


def pin_net(instances, name, pin):
    connections = instances.get(name, (None, {}))[1]
    return net_base(connections[pin]) if connections.get(pin) else None


def eco_marks(report, edits, instances, released, faults, notes):
    """Use, cut ties and gained tie loads of every spare that the ECO touched.

    The use comes from the ECO report, the cuts and loads from its edits. The
    routed netlist must show every edit, and the released netlist names the
    tie that each cut pin left.
    """
    uses = defaultdict(list)
    cuts = defaultdict(list)
    loads = defaultdict(list)
    released_instances, _ = released
    released_drivers = {}
    for name, (cell, pins) in released_instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                released_drivers[net_base(net)] = name

    reported = set()
    for entry in report.get("patch", []):
        target = "%s/%s" % (entry.get("instance"), entry.get("pin"))
        if entry.get("kind") == "tie":
            level = "low" if entry.get("spare_master") == "sg13g2_tielo" else "high"
            uses[entry["spare"]].append("%s tied %s" % (target, level))
            reported.add(entry["spare"])
        elif entry.get("kind") == "spares":
            for spare in entry.get("spares", []):
                uses[spare["instance"]].append("%s = %s" % (target, entry.get("function")))
                reported.add(spare["instance"])
        elif entry.get("kind") != "net":
            faults.append("patch entry of %s has no known kind" % target)
    for entry in report.get("new_registers", []):
        uses[entry["spare"]].append("register %s" % entry["register"])
        reported.add(entry["spare"])
    for entry in report.get("buffers", []):
        uses[entry["spare"]].append("buffer of %s" % entry["net"])
        reported.add(entry["spare"])

    edited = set()
    connected = {}
    for edit in edits:
        if edit[0] == "connect":
            connected[(edit[1], edit[2])] = edit[3]
    for edit in edits:
        kind = edit[0]
        if kind == "spare":
            edited.add(edit[1])
        elif kind == "cut":
            spare, pin = edit[1], edit[2]
            tie = released_drivers.get(pin_net(released_instances, spare, pin))
            if tie is None or released_instances[tie][0] not in TIES:
                faults.append("%s/%s is cut but was on no tie in the released netlist" % (spare, pin))
                continue
            cuts[spare].append("%s=%s" % (pin, tie))
            now = pin_net(instances, spare, pin)
            if now != connected.get((spare, pin)):
                faults.append("%s/%s is on %s in the netlist, not on %s as edited" % (spare, pin, now, connected.get((spare, pin))))
        elif kind in ("tie", "move", "connect"):
            name, pin = edit[1], edit[2]
            # a spare register's input leaves its tie by a move or a tie of its own
            left = released_drivers.get(pin_net(released_instances, name, pin))
            if kind in ("tie", "move") and name.startswith("spare_") and left is not None \
                    and released_instances[left][0] in TIES:
                cuts[name].append("%s=%s" % (pin, left))
            tie = edit[3] if kind == "tie" else released_drivers.get(edit[3])
            if tie is None or released_instances.get(tie, ("",))[0] not in TIES:
                if kind == "tie":
                    faults.append("%s/%s is tied to %s, which is no tie cell of the released netlist" % (name, pin, tie))
                continue
            if kind == "tie":
                edited.add(tie)
            loads[tie].append("%s/%s" % (name, pin))
            tie_net = pin_net(released_instances, tie, "L_LO" if released_instances[tie][0] == "sg13g2_tielo" else "L_HI")
            if pin_net(instances, name, pin) != tie_net:
                faults.append("%s/%s is on %s in the netlist, not on %s of %s" % (name, pin, pin_net(instances, name, pin), tie_net, tie))
            if not tie.startswith("spare_"):
                notes.append("tie %s outside the spares gains %s/%s" % (tie, name, pin))
    for name in sorted(reported ^ edited):
        faults.append("%s is %s" % (name, "in the ECO report but in no edit" if name in reported else "edited but not in the ECO report"))
    for gate in report.get("unloaded_gates", []):
        notes.append("released gate %s (%s) is left without a load on %s" % (gate.get("instance"), gate.get("master"), gate.get("net")))
    return uses, cuts, loads


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List a level's spare cells with place, clock and ties.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="tab-separated list")
    parser.add_argument("--eco", help="ECO report (JSON) whose used spares are marked")
    parser.add_argument("--edits", help="netlist edits of that ECO")
    parser.add_argument("--released-netlist", help="routed netlist that the ECO started from")
    arguments = parser.parse_args()
    eco = [arguments.eco, arguments.edits, arguments.released_netlist]
    if any(eco) and not all(eco):
        parser.error("--eco, --edits and --released-netlist go together")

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

    # ECO marks as three more columns
    notes = []
    marked = ""
    header = "instance\tcell\tx_um\ty_um\torient\tclock\ttied_inputs\ttie_layers"
    source = "# generated by scripts/spare_list.py from %s and %s" % (arguments.netlist, arguments.def_path)
    if arguments.eco:
        try:
            report = json.load(open(arguments.eco))
            edits = read_edits(arguments.edits, faults)
            released = read_netlist(arguments.released_netlist)
        except (OSError, ValueError) as error:
            print("FAIL spare list: cannot read the ECO's files: %s" % error)
            return 1
        uses, cuts, loads = eco_marks(report, edits, instances, released, faults, notes)
        listed = {row[0] for row in rows}
        for name in sorted((set(uses) | set(cuts) | set(loads)) - listed):
            if name.startswith("spare_"):
                faults.append("%s is marked by the ECO but not in the list" % name)
        rows = [row + ("; ".join(uses.get(row[0], [])) or "-", " ".join(cuts.get(row[0], [])) or "-",
                       " ".join(loads.get(row[0], [])) or "-") for row in rows]
        header += "\teco_use\teco_cut_ties\teco_tie_loads"
        source += ", marked from %s and %s against %s" % (arguments.eco, arguments.edits, arguments.released_netlist)
        marked = "; ECO marks: %d spares used, %d tie connections cut, %d tie loads gained" % (
            len(uses), sum(len(pins) for pins in cuts.values()), sum(len(pins) for pins in loads.values()))

    with open(arguments.out, "w") as file:
        file.write(source + "\n")
        file.write(header + "\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    clusters = len({re.match(r"spare_(c\d+|g\d+)_", name).group(1) for name in spares if re.match(r"spare_(c\d+|g\d+)_", name)})
    for note in notes:
        print("note spare list: %s" % note)
    for fault in faults:
        print("FAIL spare list: %s" % fault)
    print("%s spare list: %d cells in %d clusters and groups, written to %s%s"
          % ("FAIL" if faults else "PASS", len(rows), clusters, arguments.out, marked))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# eco2_splice.py    Changed nets' new wiring spliced into the patched DEF
# ==============================================================================
"""Give each changed net of the patched DEF the wiring that the scratch
session routed, and keep its shapes on the held layers as they were.

Every other net, the components and the special nets are copied unchanged.
A report gives each changed net's layers and wire length before and after.
"""

import argparse
import json
import re
import sys

CUTS = {"via1": "Via1", "via2": "Via2", "via3": "Via3", "via4": "Via4", "topvia1": "TopVia1", "topvia2": "TopVia2"}


def net_entries(text):
    """{name: (start, end)} of every entry of the NETS section, ends included"""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    for match in re.finditer(r"\n\s*- (\S+) ", text[start:end]):
        entries[match.group(1)] = start + match.start() + 1
    bounds = {}
    for name, begin in entries.items():
        close = text.index(";", begin)
        while not re.search(r"\s;$", text[begin:close + 1]):
            close = text.index(";", close + 1)
        bounds[name] = (begin, close + 1)
    return bounds


def split_entry(entry):
    """(head, routing statements) of a net entry, the head ending before + ROUTED"""
    body = entry.rstrip()[:-1]
    match = re.search(r"\+\s+ROUTED\s", body)
    if not match:
        return body.rstrip(), []
    head = body[:match.start()].rstrip()
    routing = body[match.end():]
    tail = re.search(r"\n\s*\+\s+(?!ROUTED)", routing)
    if tail:
        raise SystemExit(f"unread attribute after the wiring: {routing[tail.start():tail.start() + 60]}")
    return head, [" ".join(part.split()) for part in re.split(r"\bNEW\b", routing) if part.strip()]


def cut_of(via):
    for prefix, cut in sorted(CUTS.items(), key=lambda item: -len(item[0])):
        if via.lower().startswith(prefix):
            return cut
    raise SystemExit(f"via {via} names no cut layer that the splice knows")


def parse_statement(statement):
    """(layer, points with stars resolved, via or None, rect or None)"""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    via = None
    rect = None
    index = 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = tokens[index + 1:tokens.index(")", index)]
            if rect is not None or (index >= 2 and tokens[index - 1] == "RECT"):
                rect = [int(v) for v in values]
            else:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else None
                points.append((x, y, extension))
                last = (x, y)
            index = tokens.index(")", index) + 1
        elif token == "RECT":
            rect = []
            index += 1
        elif token in ("MASK", "TAPER", "STYLE", "TAPERRULE", "VIRTUAL"):
            raise SystemExit(f"unread wiring: {statement}")
        else:
            via = token
            index += 1
    return layer, points, via, rect


def write_statement(layer, points, via=None, rect=None):
    text = layer
    for x, y, extension in points:
        text += f" ( {x} {y}{' ' + extension if extension else ''} )"
    if rect is not None:
        text += " RECT ( " + " ".join(str(v) for v in rect) + " )"
    if via:
        text += " " + via
    return text


def held_part(statement, held):
    """The part of a statement on the held layers, or None"""
    layer, points, via, rect = parse_statement(statement)
    if layer in held:
        return statement
    if via and cut_of(via) in held:
        return write_statement(layer, points[-1:], via)
    return None


def statement_layers(statement):
    layer, points, via, rect = parse_statement(statement)
    layers = {layer} if (len(points) > 1 or rect is not None) else set()
    if via:
        layers.add(cut_of(via))
    return layers


def statement_length(statement, units):
    layer, points, via, rect = parse_statement(statement)
    length = 0
    for (x0, y0, _), (x1, y1, _) in zip(points, points[1:]):
        length += abs(x1 - x0) + abs(y1 - y0)
    return length / units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patched", help="DEF after the netlist edits, with the released wiring")
    parser.add_argument("routed", help="DEF of the scratch session")
    parser.add_argument("reroute", help="the changed nets, one a line")
    parser.add_argument("out")
    parser.add_argument("--held", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    held = set(arguments.held)
    patched = open(arguments.patched).read()
    routed = open(arguments.routed).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", patched).group(1))
    changed = [line.strip() for line in open(arguments.reroute) if line.strip()]
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    report = []
    pieces = []
    position = 0
    replacements = {}
    for name in changed:
        key = escaped(name)
        if key not in patched_entries:
            report.append({"net": name, "removed": True})
            continue
        if key not in routed_entries:
            raise SystemExit(f"the scratch session has no net {name}")
        begin, end = patched_entries[key]
        head, old = split_entry(patched[begin:end])
        _, new = split_entry(routed[routed_entries[key][0]:routed_entries[key][1]])
        kept = [part for part in (held_part(statement, held) for statement in old) if part]
        if not new:
            # a tie net whose last load left it has one pin and no wiring
            if len(re.findall(r"\(\s*[^()\s]+\s+[^()\s]+\s*\)", head)) > 1 or kept:
                raise SystemExit(f"the scratch session left net {name} unrouted")
            replacements[begin] = (end, head.rstrip() + " ;")
            report.append({"net": name, "layers_before": sorted(set().union(*(statement_layers(s) for s in old))) if old else [],
                           "layers_after": [], "length_before_um": round(sum(statement_length(s, units) for s in old), 2),
                           "length_after_um": 0.0, "held_statements": 0, "single_pin": True})
            continue
        for statement in new:
            if statement_layers(statement) & held:
                raise SystemExit(f"net {name} was routed on a held layer: {statement}")
        statements = kept + new
        indent = re.match(r"\s*", head).group(0)
        entry = head + f"\n{indent}  + ROUTED " + f"\n{indent}  NEW ".join(statements) + " ;"
        replacements[begin] = (end, entry)
        report.append({
            "net": name,
            "layers_before": sorted(set().union(*(statement_layers(s) for s in old))) if old else [],
            "layers_after": sorted(set().union(*(statement_layers(s) for s in statements))),
            "length_before_um": round(sum(statement_length(s, units) for s in old), 2),
            "length_after_um": round(sum(statement_length(s, units) for s in statements), 2),
            "held_statements": len(kept),
        })
    for begin in sorted(replacements):
        end, entry = replacements[begin]
        pieces.append(patched[position:begin])
        pieces.append(entry)
        position = end
    pieces.append(patched[position:])
    with open(arguments.out, "w") as out:
        out.write("".join(pieces))
    with open(arguments.report, "w") as out:
        json.dump(report, out, indent=2)
        out.write("\n")
    for item in report:
        if item.get("removed"):
            print(f"{item['net']}: removed with its driver's output")
        else:
            print(f"{item['net']}: {'/'.join(item['layers_after'])}, {item['length_before_um']} -> "
                  f"{item['length_after_um']} um, {item['held_statements']} held statements kept")


if __name__ == "__main__":
    sys.exit(main())

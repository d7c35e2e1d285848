#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Placed design against floorplan and scan targets
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

UTILIZATION_TARGET = 52.0
# Placement repair adds buffers and resizes cells after the outline is
# fixed, which moves the figure a few points from the floorplan's estimate.
UTILIZATION_TOLERANCE = 4.0

KEEPOUT_SIZE = 200.0
KEEPOUT_FROM_WEST = 0.40
KEEPOUT_FROM_NORTH = 1.0 / 3.0
CHANNEL_MAX = 50.0
ASPECT_RATIO = 1.25
ASPECT_TOLERANCE = 0.02

# Logic rows in front of an SRAM's pin edge. The lane's 40 um are the halos
# of the plan's lane floorplan. The top's SRAMs have no halo of their own:
# their pins face the band's logic, whose height is set by the utilization
# target (150 um less the SRAM's 118.78 um); 25 um keeps six rows of cells
# and the routing over them, which the routed top of 31 um showed enough.
SRAM_CLEARANCE = {"lane": 40.0, "top": 25.0}
# An SRAM pin edge faces logic when standard cells lie within this depth.
LOGIC_DEPTH = 80.0

LANE_CHAINS = 4
TOP_OWN_CHAINS = 3
LANE_ORIENT = {"u_lane0": "N", "u_lane1": "FN", "u_lane2": "N", "u_lane3": "FN"}

LANE_SIGNAL_TOP = "Metal5"
LANE_SUPPLY_TOP = "TopMetal1"
TOP_SIGNAL_TOP = "TopMetal1"
POWER_ONLY_LAYER = "TopMetal2"

SYNCHRONIZERS = ("fse_sync", "fse_reset_sync")
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|dlygate|clkbuf)")
INVERTER_PATTERN = re.compile(r"^sg13g2_(inv|clkinv)")
CLOCK_GATE_PATTERN = re.compile(r"^sg13g2_s?lgcp")

ORIENT_NAMES = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
UPRIGHT = ("N", "S", "FN", "FS")
EPSILON = 1e-4

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# roles of a cluster and of a state-unit gate group, with their masters
# The flip-flops are placed plain and the scan swap gives them their scan
# twin under the same name.
SPARE_CLUSTER = {
    "flop0":   ("sg13g2_dfrbp_1", "sg13g2_sdfrbp_1"),
    "flop1":   ("sg13g2_dfrbp_1", "sg13g2_sdfrbp_1"),
    "inv0":    ("sg13g2_inv_2",),
    "inv1":    ("sg13g2_inv_2",),
    "buf0":    ("sg13g2_buf_4",),
    "nand2_0": ("sg13g2_nand2_1",),
    "nand2_1": ("sg13g2_nand2_1",),
    "nor2_0":  ("sg13g2_nor2_1",),
    "nor2_1":  ("sg13g2_nor2_1",),
    "nand3_0": ("sg13g2_nand3_1",),
    "xor2_0":  ("sg13g2_xor2_1",),
    "mux2_0":  ("sg13g2_mux2_1",),
    "a21oi_0": ("sg13g2_a21oi_1",),
    "o21ai_0": ("sg13g2_o21ai_1",),
    "tiehi":   ("sg13g2_tiehi",),
    "tielo0":  ("sg13g2_tielo",),
    "tielo1":  ("sg13g2_tielo",),
    "tielo2":  ("sg13g2_tielo",),
    "tielo3":  ("sg13g2_tielo",),
}
SPARE_GROUP = {
    "inv0":    ("sg13g2_inv_2",),
    "nand2_0": ("sg13g2_nand2_2",),
    "tielo0":  ("sg13g2_tielo",),
    "nor2_0":  ("sg13g2_nor2_2",),
    "inv1":    ("sg13g2_inv_4",),
    "buf0":    ("sg13g2_buf_4",),
}
SPARE_NAME = re.compile(r"^spare_([cg])(0|[1-9][0-9]*)_(\w+)$")
SPARE_ROLES = {"c": SPARE_CLUSTER, "g": SPARE_GROUP}
# Clock and scan inputs of a spare flip-flop are connected, every other input is tied.
SPARE_UNTIED = ("CLK", "SCE", "SCD")

# The Liberty's default_max_fanout holds for tie outputs too.
SPARE_TIE_FANOUT = 8

# Fewer spares leave too few gates for a metal-only fix, and more move the
# utilization away from its target.
SPARE_AREA_SHARE = (1.0, 3.0)

# Manhattan reach from a functional flip-flop's centre to the nearest
# cluster's box. A fix's wire to its spare grows with it: a NAND2 200 um away
# adds about 0.6 ns, more than the state units' 0.24 ns of margin at 133 MHz,
# so their flip-flops get gate groups within a shorter reach.
SPARE_REACH = {"lane": 200.0, "top": 300.0}
SPARE_GROUP_REACH = 80.0
STATE_UNIT_PREFIX = "u_viterbi.g_unit["

# Spares keep out of the SRAM halos and of the rows under the lane's signal
# pins, which the routes to those pins need. The top's SRAMs stand on the
# core's south edge, so their halo runs down to it.
SPARE_SRAM_HALO = {"lane": 40.0, "top": 10.0}
PIN_ACCESS_DEPTH = 15.0

# The slices of cameras 0 and 1 stand at the horizontal channel's west mouth,
# more than 1 mm from the band, so a cluster may stand there and nowhere else
# in a channel.
CHANNEL_MOUTH = 400.0


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def contains(outer, inner):
    return (inner[0] >= outer[0] - EPSILON and inner[1] >= outer[1] - EPSILON
            and inner[2] <= outer[2] + EPSILON and inner[3] <= outer[3] + EPSILON)


def bounding(boxes):
    boxes = list(boxes)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def box_text(box):
    return "(%.2f %.2f)-(%.2f %.2f)" % box


def place_point(x, y, width, height, orient):
    """Point of a master (width x height) in its placed frame, origin at the lower left."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }[orient]


def place_box(box, width, height, orient, origin):
    x1, y1 = place_point(box[0], box[1], width, height, orient)
    x2, y2 = place_point(box[2], box[3], width, height, orient)
    return (origin[0] + min(x1, x2), origin[1] + min(y1, y2), origin[0] + max(x1, x2), origin[1] + max(y1, y2))


def touched_edge(box, frame):
    for edge, touches in (("south", abs(box[1] - frame[1]) < EPSILON), ("north", abs(box[3] - frame[3]) < EPSILON),
                          ("west", abs(box[0] - frame[0]) < EPSILON), ("east", abs(box[2] - frame[2]) < EPSILON)):
        if touches:
            return edge
    return None


def front_strip(box, edge, depth):
    x1, y1, x2, y2 = box
    return {"south": (x1, y1 - depth, x2, y1), "north": (x1, y2, x2, y2 + depth),
            "west": (x1 - depth, y1, x1, y2), "east": (x2, y1, x2 + depth, y2)}[edge]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def tcl_list(text):
    items = []
    index = 0
    length = len(text)
    while True:
        while index < length and text[index].isspace():
            index += 1
        if index >= length:
            return items
        if text[index] == "{":
            depth = 1
            end = index + 1
            while end < length and depth:
                if text[end] == "\\":
                    end += 1
                elif text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                raise InputError("unbalanced braces in the Tcl list %r" % text)
            items.append(text[index + 1:end - 1])
        elif text[index] == '"':
            end = index + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            items.append(unescape(text[index + 1:end]))
            end += 1
        else:
            end = index
            while end < length and not text[end].isspace():
                end += 2 if text[end] == "\\" else 1
            items.append(unescape(text[index:end]))
        index = end


DUMP_SETTINGS = r"""
proc hex {text} { binary encode hex [encoding convertto utf-8 $text] }
source {PATH}
foreach name [lsort [info globals]] {
    if {$name in {env argv argv0 argc auto_path errorInfo errorCode} || [string match tcl_* $name]} continue
    if {[array exists ::$name]} {
        foreach {key value} [array get ::$name] { puts "[hex ${name}($key)] [hex $value]" }
    } elseif {[info exists ::$name]} {
        puts "[hex $name] [hex [set ::$name]]"
    }
}
"""


class Settings:
    def __init__(self, path):
        self.path = path
        if not path.is_file():
            raise InputError("no settings file %s" % path)
        try:
            result = subprocess.run(["tclsh"], input=DUMP_SETTINGS.replace("PATH", str(path)), capture_output=True,
                                    text=True, cwd=ROOT, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise InputError("tclsh could not read %s: %s" % (path, error))
        if result.returncode:
            raise InputError("tclsh could not read %s: %s" % (path, result.stderr.strip()))
        self.values = {}
        for line in result.stdout.splitlines():
            name, _, value = line.partition(" ")
            self.values[bytes.fromhex(name).decode()] = bytes.fromhex(value).decode()

    def text(self, name):
        if name not in self.values:
            raise InputError("%s sets no %s" % (self.path.relative_to(ROOT), name))
        return self.values[name]

    def number(self, name):
        try:
            return float(self.text(name))
        except ValueError:
            raise InputError("%s: %s is not a number (%r)" % (self.path.relative_to(ROOT), name, self.text(name)))

    def items(self, name):
        return tcl_list(self.text(name))


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|[^\s"]+')


def tokens_of(path, comments="#"):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if comments:
        text = re.sub(r"#[^\n]*", "", text)
    return TOKEN.findall(text)


def skip_statement(tokens, index):
    while index < len(tokens) and tokens[index] != ";":
        index += 1
    return index + 1


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []

    def is_supply(self):
        return self.use in ("POWER", "GROUND")


class Library:
    def __init__(self):
        self.layers = []
        self.layer_kind = {}
        self.layer_width = {}
        self.vias = {}
        self.sites = {}
        self.macros = {}
        self.files = []

    def read(self, path):
        tokens = tokens_of(path)
        self.files.append(str(path))
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "MACRO":
                index = self.read_macro(tokens, index + 1)
            elif word == "LAYER":
                index = self.read_layer(tokens, index + 1)
            elif word == "VIA":
                index = self.read_via(tokens, index + 1)
            elif word == "SITE":
                index = self.read_site(tokens, index + 1)
            elif word in ("VIARULE", "NONDEFAULTRULE"):
                index = self.skip_block(tokens, index + 2, tokens[index + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE", "IRDROP",
                          "ARRAY", "BEGINEXT", "DIELECTRIC", "MAXVIASTACK"):
                if word == "MAXVIASTACK":
                    index = skip_statement(tokens, index)
                else:
                    index = self.skip_block(tokens, index + 1, word)
            elif word == "END":
                index += 2
            else:
                index = skip_statement(tokens, index)

    @staticmethod
    def skip_block(tokens, index, name):
        while index < len(tokens) - 1 and not (tokens[index] == "END" and tokens[index + 1] == name):
            index += 1
        return index + 2

    def read_layer(self, tokens, index):
        name = tokens[index]
        index += 1
        if name not in self.layer_kind:
            self.layers.append(name)
        while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
            if tokens[index] == "TYPE":
                self.layer_kind[name] = tokens[index + 1]
            elif tokens[index] == "WIDTH" and tokens[index + 2] == ";":
                self.layer_width[name] = float(tokens[index + 1])
            index = skip_statement(tokens, index)
        self.layer_kind.setdefault(name, "")
        return index + 2

    def read_via(self, tokens, index):
        name = tokens[index]
        index += 1
        shapes = []
        layer = None
        while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
            if tokens[index] == "LAYER":
                layer = tokens[index + 1]
            elif tokens[index] == "RECT":
                values = [float(value) for value in tokens[index + 1:index + 5]]
                shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]))))
            elif tokens[index] == "LAYERS":
                for layer_name in tokens[index + 1:index + 4]:
                    shapes.append((layer_name, (0.0, 0.0, 0.0, 0.0)))
            index = skip_statement(tokens, index)
        self.vias[name] = shapes
        return index + 2

    def read_site(self, tokens, index):
        name = tokens[index]
        index += 1
        while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
            if tokens[index] == "SIZE":
                self.sites[name] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index = skip_statement(tokens, index)
        return index + 2

    def read_macro(self, tokens, index):
        macro = Macro(tokens[index])
        index += 1
        while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == macro.name):
            word = tokens[index]
            if word == "CLASS":
                end = skip_statement(tokens, index)
                macro.kind = " ".join(tokens[index + 1:end - 1])
                index = end
            elif word == "SIZE":
                macro.width, macro.height = float(tokens[index + 1]), float(tokens[index + 3])
                index = skip_statement(tokens, index)
            elif word == "ORIGIN":
                macro.origin = (float(tokens[index + 1]), float(tokens[index + 2]))
                index = skip_statement(tokens, index)
            elif word == "PIN":
                index = self.read_pin(tokens, index + 1, macro)
            elif word == "OBS":
                index = self.read_shapes(tokens, index + 1, [])
            else:
                index = skip_statement(tokens, index)
        if macro.width is None:
            raise InputError("macro %s has no SIZE" % macro.name)
        shift = macro.origin
        if shift != (0.0, 0.0):
            for pin in macro.pins.values():
                pin.shapes = [(layer, (b[0] + shift[0], b[1] + shift[1], b[2] + shift[0], b[3] + shift[1]))
                              for layer, b in pin.shapes]
        self.macros[macro.name] = macro
        return index + 2

    def read_pin(self, tokens, index, macro):
        pin = Pin(tokens[index])
        index += 1
        while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == pin.name):
            word = tokens[index]
            if word == "DIRECTION":
                pin.direction = tokens[index + 1]
                index = skip_statement(tokens, index)
            elif word == "USE":
                pin.use = tokens[index + 1]
                index = skip_statement(tokens, index)
            elif word == "PORT":
                index = self.read_shapes(tokens, index + 1, pin.shapes)
            else:
                index = skip_statement(tokens, index)
        macro.pins[pin.name] = pin
        return index + 2

    @staticmethod
    def read_shapes(tokens, index, shapes):
        layer = None
        while index < len(tokens) and tokens[index] != "END":
            word = tokens[index]
            if word == "LAYER":
                layer = tokens[index + 1]
            elif word in ("RECT", "POLYGON"):
                start = index + 1
                if tokens[start] == "MASK":
                    start += 2
                end = skip_statement(tokens, index) - 1
                values = [float(value) for value in tokens[start:end]]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            index = skip_statement(tokens, index)
        return index + 1

    def order(self, layer):
        if layer not in self.layer_kind:
            raise InputError("layer %s is not in the technology LEF" % layer)
        return self.layers.index(layer)

    def routing_layers(self):
        return [name for name in self.layers if self.layer_kind.get(name) == "ROUTING"]

    def macro(self, name):
        if name not in self.macros:
            raise InputError("no LEF view of %s among %s" % (name, ", ".join(self.files)))
        return self.macros[name]


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, origin, orient, status):
        self.name = name
        self.master = master
        self.origin = origin
        self.orient = orient
        self.status = status
        self.box = None


class Design:
    """The parts of a DEF that the checks read, in microns."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.signal_shapes = []
        self.nets = {}
        self.net_of = {}
        self.complete = False
        tokens = tokens_of(path, comments=None)
        if not tokens:
            raise InputError("%s is empty" % path)
        self.parse(tokens)
        if self.die is None:
            raise InputError("%s has no DIEAREA" % path)
        if not self.components:
            raise InputError("%s has no components" % path)

    def number(self, token):
        try:
            return float(token) / self.scale
        except ValueError:
            raise InputError("%s: %r is not a coordinate" % (self.path, token))

    def parse(self, tokens):
        index = 0
        sections = {"VIAS": self.read_via, "COMPONENTS": self.read_component, "PINS": self.read_pin,
                    "BLOCKAGES": self.read_blockage, "SPECIALNETS": self.read_special_net, "NETS": self.read_net}
        while index < len(tokens):
            word = tokens[index]
            if word == "UNITS":
                self.scale = float(tokens[index + 3])
                index = skip_statement(tokens, index)
            elif word == "DIEAREA":
                end = skip_statement(tokens, index)
                values = [self.number(value) for value in tokens[index + 1:end - 1] if value not in "()"]
                self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                index = end
            elif word == "ROW":
                end = skip_statement(tokens, index)
                self.rows.append(tokens[index + 1:end - 1])
                index = end
            elif word in sections or word in ("PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "NONDEFAULTRULES",
                                              "STYLES", "SCANCHAINS", "FILLS", "SLOTS", "PINPROPERTIES",
                                              "COMPONENTMASKSHIFT", "BEGINEXT"):
                index += 1
                declared = int(tokens[index]) if tokens[index].isdigit() else None
                statements = 0
                while index < len(tokens) - 1 and not (tokens[index] == "END" and tokens[index + 1] == word):
                    if tokens[index] == "-" and word in sections:
                        end = skip_statement(tokens, index)
                        try:
                            sections[word](tokens[index + 1:end - 1])
                        except (IndexError, ValueError, KeyError) as error:
                            raise InputError("%s: cannot parse %s statement %s: %s"
                                             % (self.path, word, " ".join(tokens[index:index + 8]), error))
                        statements += 1
                        index = end
                    else:
                        index += 1
                if index >= len(tokens) - 1:
                    raise InputError("%s: the %s section is not closed" % (self.path, word))
                if word in sections and declared is not None and declared != statements:
                    raise InputError("%s: %s declares %d items and holds %d" % (self.path, word, declared, statements))
                index += 2
            elif word == "END":
                if tokens[index + 1:index + 2] == ["DESIGN"]:
                    self.complete = True
                index += 2
            else:
                index = skip_statement(tokens, index)
        if not self.complete:
            raise InputError("%s ends before END DESIGN" % self.path)

    def read_via(self, words):
        name = words[0]
        fields = self.plus_fields(words[1:])
        shapes = []
        if "LAYERS" in fields:
            bottom, cut, top = fields["LAYERS"][:3]
            cut_x, cut_y = (self.number(v) for v in fields["CUTSIZE"][:2])
            space_x, space_y = (self.number(v) for v in fields["CUTSPACING"][:2])
            bottom_x, bottom_y, top_x, top_y = (self.number(v) for v in fields["ENCLOSURE"][:4])
            rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"])[:2])
            origin_x, origin_y = (self.number(v) for v in fields.get("ORIGIN", ["0", "0"])[:2])
            offsets = [self.number(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])[:4]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                            (cut, 0.0, 0.0, 0.0, 0.0),
                                                            (top, top_x, top_y, offsets[2], offsets[3])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                shapes.append((layer, (x - half_x - grow_x, y - half_y - grow_y, x + half_x + grow_x, y + half_y + grow_y)))
        else:
            index = 0
            while index < len(words):
                if words[index] in ("RECT", "POLYGON"):
                    layer = words[index + 1]
                    index += 2
                    if words[index] == "+" and words[index + 1] == "MASK":
                        index += 3
                    values = []
                    while index < len(words) and words[index] not in ("+", "RECT", "POLYGON"):
                        if words[index] not in "()":
                            values.append(self.number(words[index]))
                        index += 1
                    shapes.append((layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
                else:
                    index += 1
        self.vias[name] = shapes

    @staticmethod
    def plus_fields(words):
        fields = {}
        key = None
        for word in words:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key] = []
            else:
                fields[key].append(word)
        return fields

    def read_component(self, words):
        name = unescape(words[0])
        master = words[1]
        origin = None
        orient = None
        status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                origin = (self.number(words[index + 2]), self.number(words[index + 3]))
                orient = words[index + 5]
                status = word
        self.components[name] = Component(name, master, origin, orient, status)

    def read_pin(self, words):
        name = unescape(words[0])
        fields = {"NET": None, "DIRECTION": "INPUT", "USE": "SIGNAL", "SPECIAL": False}
        ports = []
        shapes = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key in ("NET", "DIRECTION", "USE"):
                    fields[key] = words[index + 2]
                    index += 3
                    continue
                if key == "SPECIAL":
                    fields["SPECIAL"] = True
                elif key in ("LAYER", "POLYGON"):
                    layer = words[index + 2]
                    position = index + 3
                    values = []
                    while position < len(words) and words[position] != "+":
                        if words[position] not in ("(", ")", "MASK", "SPACING", "DESIGNRULEWIDTH") and \
                                words[position - 1] not in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                            values.append(self.number(words[position]))
                        position += 1
                    shapes.append((layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
                    index = position
                    continue
                elif key in ("PLACED", "FIXED", "COVER"):
                    point = (self.number(words[index + 3]), self.number(words[index + 4]))
                    orient = words[index + 6]
                    placed = []
                    for layer, box in shapes:
                        corner_a = place_point(box[0], box[1], 0.0, 0.0, orient)
                        corner_b = place_point(box[2], box[3], 0.0, 0.0, orient)
                        placed.append((layer, (point[0] + min(corner_a[0], corner_b[0]), point[1] + min(corner_a[1], corner_b[1]),
                                               point[0] + max(corner_a[0], corner_b[0]), point[1] + max(corner_a[1], corner_b[1]))))
                    ports.extend(placed)
                    shapes = []
                    index += 7
                    continue
            index += 1
        fields["SHAPES"] = ports
        fields["NET"] = unescape(fields["NET"] or name)
        self.pins[name] = fields

    def read_blockage(self, words):
        kind = words[0]
        if kind == "PLACEMENT" and ("PARTIAL" in words or "SOFT" in words):
            kind = "PARTIAL PLACEMENT"
        layer = words[1] if kind == "LAYER" else None
        shape = None
        for word in words + ["+"]:
            if word in ("RECT", "POLYGON", "+"):
                if shape:
                    self.blockages.append((kind, layer, (min(shape[0::2]), min(shape[1::2]), max(shape[0::2]), max(shape[1::2]))))
                shape = [] if word != "+" else None
            elif shape is not None and word not in "()":
                shape.append(self.number(word))

    def connections(self, words, net):
        index = 1
        while index < len(words) and words[index] == "(":
            instance, pin = unescape(words[index + 1]), unescape(words[index + 2])
            position = index + 3
            while words[position] != ")":
                position += 1
            index = position + 1
            if instance == "*":
                continue
            self.nets.setdefault(net, []).append((instance, pin))
            if instance != "PIN":
                self.net_of[(instance, pin)] = net
        return index

    def read_special_net(self, words):
        net = unescape(words[0])
        index = self.connections(words, net)
        fields = self.plus_fields(words[index:])
        self.routing(words[index:], net, fields.get("USE", ["SIGNAL"])[0], special=True)

    def read_net(self, words):
        net = unescape(words[0])
        self.nets.setdefault(net, [])
        index = self.connections(words, net)
        fields = self.plus_fields(words[index:])
        self.routing(words[index:], net, fields.get("USE", ["SIGNAL"])[0], special=False)

    def add_shape(self, special, shape):
        (self.special_shapes if special else self.signal_shapes).append(shape)

    def add_via(self, special, name, point, net, use):
        if name in self.vias:
            shapes = self.vias[name]
        elif name in self.library.vias:
            shapes = self.library.vias[name]
        else:
            raise InputError("%s: via %s of net %s is defined neither in the DEF nor in the LEF" % (self.path, name, net))
        for layer, box in shapes:
            self.add_shape(special, (layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]), net, use))

    def routing(self, words, net, use, special):
        path_keys = ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD")
        index = 0
        layer = None
        width = 0.0
        point = None
        while index < len(words):
            word = words[index]
            starts = (word == "NEW") or (word in path_keys and index > 0 and words[index - 1] == "+")
            if starts:
                index += 1
                if word == "SHIELD":
                    index += 1
                layer = words[index]
                index += 1
                if special:
                    width = self.number(words[index])
                    index += 1
                else:
                    width = self.library.layer_width.get(layer, 0.0)
                point = None
                continue
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key in ("SHAPE", "STYLE", "MASK", "TAPERRULE"):
                    index += 3
                    continue
                if key == "POLYGON" and special:
                    position = index + 3
                    values = []
                    while position < len(words) and words[position] not in ("+", "NEW"):
                        if words[position] not in "()":
                            values.append(self.number(words[position]))
                        position += 1
                    box = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    self.add_shape(special, (words[index + 2], box, net, use))
                    index = position
                    continue
                if key == "RECT" and special:
                    values = [self.number(v) for v in words[index + 3:index + 11] if v not in "()"]
                    self.add_shape(special, (words[index + 2], (values[0], values[1], values[2], values[3]), net, use))
                    index += 11
                    continue
                if key in path_keys:
                    index += 1
                    continue
                layer = None
                index += 2
                continue
            if layer is None:
                index += 1
                continue
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else self.number(values[0])
                y = point[1] if values[1] == "*" else self.number(values[1])
                if point is not None:
                    grow = width / 2
                    extend = 0.0 if special else grow
                    if abs(x - point[0]) < EPSILON:
                        box = (x - grow, min(y, point[1]) - extend, x + grow, max(y, point[1]) + extend)
                    else:
                        box = (min(x, point[0]) - extend, y - grow, max(x, point[0]) + extend, y + grow)
                    self.add_shape(special, (layer, box, net, use))
                point = (x, y)
                index = end + 1
                continue
            if word in ("TAPER", "VIRTUAL", "MASK", "ORTHOGONAL"):
                index += 2 if word == "MASK" else 1
                continue
            if word == "RECT" and point is not None:
                end = words.index(")", index)
                values = [self.number(v) for v in words[index + 2:end]]
                self.add_shape(special, (layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]), net, use))
                index = end + 1
                continue
            if word == "DO" and point is not None:
                index += 7
                continue
            if point is not None and word not in ORIENT_NAMES.values():
                self.add_via(special, word, point, net, use)
            index += 1

    # placed boxes and the LEF masters behind them
    def resolve(self):
        for component in self.components.values():
            if component.origin is None:
                raise InputError("%s: component %s is not placed" % (self.path, component.name))
            master = self.library.macro(component.master)
            rotated = component.orient not in UPRIGHT
            width, height = (master.height, master.width) if rotated else (master.width, master.height)
            component.box = (component.origin[0], component.origin[1], component.origin[0] + width, component.origin[1] + height)

    def master_of(self, name):
        return self.library.macro(self.components[name].master)

    def placed_pin_shapes(self, name):
        component = self.components[name]
        master = self.master_of(name)
        for pin in master.pins.values():
            for layer, box in pin.shapes:
                yield pin, layer, place_box(box, master.width, master.height, component.orient, component.origin)

    def row_box(self):
        boxes = []
        for words in self.rows:
            site = self.library.sites.get(words[1])
            if site is None:
                raise InputError("%s: row site %s is in no LEF" % (self.path, words[1]))
            x, y = self.number(words[2]), self.number(words[3])
            count_x, count_y = int(words[6]), int(words[8])
            step_x = self.number(words[10]) if len(words) > 10 else site[0]
            step_y = self.number(words[11]) if len(words) > 11 else site[1]
            width = (count_x - 1) * step_x + site[0] if count_x > 1 else site[0]
            height = (count_y - 1) * step_y + site[1] if count_y > 1 else site[1]
            boxes.append((x, y, x + width, y + height))
        if not boxes:
            raise InputError("%s has no rows" % self.path)
        return bounding(boxes)

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin["USE"] not in ("POWER", "GROUND")}

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.pins.get(pin, {}).get("DIRECTION") == "INPUT":
                    return instance, pin
                continue
            master_pin = self.master_of(instance).pins.get(pin)
            if master_pin is not None and master_pin.direction == "OUTPUT":
                return instance, pin
        return None


# ------------------------------------------------------------------------------
# Level context
# ------------------------------------------------------------------------------

class Level:
    def __init__(self, level, def_path):
        self.name = level
        self.flow_home = os.environ.get("FLOW_HOME")
        self.pdk_root = os.environ.get("PDK_ROOT")
        if not self.flow_home or not self.pdk_root:
            raise InputError("FLOW_HOME and PDK_ROOT must name the flow and the kit")
        self.platform_lef = Path(self.flow_home) / "platforms/ihp-sg13g2/lef"
        self.kit_lef = Path(self.pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
        self.lane_settings = Settings(ROOT / "flow/lane/settings.tcl")
        self.settings = self.lane_settings if level == "lane" else Settings(ROOT / "flow/top/settings.tcl")

        self.library = Library()
        self.library.read(self.platform_lef / "sg13g2_tech.lef")
        self.library.read(self.platform_lef / "sg13g2_stdcell.lef")
        self.lane_master = None
        if level == "top":
            self.lane_master = self.settings.text("lane_master")
            lane_lef = Path(self.settings.text("lane_views")) / (self.lane_master + ".lef")
            self.lane_lef = lane_lef if lane_lef.is_absolute() else ROOT / lane_lef
            if not self.lane_lef.is_file():
                raise InputError("no lane view %s (the top flow reads $LANE_VIEWS/%s.lef)" % (lane_lef, self.lane_master))
            self.library.read(self.lane_lef)

        self.design = Design(def_path, self.library)
        for master in sorted({component.master for component in self.design.components.values()}):
            if master not in self.library.macros:
                self.library.read(self.sram_view(master))
        self.design.resolve()

        self.srams = sorted(name for name, component in self.design.components.items()
                            if self.library.macro(component.master).is_block() and component.master != self.lane_master)
        self.lanes = sorted(name for name, component in self.design.components.items() if component.master == self.lane_master)

    def sram_view(self, master):
        for folder in (self.platform_lef, self.kit_lef):
            if (folder / (master + ".lef")).is_file():
                return folder / (master + ".lef")
        raise InputError("no LEF view of %s in %s or %s" % (master, self.platform_lef, self.kit_lef))

    def standard_cells(self):
        for name, component in self.design.components.items():
            master = self.library.macro(component.master)
            if not master.is_block() and "SPACER" not in master.kind:
                yield name, component, master

    def layer_range(self, text):
        parts = text.split("-")
        if len(parts) != 2:
            raise InputError("layer range %r is not FIRST-LAST" % text)
        return self.library.order(parts[0]), self.library.order(parts[1])

    # lane-local hole and its halo, from the lane settings
    def hole(self):
        settings = self.lane_settings
        half = settings.number("hole_size") / 2 + settings.number("hole_halo")
        x, y = settings.number("hole_centre_x"), settings.number("hole_centre_y")
        return (x - half, y - half, x + half, y + half)

    def lane_core(self):
        settings = self.lane_settings
        return (settings.number("core_margin_x"), settings.number("core_margin_y"),
                settings.number("lane_width") - settings.number("core_margin_x"),
                settings.number("lane_height") - settings.number("core_margin_y"))

    def core(self):
        return self.lane_core() if self.name == "lane" else self.design.row_box()

    def chip_keepout(self):
        die = self.design.die
        x = die[0] + KEEPOUT_FROM_WEST * (die[2] - die[0])
        y = die[3] - KEEPOUT_FROM_NORTH * (die[3] - die[1])
        half = KEEPOUT_SIZE / 2
        return (x - half, y - half, x + half, y + half)


# ------------------------------------------------------------------------------
# Reporting
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = 0
        self.unreadable = 0

    def line(self, passed, name, detail):
        print("%s %s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            self.failed += 1

    def run(self, name, check, *args):
        try:
            check(self, *args)
        except InputError as error:
            self.line(False, name, "cannot run: %s" % error)
            self.unreadable += 1


def listing(items, limit=6):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:limit])
    return shown + (" and %d more" % (len(items) - limit) if len(items) > limit else "")


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

def check_outline(report, level):
    die = level.design.die
    width, height = die[2] - die[0], die[3] - die[1]
    settings = level.lane_settings
    lane_width, lane_height = settings.number("lane_width"), settings.number("lane_height")
    if level.name == "lane":
        same = abs(width - lane_width) < 0.01 and abs(height - lane_height) < 0.01
        report.line(same, "outline", "die %.2f x %.2f um, settings %.2f x %.2f um" % (width, height, lane_width, lane_height))
        return
    lane = level.library.macro(level.lane_master)
    same = abs(lane.width - lane_width) < 0.01 and abs(lane.height - lane_height) < 0.01
    ratio = width / height
    view = os.path.relpath(level.lane_lef, ROOT)
    report.line(same and abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE, "outline",
                "die %.2f x %.2f um, ratio %.3f (target %.2f +/- %.2f); lane view %s %.2f x %.2f um, lane settings %.2f x %.2f um"
                % (width, height, ratio, ASPECT_RATIO, ASPECT_TOLERANCE, view, lane.width, lane.height, lane_width, lane_height))


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

def check_utilization(report, level, spares=False):
    design = level.design
    sram_area = sum(level.library.macro(design.components[name].master).width
                    * level.library.macro(design.components[name].master).height for name in level.srams)

    # standard-cell area counted and left out, by whether a cell is a spare
    counted = {False: 0.0, True: 0.0}
    left_out = {False: 0.0, True: 0.0}
    if level.name == "lane":
        core = level.lane_core()
        hole = level.hole()
        placeable = (core[2] - core[0]) * (core[3] - core[1]) - (hole[2] - hole[0]) * (hole[3] - hole[1])
        for name, _, master in level.standard_cells():
            counted[spares and is_spare(name)] += master.width * master.height
        how = "over the core less the hole and its halo, %.0f um2" % placeable
    else:
        core = level.core()
        band_top = min(design.components[name].box[1] for name in level.lanes)
        placeable = (core[2] - core[0]) * (band_top - core[1])
        for name, component, master in level.standard_cells():
            area = counted if component.box[1] < band_top else left_out
            area[spares and is_spare(name)] += master.width * master.height
        how = ("over the band, the core's width by %.2f um below the lanes, %.0f um2; cells count where their origin lies, "
               "and %.0f um2 of cells in the channels are left out" % (band_top - core[1], placeable, left_out[False]))
    cell_area = counted[False]
    share = 100 * (cell_area + sram_area) / placeable
    passed = abs(share - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
    report.line(passed, "utilization", "%.1f%% against %.0f%% +/- %.0f (%s %.0f um2 and SRAMs %.0f um2 %s)"
                % (share, UTILIZATION_TARGET, UTILIZATION_TOLERANCE, "the function's standard cells" if spares else "standard cells",
                   cell_area, sram_area, how))
    if not spares:
        return

    # The target is the function's, so the figure with the spares is only reported.
    share = 100 * (cell_area + counted[True] + sram_area) / placeable
    channels = ", and %.0f um2 of spares in the channels are left out" % left_out[True] if level.name == "top" else ""
    report.line(True, "utilization.with_spares", "%.1f%% with the spares' %.0f um2 over the same area%s; "
                "the target holds the function's cells alone" % (share, counted[True], channels))


# ------------------------------------------------------------------------------
# Keep-out
# ------------------------------------------------------------------------------

def below_power_layer(level):
    limit = level.library.order(POWER_ONLY_LAYER)
    return lambda layer: level.library.order(layer) < limit


def wires_in(level, box):
    below = below_power_layer(level)
    found = []
    for layer, shape, net, _ in level.design.special_shapes + level.design.signal_shapes:
        if below(layer) and overlaps(shape, box):
            found.append("%s %s %s" % (net, layer, box_text(shape)))
    return found


def obstruction_gaps(level, box):
    """Routing layers below TopMetal2 with no DEF blockage over the box."""
    below = below_power_layer(level)
    missing = []
    for layer in level.library.routing_layers():
        if not below(layer):
            continue
        if not any(kind == "LAYER" and name == layer and contains(area, box) for kind, name, area in level.design.blockages):
            missing.append(layer)
    if not any(kind == "PLACEMENT" and contains(area, box) for kind, _, area in level.design.blockages):
        missing.append("placement")
    return missing


def check_keepout_lane(report, level):
    settings = level.settings
    hole = level.hole()
    size = settings.number("hole_size")
    top_layer = settings.text("hole_top_layer")
    routing = level.library.routing_layers()
    expected_top = routing[routing.index(POWER_ONLY_LAYER) - 1]
    faults = []
    if size < KEEPOUT_SIZE:
        faults.append("hole %.1f um is smaller than the keep-out" % size)
    if top_layer != expected_top:
        faults.append("hole reaches up to %s, not %s" % (top_layer, expected_top))
    if not contains(level.lane_core(), hole):
        faults.append("hole leaves the core")
    report.line(not faults, "keepout.hole", listing(faults) if faults else
                "hole %.0f um with %.0f um halo at %s, obstructed up to %s" % (size, settings.number("hole_halo"), box_text(hole), top_layer))

    inside = [name for name, component in level.design.components.items() if overlaps(component.box, hole)]
    report.line(not inside, "keepout.cells", "%d cells or SRAMs overlap the hole and halo %s%s"
                % (len(inside), box_text(hole), ": " + listing(inside) if inside else ""))

    wires = wires_in(level, hole)
    report.line(not wires, "keepout.wires", "%d special or signal shapes below %s overlap the hole and halo (%d special, %d signal shapes read)%s"
                % (len(wires), POWER_ONLY_LAYER, len(level.design.special_shapes), len(level.design.signal_shapes),
                   ": " + listing(wires, 4) if wires else ""))

    missing = obstruction_gaps(level, hole)
    report.line(not missing, "keepout.obstructions", "blockages over the hole and halo missing on: %s" % ", ".join(missing)
                if missing else "every routing layer below %s and placement blocked over the hole and halo" % POWER_ONLY_LAYER)


def check_keepout_top(report, level):
    settings = level.settings
    design = level.design
    keepout = level.chip_keepout()
    given = (settings.number("keepout_size"), settings.number("keepout_from_west"), settings.number("keepout_from_north"))
    wanted = (KEEPOUT_SIZE, KEEPOUT_FROM_WEST, KEEPOUT_FROM_NORTH)
    same = all(abs(a - b) < 1e-6 for a, b in zip(given, wanted))
    report.line(same, "keepout.settings", "settings give %.1f um, %.3f from west, %.4f from north; target %.1f um, %.3f, %.4f"
                % (given + wanted))

    inside = [name for name, component in design.components.items()
              if component.master != level.lane_master and overlaps(component.box, keepout)]
    report.line(not inside, "keepout.cells", "%d top cells or SRAMs overlap the keep-out %s%s"
                % (len(inside), box_text(keepout), ": " + listing(inside) if inside else ""))

    wires = wires_in(level, keepout)
    report.line(not wires, "keepout.wires", "%d top straps or wires below %s overlap the keep-out (%d special, %d signal shapes read)%s"
                % (len(wires), POWER_ONLY_LAYER, len(design.special_shapes), len(design.signal_shapes),
                   ": " + listing(wires, 4) if wires else ""))

    below = below_power_layer(level)
    straps = []
    for name in level.lanes:
        for pin, layer, box in design.placed_pin_shapes(name):
            if below(layer) and overlaps(box, keepout):
                straps.append("%s/%s %s" % (name, pin.name, layer))
    report.line(not straps, "keepout.lane_straps", "%d pin shapes of the lane view below %s overlap the keep-out%s"
                % (len(straps), POWER_ONLY_LAYER, ": " + listing(straps) if straps else ""))

    faults = []
    if "u_lane0" not in design.components:
        faults.append("no u_lane0")
    else:
        lane = design.components["u_lane0"]
        master = level.library.macro(lane.master)
        hole = place_box(level.hole(), master.width, master.height, lane.orient, lane.origin)
        if not contains(hole, keepout):
            faults.append("u_lane0's hole and halo %s do not cover the keep-out" % box_text(hole))
        else:
            margin = min(keepout[0] - hole[0], keepout[1] - hole[1], hole[2] - keepout[2], hole[3] - keepout[3])
    others = [name for name in level.lanes if name != "u_lane0" and overlaps(design.components[name].box, keepout)]
    if others:
        faults.append("%s overlap the keep-out" % listing(others))
    report.line(not faults, "keepout.lane_hole", listing(faults) if faults else
                "keep-out %s inside u_lane0's hole and halo %s, %.2f um to spare" % (box_text(keepout), box_text(hole), margin))

    missing = obstruction_gaps(level, keepout)
    report.line(not missing, "keepout.obstructions", "blockages over the keep-out missing on: %s" % ", ".join(missing)
                if missing else "every routing layer below %s and placement blocked over the keep-out" % POWER_ONLY_LAYER)


# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

def pin_places(level):
    """Edge and extent of every signal pin."""
    places = {}
    for name, pin in level.design.signal_pins().items():
        if not pin["SHAPES"]:
            raise InputError("pin %s is not placed" % name)
        box = bounding(shape for _, shape in pin["SHAPES"])
        places[name] = (touched_edge(box, level.design.die), box)
    return places


def check_pins_lane(report, level):
    places = pin_places(level)
    die = level.design.die
    off_edge = sorted(name for name, (edge, _) in places.items() if edge != "south")
    report.line(not off_edge, "pin_sides.south_edge", "%d of %d signal pins on the south edge%s"
                % (len(places) - len(off_edge), len(places), "; elsewhere: " + listing(off_edge) if off_edge else ""))

    # The east quarter of the south edge lies beside the vertical channel.
    boundary = die[2] - (die[2] - die[0]) / 4
    west = sorted(name for name, (_, box) in places.items() if box[0] < boundary)
    span = bounding(box for _, box in places.values())
    report.line(not west, "pin_sides.east_part", "pins span x = %.2f to %.2f um, east quarter starts at %.2f um%s"
                % (span[0], span[2], boundary, "; west of it: " + listing(west) if west else ""))


def check_pins_top(report, level):
    design = level.design
    places = pin_places(level)
    boxes = {name: design.components[name].box for name in level.lanes}
    if len(boxes) != 4:
        raise InputError("expected four lanes, found %s" % listing(sorted(boxes)))
    south_top = min(box[3] for box in boxes.values())
    north_bottom = max(box[1] for box in boxes.values())
    band_top = min(box[1] for box in boxes.values())
    west_right = min(box[2] for box in boxes.values())
    east_left = max(box[0] for box in boxes.values())
    south_group = re.compile(r"^(ahb_\w+|hclk|hresetn|tck|tms|tdi|tdo|trst_n|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$")
    rules = [
        ("pin_sides.cameras_01", re.compile(r"^cam[01]_"), "west", (1, south_top, north_bottom),
         "west edge at the horizontal channel's mouth, y = %.2f to %.2f um" % (south_top, north_bottom)),
        ("pin_sides.cameras_23", re.compile(r"^cam[23]_"), "west", (1, design.die[1], band_top),
         "west edge at the band, y = %.2f to %.2f um" % (design.die[1], band_top)),
        ("pin_sides.result", re.compile(r"^res_"), "east", None, "east edge"),
        ("pin_sides.south_group", south_group, "south", None, "south edge"),
        ("pin_sides.clock_reset", re.compile(r"^(clk|rst_n)$"), "south", (0, west_right, east_left),
         "south edge below the vertical channel, x = %.2f to %.2f um" % (west_right, east_left)),
    ]
    claimed = set()
    for name, pattern, edge, window, where in rules:
        members = sorted(pin for pin in places if pattern.search(pin))
        claimed.update(members)
        wrong = []
        for pin in members:
            pin_edge, box = places[pin]
            if pin_edge != edge:
                wrong.append("%s on %s" % (pin, pin_edge or "no edge"))
            elif window is not None:
                axis, low, high = window
                if box[axis] < low - EPSILON or box[axis + 2] > high + EPSILON:
                    wrong.append("%s at %.2f" % (pin, (box[axis] + box[axis + 2]) / 2))
        if not members:
            wrong.append("no pins match")
        report.line(not wrong, name, "%d pins, %s%s" % (len(members), where, "; misplaced: " + listing(wrong) if wrong else ""))
    stray = sorted(set(places) - claimed)
    report.line(not stray, "pin_sides.unassigned", "%d signal pins belong to no interface rule%s"
                % (len(stray), ": " + listing(stray) if stray else ""))


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def sram_pin_edge(level, name):
    """Edge of the placed SRAM that holds most of its signal pins."""
    component = level.design.components[name]
    counts = {}
    for pin, _, box in level.design.placed_pin_shapes(name):
        if pin.is_supply():
            continue
        edge = touched_edge(box, component.box)
        counts.setdefault(edge, set()).add(pin.name)
    edges = {edge: len(pins) for edge, pins in counts.items() if edge}
    if not edges:
        raise InputError("%s (%s) has no signal pin on an edge in its LEF" % (name, component.master))
    return max(edges, key=edges.get), edges


def check_macros(report, level):
    design = level.design
    if not level.srams:
        raise InputError("no SRAM in %s" % design.path)
    turned = ["%s %s" % (name, design.components[name].orient) for name in level.srams
              if design.components[name].orient not in UPRIGHT]
    report.line(not turned, "macros.turn", "%d SRAMs, %s%s" % (len(level.srams), "none turned by 90 degrees" if not turned else "turned: ",
                                                                listing(turned) if turned else ""))

    core = level.core()
    others = level.srams + level.lanes
    faults = []
    facing = []
    for name in level.srams:
        component = design.components[name]
        if component.orient not in UPRIGHT:
            continue
        edge, edges = sram_pin_edge(level, name)
        if len(edges) > 1:
            facing.append("%s pins also on %s" % (name, listing(sorted(e for e in edges if e != edge))))
        clearance = SRAM_CLEARANCE[level.name]
        strip = front_strip(component.box, edge, clearance)
        blocking = [other for other in others if other != name and overlaps(design.components[other].box, strip)]
        if blocking:
            faults.append("%s faces %s within %.0f um" % (name, listing(blocking), clearance))
        if not contains(core, strip):
            faults.append("%s faces the core edge" % name)
        deep = front_strip(component.box, edge, LOGIC_DEPTH)
        logic = sum(1 for _, cell, _ in level.standard_cells() if overlaps(cell.box, deep))
        if not logic:
            faults.append("%s has no standard cell within %.0f um of its pin edge" % (name, LOGIC_DEPTH))
        facing.append("%s %s %s, %d cells within %.0f um" % (name.split(".")[0] if level.name == "top" else name,
                                                            component.orient, edge, logic, LOGIC_DEPTH))
    report.line(not faults, "macros.pin_edge", listing(faults) if faults else "pin edges face logic: " + listing(facing, 8))

    if level.name != "top":
        return

    wrong = []
    for name, orient in LANE_ORIENT.items():
        if name not in design.components:
            wrong.append("%s missing" % name)
            continue
        placed = design.components[name].orient
        corner = level.settings.items("lane_corner(%s)" % name)
        planned = ORIENT_NAMES.get(corner[2], corner[2])
        if placed != orient or planned != orient:
            wrong.append("%s placed %s, settings %s, target %s" % (name, placed, planned, orient))
    boxes = {name: design.components[name].box for name in level.lanes}
    centre_x = (design.die[0] + design.die[2]) / 2
    centre_y = (design.die[1] + design.die[3]) / 2
    for name, corner in (("u_lane0", "NW"), ("u_lane1", "NE"), ("u_lane2", "SW"), ("u_lane3", "SE")):
        box = boxes.get(name)
        if box is None:
            continue
        seen = ("N" if box[1] + box[3] > 2 * centre_y else "S") + ("W" if box[0] + box[2] < 2 * centre_x else "E")
        if seen != corner:
            wrong.append("%s in the %s corner, not %s" % (name, seen, corner))
    report.line(not wrong, "macros.lanes", listing(wrong) if wrong else
                ", ".join("%s %s" % (name, design.components[name].orient) for name in sorted(boxes)))

    west_right = max(boxes[name][2] for name in ("u_lane0", "u_lane2"))
    east_left = min(boxes[name][0] for name in ("u_lane1", "u_lane3"))
    south_top = max(boxes[name][3] for name in ("u_lane2", "u_lane3"))
    north_bottom = min(boxes[name][1] for name in ("u_lane0", "u_lane1"))
    vertical = east_left - west_right
    horizontal = north_bottom - south_top
    limit = level.settings.number("channel_max")
    passed = all(0 < width <= CHANNEL_MAX + EPSILON for width in (vertical, horizontal)) and limit <= CHANNEL_MAX
    report.line(passed, "macros.channels", "vertical %.3f um, horizontal %.3f um, settings' maximum %.1f, target at most %.0f"
                % (vertical, horizontal, limit, CHANNEL_MAX))


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def synchronizer_paths(level):
    """Name patterns of the netlist instances of the synchronizer wrappers."""
    design_file = ROOT / ("designs/fse_lane.json" if level.name == "lane" else "design.json")
    try:
        description = json.loads(design_file.read_text())
        files = description["files"]
    except (OSError, ValueError, KeyError) as error:
        raise InputError("cannot read the source list %s: %s" % (design_file, error))
    modules = {}
    for file in files:
        try:
            text = strip_comments((ROOT / file).read_text())
        except OSError as error:
            raise InputError("cannot read %s: %s" % (file, error))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[match.group(1)] = match.group(2)
    top = "fse_lane" if level.name == "lane" else description.get("top", "fse_top")
    if top not in modules or not all(name in modules for name in SYNCHRONIZERS):
        raise InputError("the sources hold no %s or no synchronizer wrapper" % top)

    names = "|".join(re.escape(name) for name in modules)
    instance = re.compile(r"\b(%s)\s*(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)\s*)?([A-Za-z_]\w*)\s*\(" % names)
    block = re.compile(r"\b(begin)\b(?:\s*:\s*(\w+))?|\b(end)\b")

    def children(module):
        body = modules[module]
        marks = [(m.start(), m.group(1) is not None, m.group(2)) for m in block.finditer(body)]
        found = []
        for match in instance.finditer(body):
            stack = []
            for position, opening, label in marks:
                if position > match.start():
                    break
                if opening:
                    stack.append(label)
                elif stack:
                    stack.pop()
            found.append((match.group(1), [label for label in stack if label], match.group(2)))
        for name in SYNCHRONIZERS:
            uses = len(re.findall(r"\b%s\b" % name, body))
            if uses != sum(1 for child in found if child[0] == name):
                raise InputError("cannot follow every instance of %s in module %s" % (name, module))
        return found

    paths = []

    def walk(module, prefix):
        for child, labels, name in children(module):
            segments = prefix + [re.escape(label) + r"(?:\[\d+\])?" for label in labels] + [re.escape(name)]
            if child in SYNCHRONIZERS:
                paths.append(("".join(s + r"\." for s in segments), ".".join(labels + [name]), child))
            elif child == level.lane_master:
                continue
            elif child in modules:
                walk(child, segments)

    walk(top, [])
    return paths


class ScanNetwork:
    def __init__(self, level):
        self.level = level
        self.design = level.design
        self.flops = {name for name, component in self.design.components.items()
                      if {"SCD", "SCE", "CLK"} <= set(level.library.macro(component.master).pins)}
        self.inversions = {}

    def master_name(self, instance):
        return self.design.components[instance].master

    def outputs(self, instance):
        master = self.level.library.macro(self.master_name(instance))
        return [pin for pin, info in master.pins.items() if info.direction == "OUTPUT" and not info.is_supply()]

    def scan_sinks(self, net, seen=None, inverted=False):
        """Scan data loads of a net, through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        sinks = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    sinks.append(("port", pin, inverted))
                continue
            master = self.master_name(instance)
            if instance in self.flops and pin == "SCD":
                sinks.append(("flop", instance, inverted))
            elif master == self.level.lane_master and pin.startswith("scan_in["):
                sinks.append(("lane", instance, inverted, pin))
            elif (BUFFER_PATTERN.search(master) or INVERTER_PATTERN.search(master)) and pin == "A":
                flips = bool(INVERTER_PATTERN.search(master))
                for output in self.outputs(instance):
                    following = self.design.net_of.get((instance, output))
                    if following:
                        sinks.extend(self.scan_sinks(following, seen, inverted != flips))
        return sinks

    def other_loads(self, net, seen=None):
        """Loads of a net other than scan data inputs and scan_out ports, through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        loads = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.design.pins.get(pin, {}).get("DIRECTION") != "INPUT" and not pin.startswith("scan_out["):
                    loads.append("port " + pin)
                continue
            master = self.level.library.macro(self.master_name(instance))
            if pin in master.pins and master.pins[pin].direction == "OUTPUT":
                continue
            if instance in self.flops and pin == "SCD":
                continue
            if (BUFFER_PATTERN.search(master.name) or INVERTER_PATTERN.search(master.name)) and pin == "A":
                for output in self.outputs(instance):
                    following = self.design.net_of.get((instance, output))
                    if following:
                        loads.extend(self.other_loads(following, seen))
                continue
            loads.append("%s/%s" % (instance, pin))
        return loads

    def clock_root(self, instance):
        return self.port_root(self.design.net_of.get((instance, "CLK")))

    def port_root(self, net):
        """Port behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net is None:
                return None
            for pin_instance, pin in self.design.nets.get(net, []):
                if pin_instance == "PIN":
                    return pin
            driver = self.design.driver(net)
            if driver is None:
                return None
            master = self.master_name(driver[0])
            if BUFFER_PATTERN.search(master) or INVERTER_PATTERN.search(master):
                net = self.design.net_of.get((driver[0], "A"))
            elif CLOCK_GATE_PATTERN.search(master):
                net = self.design.net_of.get((driver[0], "CLK"))
            else:
                return "%s (%s)" % (driver[0], master)
        return None

    def source_flop(self, net, group):
        """Flop of the group that drives a net, through buffers and inverters."""
        for _ in range(64):
            driver = self.design.driver(net) if net else None
            if driver is None or driver[0] == "PIN":
                return None
            if driver[0] in group:
                return driver[0]
            master = self.master_name(driver[0])
            if not (BUFFER_PATTERN.search(master) or INVERTER_PATTERN.search(master)):
                return None
            net = self.design.net_of.get((driver[0], "A"))
        return None

    def first_stages(self):
        """Synchronizer flops whose data does not come from a flop of the same synchronizer."""
        stages = {}
        for pattern, label, module in synchronizer_paths(self.level):
            matcher = re.compile("^" + pattern)
            group = {name for name in self.flops if matcher.match(name)}
            if not group:
                raise InputError("no scan flop carries the name of %s %s" % (module, label))
            for name in group:
                if self.source_flop(self.design.net_of.get((name, "D")), group) is None:
                    stages[name] = label
        return stages

    def follow(self, index):
        """Elements of the chain from scan_in[index]."""
        port = "scan_in[%d]" % index
        if port not in self.design.pins:
            raise InputError("no port %s" % port)
        net = self.design.pins[port]["NET"]
        elements = []
        visited = set()
        self.inversions[index] = 0
        while True:
            sinks = self.scan_sinks(net)
            if len(sinks) != 1:
                return elements, "forks into %s" % listing(s[1] for s in sinks) if sinks else "ends on no scan input"
            sink = sinks[0]
            self.inversions[index] += sink[2]
            if sink[0] == "port":
                if sink[1] != "scan_out[%d]" % index:
                    return elements, "ends on %s" % sink[1]
                return elements, None
            if sink[0] == "lane":
                lane, pin = sink[1], sink[3]
                elements.append(("lane", lane, pin))
                net = self.design.net_of.get((lane, pin.replace("scan_in", "scan_out")))
            else:
                flop = sink[1]
                if flop in visited:
                    return elements, "loops at %s" % flop
                visited.add(flop)
                elements.append(("flop", flop))
                nets = [self.design.net_of.get((flop, pin)) for pin in self.outputs(flop)]
                nets = [n for n in nets if n]
                if not nets:
                    return elements, "stops at %s, whose outputs are open" % flop
                if len(nets) != 1:
                    found = [s for n in nets for s in self.scan_sinks(n)]
                    if len(found) != 1:
                        return elements, "forks after %s" % flop
                net = nets[0] if len(nets) == 1 else next(n for n in nets if self.scan_sinks(n))
            if net is None:
                return elements, "stops at an unconnected scan output"


def scan_ports(design, prefix):
    indexes = []
    for name in design.pins:
        match = re.match(r"^%s\[(\d+)\]$" % prefix, name)
        if match:
            indexes.append(int(match.group(1)))
    return sorted(indexes)


def top_chain_clocks():
    path = ROOT / "flow/top/scan_stitch.tcl"
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    match = re.search(r"^\s*set\s+chain_clocks\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise InputError("%s sets no chain_clocks" % path.relative_to(ROOT))
    items = tcl_list(match.group(1))
    return {int(items[i]): items[i + 1] for i in range(0, len(items) - 1, 2)}


def check_chains(report, level):
    design = level.design
    network = ScanNetwork(level)
    inputs = scan_ports(design, "scan_in")
    outputs = scan_ports(design, "scan_out")
    lane_chains = int(level.lane_settings.number("scan_chains"))
    if level.name == "lane":
        own = {index: None for index in range(lane_chains)}
        passed_through = {}
        expected = lane_chains
        target = LANE_CHAINS
        planned = "settings %d, target %d" % (lane_chains, LANE_CHAINS)
    else:
        own = top_chain_clocks()
        lane_names = level.settings.items("lane_names")
        passed_through = {4 * number + chain: (name, "scan_in[%d]" % chain)
                          for number, name in enumerate(lane_names) for chain in range(lane_chains)}
        expected = len(own) + len(passed_through)
        target = TOP_OWN_CHAINS + 4 * LANE_CHAINS
        planned = "%d own (scan_stitch %s) and %d lanes x %d passed through, target %d + 4 x %d" % (
            len(own), "/".join(own[i] for i in sorted(own)), len(lane_names), lane_chains, TOP_OWN_CHAINS, LANE_CHAINS)
    count_ok = inputs == outputs == list(range(expected)) and expected == target and set(own) | set(passed_through) == set(inputs)
    report.line(count_ok, "chains.count", "%d scan_in and %d scan_out ports, %d chains planned (%s)"
                % (len(inputs), len(outputs), expected, planned))

    chains = {}
    breaks = []
    for index in inputs:
        elements, fault = network.follow(index)
        chains[index] = elements
        if fault:
            breaks.append("chain %d %s after %d elements" % (index, fault, len(elements)))
    faults = list(breaks)
    membership = {}
    for index, elements in chains.items():
        for element in elements:
            if element[0] == "flop":
                membership.setdefault(element[1], []).append(index)
    plain = sorted(name for name, component, master in level.standard_cells()
                   if "CLK" in master.pins and "SCD" not in master.pins and not CLOCK_GATE_PATTERN.search(master.name))
    if plain:
        faults.append("%d flops without scan, such as %s" % (len(plain), listing(plain, 3)))
    missing = sorted(network.flops - set(membership))
    doubled = sorted(name for name, indexes in membership.items() if len(indexes) > 1)
    wrong_kind = []
    for index, elements in chains.items():
        lanes = [element for element in elements if element[0] == "lane"]
        flops = [element for element in elements if element[0] == "flop"]
        if index in passed_through:
            if [(lane, pin) for _, lane, pin in lanes] != [passed_through[index]] or flops:
                wrong_kind.append("chain %d passes %s with %d top flops, planned %s"
                                  % (index, listing("%s/%s" % (lane, pin) for _, lane, pin in lanes) or "no lane", len(flops),
                                     "%s/%s" % passed_through[index]))
        elif lanes or not flops:
            wrong_kind.append("chain %d has %d lane passes and %d flops" % (index, len(lanes), len(flops)))
    faults += wrong_kind
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), listing(missing, 3)))
    if doubled:
        faults.append("%d scan flops on two chains, such as %s" % (len(doubled), listing(doubled, 3)))
    sizes = ", ".join("%d:%d" % (index, len([e for e in chains[index] if e[0] == "flop"])) for index in sorted(own))
    inverted = sum(network.inversions.values())
    report.line(not faults, "chains.coverage", listing(faults, 4) if faults else
                "%d scan flops, each on exactly one chain from scan_in[i] to scan_out[i] (flops per own chain %s)%s%s"
                % (len(network.flops), sizes, "; %d lane chains pass straight" % len(passed_through) if passed_through else "",
                   "; %d links invert the scan data" % inverted if inverted else ""))

    clocks = {}
    mixed = []
    for index in sorted(own):
        roots = {}
        for element in chains[index]:
            if element[0] == "flop":
                roots.setdefault(network.clock_root(element[1]) or "no clock port", []).append(element[1])
        clocks[index] = sorted(roots)
        if len(roots) > 1:
            mixed.append("chain %d mixes %s" % (index, listing("%s (%d)" % (r, len(f)) for r, f in sorted(roots.items()))))
        elif roots and own[index] is not None and own[index] not in roots:
            mixed.append("chain %d is on %s, planned %s" % (index, listing(roots), own[index]))
        elif any(root.startswith("no clock") or " (" in root for root in roots):
            mixed.append("chain %d traces to %s" % (index, listing(roots)))
    report.line(not mixed, "chains.domains", listing(mixed, 4) if mixed else
                "own chains by clock: " + ", ".join("%d %s" % (index, "/".join(clocks[index])) for index in sorted(clocks)))

    stages = network.first_stages()
    ends = []
    enders = []
    for index in sorted(own):
        flops = [element[1] for element in chains[index] if element[0] == "flop"]
        if not flops:
            continue
        last = flops[-1]
        enders.append("%d %s" % (index, last))
        if last in stages:
            ends.append("chain %d ends on %s, the first stage of %s" % (index, last, stages[last]))
    report.line(not ends, "chains.ends", listing(ends) if ends else
                "no chain ends on one of %d synchronizer first stages; last flops %s" % (len(stages), listing(enders, 4)))


# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

def check_layers(report, level):
    library = level.library
    settings = level.settings
    if level.name == "lane":
        text = settings.text("routing_layers")
        pin_layers = settings.items("pin_layers")
        limit = LANE_SIGNAL_TOP
    else:
        text = settings.text("signal_layers")
        pin_layers = [settings.text("pin_layer_vertical"), settings.text("pin_layer_horizontal")]
        limit = TOP_SIGNAL_TOP
    low, high = level.layer_range(text)
    outside = [layer for layer in pin_layers if not low <= library.order(layer) <= high]
    passed = high <= library.order(limit) and not outside
    report.line(passed, "layers.settings", "signal layers %s (target up to %s), pin layers %s%s"
                % (text, limit, " ".join(pin_layers), "; outside: " + listing(outside) if outside else ""))

    wrong = []
    supply_limit = library.order(LANE_SUPPLY_TOP if level.name == "lane" else POWER_ONLY_LAYER)
    used = {False: set(), True: set()}
    for name, pin in level.design.pins.items():
        supply = pin["USE"] in ("POWER", "GROUND")
        for layer, _ in pin["SHAPES"]:
            used[supply].add(layer)
            order = library.order(layer)
            if (supply and order > supply_limit) or (not supply and not low <= order <= high):
                wrong.append("%s on %s" % (name, layer))
    report.line(not wrong, "layers.pins", "signal pins on %s, supply pins on %s%s" % (
        " ".join(sorted(used[False], key=library.order)) or "no layer", " ".join(sorted(used[True], key=library.order)) or "no layer",
        "; outside: " + listing(wrong) if wrong else ""))

    wrong = []
    for layer, _, net, _ in level.design.signal_shapes:
        if not low <= library.order(layer) <= high:
            wrong.append("%s on %s" % (net, layer))
    layers = sorted({shape[0] for shape in level.design.signal_shapes}, key=library.order)
    report.line(not wrong, "layers.wires", "%d routed signal shapes%s%s" % (
        len(level.design.signal_shapes), " on " + " ".join(layers) if layers else " (none routed yet)",
        "; outside: " + listing(sorted(set(wrong))) if wrong else ""))

    wrong = set()
    layers = set()
    for layer, _, net, use in level.design.special_shapes:
        layers.add(layer)
        if level.name == "lane" and library.order(layer) > supply_limit:
            wrong.add("%s on %s" % (net, layer))
        if level.name == "top" and layer == POWER_ONLY_LAYER and use not in ("POWER", "GROUND"):
            wrong.add("%s (%s) on %s" % (net, use, layer))
    if level.name == "top":
        for name, pin in level.design.pins.items():
            if any(layer == POWER_ONLY_LAYER for layer, _ in pin["SHAPES"]) and pin["USE"] not in ("POWER", "GROUND"):
                wrong.add("pin %s on %s" % (name, POWER_ONLY_LAYER))
    rule = "nothing above %s" % LANE_SUPPLY_TOP if level.name == "lane" else "%s for supplies only" % POWER_ONLY_LAYER
    report.line(not wrong, "layers.supply", "special wiring on %s, %s%s" % (
        " ".join(sorted(layers, key=library.order)) or "no layer", rule, "; breaks: " + listing(sorted(wrong)) if wrong else ""))


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

def is_spare(name):
    return name.startswith("spare_")


def spare_label(key):
    return "spare_%s%d" % key


def is_tie(role):
    return role.startswith("tie")


def tie_net(key, role):
    return "%s_%s" % (spare_label(key), "hi" if role == "tiehi" else "lo" + role[len("tielo"):])


def master_area(master):
    return master.width * master.height


def spare_sets(level):
    """Clusters and gate groups by kind and index, each a map of role to instance, and spare names of no known role."""
    sets = {}
    strays = []
    for name in sorted(level.design.components):
        if not is_spare(name):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(3) in SPARE_ROLES[match.group(1)]:
            sets.setdefault((match.group(1), int(match.group(2))), {})[match.group(3)] = name
        else:
            strays.append(name)
    if not sets and not strays:
        raise InputError("no cell named spare_* in %s" % level.design.path)
    return sets, strays


def spare_counts(sets):
    clusters = sum(1 for key in sets if key[0] == "c")
    return "%d clusters and %d gate groups" % (clusters, len(sets) - clusters)


def spare_boxes(level, sets, kind):
    return {spare_label(key): bounding(level.design.components[name].box for name in members.values())
            for key, members in sets.items() if key[0] == kind}


def function_cells(level):
    return [(name, component, master) for name, component, master in level.standard_cells()
            if not is_spare(name) and "WELLTAP" not in master.kind]


def distance_to(point, box):
    return max(box[0] - point[0], 0.0, point[0] - box[2]) + max(box[1] - point[1], 0.0, point[1] - box[3])


def check_spare_names(report, level):
    sets, strays = spare_sets(level)
    cells = sum(len(members) for members in sets.values()) + len(strays)
    detail = "; no cluster or group role: " + listing(strays) if strays else ", every name spare_c<k>_<role> or spare_g<k>_<role>"
    report.line(not strays, "spares.names", "%d spare cells in %s%s" % (cells, spare_counts(sets), detail))


def check_spare_content(report, level):
    sets, _ = spare_sets(level)
    design = level.design
    faults = []
    scan = 0
    for key in sorted(sets):
        roles = SPARE_ROLES[key[0]]
        members = sets[key]
        missing = [role for role in roles if role not in members]
        changed = []
        for role, name in sorted(members.items()):
            master = design.components[name].master
            if master not in roles[role]:
                changed.append("%s as %s" % (role, master))
            elif "SCD" in level.library.macro(master).pins:
                scan += 1
        if missing or changed:
            faults.append(spare_label(key) + (" without " + " ".join(missing) if missing else "")
                          + (" with " + " ".join(changed) if changed else ""))
    report.line(not faults, "spares.content", "%d of %d clusters and groups differ from their plan, %s" % (
        len(faults), len(sets), listing(faults, 3)) if faults else
        "%s, each cluster with its %d cells and each group with its %d, on their masters (%d flip-flops scan-swapped)"
        % (spare_counts(sets), len(SPARE_CLUSTER), len(SPARE_GROUP), scan))


def check_spare_ties(report, level):
    sets, _ = spare_sets(level)
    design = level.design
    faults = []
    tied = 0
    ties = 0
    largest = 0
    for key in sorted(sets):
        members = sets[key]
        roles = {name: role for role, name in members.items()}
        for role, name in sorted(members.items()):
            master = design.master_of(name)
            if is_tie(role):
                ties += 1
                outputs = [pin.name for pin in master.pins.values() if pin.direction == "OUTPUT" and not pin.is_supply()]
                net = design.net_of.get((name, outputs[0])) if outputs else None
                if net is None:
                    faults.append("%s drives nothing" % name)
                    continue
                if net != tie_net(key, role):
                    faults.append("%s drives %s, not %s" % (name, net, tie_net(key, role)))
                loads = [(instance, pin) for instance, pin in design.nets[net] if instance != name]
                largest = max(largest, len(loads))
                if len(loads) > SPARE_TIE_FANOUT:
                    faults.append("%s drives %d inputs" % (net, len(loads)))
                strangers = ["%s/%s" % load for load in loads if load[0] not in roles or load[1] in SPARE_UNTIED]
                if strangers:
                    faults.append("%s also ties %s" % (net, listing(strangers, 3)))
                continue
            for pin in master.pins.values():
                if pin.direction != "INPUT" or pin.is_supply() or pin.name in SPARE_UNTIED:
                    continue
                tied += 1
                wanted = "tiehi" if pin.name == "RESET_B" else "tielo"
                net = design.net_of.get((name, pin.name))
                driver = design.driver(net) if net else None
                if net is None:
                    faults.append("%s/%s is open" % (name, pin.name))
                elif driver is None or not roles.get(driver[0], "").startswith(wanted):
                    faults.append("%s/%s is on %s, driven by %s, not by a %s of %s" % (
                        name, pin.name, net, "/".join(driver) if driver else "nothing", wanted, spare_label(key)))
    report.line(not faults, "spares.ties", listing(faults, 4) if faults else
                "%d tied inputs on ties of their own cluster or group, RESET_B high and the rest low; %d ties on their named nets, "
                "at most %d loads each (largest %d)" % (tied, ties, SPARE_TIE_FANOUT, largest))


def check_spare_outputs(report, level):
    sets, _ = spare_sets(level)
    design = level.design
    network = ScanNetwork(level)
    faults = []
    open_outputs = 0
    scan_outputs = 0
    for key in sorted(sets):
        for role, name in sorted(sets[key].items()):
            if is_tie(role):
                continue
            for pin in network.outputs(name):
                net = design.net_of.get((name, pin))
                if role.startswith("flop") and pin == "Q":
                    scan_outputs += 1
                    loads = network.other_loads(net) if net else []
                else:
                    open_outputs += 1
                    loads = ["%s/%s" % load for load in design.nets.get(net, []) if load != (name, pin)] if net else []
                if loads:
                    faults.append("%s/%s drives %s" % (name, pin, listing(loads, 3)))
    report.line(not faults, "spares.outputs", listing(faults, 4) if faults else
                "%d outputs open, %d flip-flop Q outputs drive only scan data inputs or scan_out ports" % (open_outputs, scan_outputs))


def check_spare_fixed(report, level):
    sets, strays = spare_sets(level)
    names = sorted(strays + [name for members in sets.values() for name in members.values()])
    loose = ["%s %s" % (name, level.design.components[name].status) for name in names
             if level.design.components[name].status != "FIXED"]
    report.line(not loose, "spares.fixed", "%d of %d spare cells FIXED%s"
                % (len(names) - len(loose), len(names), "; not fixed: " + listing(loose) if loose else ""))


def check_spare_area(report, level):
    sets, strays = spare_sets(level)
    design = level.design
    names = strays + [name for members in sets.values() for name in members.values()]
    spare_area = sum(master_area(design.master_of(name)) for name in names)
    function_area = sum(master_area(master) for _, _, master in function_cells(level))
    if not function_area:
        raise InputError("no functional standard cell in %s" % design.path)
    share = 100 * spare_area / function_area
    low, high = SPARE_AREA_SHARE
    report.line(low <= share <= high, "spares.area", "%.2f%% against %.0f%% to %.0f%% (spares %.0f um2 in %s, "
                "the function's standard cells %.0f um2)" % (share, low, high, spare_area, spare_counts(sets), function_area))


def coverage_line(report, name, flops, boxes, reach, what):
    """Every flip-flop's centre within the reach of the nearest box, Manhattan."""
    if not boxes:
        raise InputError("no %s to reach the %s" % (what[0], what[1]))
    if not flops:
        raise InputError("no %s" % what[1])
    far = []
    worst = (-1.0, None, None)
    for flop, box in flops:
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distance, label = min((distance_to(centre, spare), label) for label, spare in boxes.items())
        worst = max(worst, (distance, flop, label))
        if distance > reach + EPSILON:
            far.append(flop)
    report.line(not far, name, "%d %s, %d %s%s; the worst, %s, is %.1f um from %s (at most %.0f um)"
                % (len(boxes), what[0], len(flops), what[1], ", %d of them out of reach" % len(far) if far else "",
                   worst[1], worst[0], worst[2], reach))


def check_spare_coverage(report, level):
    sets, _ = spare_sets(level)
    flops = [(name, component.box) for name, component, master in function_cells(level)
             if "CLK" in master.pins and not CLOCK_GATE_PATTERN.search(master.name)]
    groups = spare_boxes(level, sets, "g")
    coverage_line(report, "spares.coverage", flops, spare_boxes(level, sets, "c"), SPARE_REACH[level.name],
                  ("clusters (and %d gate groups)" % len(groups), "functional flip-flops"))
    if level.name != "lane":
        return
    state = [flop for flop in flops if flop[0].startswith(STATE_UNIT_PREFIX)]
    coverage_line(report, "spares.coverage_state", state, groups, SPARE_GROUP_REACH,
                  ("gate groups", "state-unit flip-flops"))


def spare_keepouts(level):
    """Areas that no spare may overlap, by name."""
    design = level.design
    halo = SPARE_SRAM_HALO[level.name]
    zones = []
    if level.name == "lane":
        zones.append(("the hole and its halo", level.hole()))
        for name in level.srams:
            box = design.components[name].box
            zones.append(("%s's %.0f um halo" % (name, halo), (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        pins = bounding(box for _, box in pin_places(level).values())
        zones.append(("the pin-access strip", (pins[0], design.die[1], pins[2], design.die[1] + PIN_ACCESS_DEPTH)))
        return zones

    core = level.core()
    zones.append(("the chip keep-out", level.chip_keepout()))
    for name in level.srams:
        box = design.components[name].box
        zones.append(("%s's %.0f um halo" % (name, halo), (box[0] - halo, core[1], box[2] + halo, box[3] + halo)))
    boxes = {}
    for name in ("u_lane0", "u_lane1", "u_lane2", "u_lane3"):
        if name not in design.components:
            raise InputError("no lane %s" % name)
        boxes[name] = design.components[name].box
    west_left = min(boxes[name][0] for name in ("u_lane0", "u_lane2"))
    west_right = max(boxes[name][2] for name in ("u_lane0", "u_lane2"))
    east_left = min(boxes[name][0] for name in ("u_lane1", "u_lane3"))
    south_top = max(boxes[name][3] for name in ("u_lane2", "u_lane3"))
    north_bottom = min(boxes[name][1] for name in ("u_lane0", "u_lane1"))
    zones.append(("the vertical channel", (west_right, core[1], east_left, core[3])))
    zones.append(("the horizontal channel east of its mouth", (west_left + CHANNEL_MOUTH, south_top, design.die[2], north_bottom)))
    return zones


def check_spare_keepout(report, level):
    sets, strays = spare_sets(level)
    design = level.design
    zones = spare_keepouts(level)
    owners = {name: spare_label(key) for key, members in sets.items() for name in members.values()}
    owners.update((name, name) for name in strays)
    found = {}
    for name, owner in owners.items():
        for zone, box in zones:
            if overlaps(design.components[name].box, box):
                found.setdefault((owner, zone), []).append(name)
    faults = ["%s in %s (%d cells)" % (owner, zone, len(cells)) for (owner, zone), cells in sorted(found.items())]
    report.line(not faults, "spares.keepout", listing(faults, 4) if faults else "%s clear of %s" % (
        spare_counts(sets), listing("%s %s" % (zone, box_text(box)) for zone, box in zones)))


def check_spare_clocks(report, level):
    sets, _ = spare_sets(level)
    design = level.design
    network = ScanNetwork(level)
    chains = {}
    for index in scan_ports(design, "scan_in"):
        elements, _ = network.follow(index)
        chains[index] = [element[1] for element in elements if element[0] == "flop"]
    membership = {}
    for index, flops in chains.items():
        for flop in flops:
            membership.setdefault(flop, []).append(index)
    # A chain's clock is the planned one at the top, and that of its functional flip-flops in the lane.
    planned = top_chain_clocks() if level.name == "top" else {}
    chain_clocks = {index: planned.get(index) or listing(sorted({str(network.clock_root(flop)) for flop in flops
                                                                 if not is_spare(flop)}))
                    for index, flops in chains.items()}

    faults = []
    by_clock = {}
    for key in sorted(sets):
        if key[0] != "c":
            continue
        flops = [sets[key][role] for role in ("flop0", "flop1") if role in sets[key]]
        if len(flops) != 2:
            faults.append("%s has %d flip-flops" % (spare_label(key), len(flops)))
        clocks = {}
        for flop in flops:
            root = network.clock_root(flop)
            clocks[flop] = root
            if design.pins.get(root, {}).get("DIRECTION") != "INPUT":
                faults.append("%s clock traces to %s" % (flop, root or "no port"))
                continue
            enable = network.port_root(design.net_of.get((flop, "SCE")))
            if enable != "scan_en":
                faults.append("%s scan enable traces to %s" % (flop, enable or "no port"))
            indexes = membership.get(flop, [])
            if len(indexes) != 1:
                faults.append("%s on %s" % (flop, "chains %s" % listing(indexes) if indexes else "no chain"))
            elif chain_clocks[indexes[0]] != root:
                faults.append("%s on %s, on chain %d of %s" % (flop, root, indexes[0], chain_clocks[indexes[0]]))
        if len(set(clocks.values())) > 1:
            faults.append("%s flip-flops on %s" % (spare_label(key), listing(sorted(root or "no port" for root in clocks.values()))))
        elif clocks:
            by_clock.setdefault(str(next(iter(clocks.values()))), []).append(spare_label(key))
    if not by_clock and not faults:
        raise InputError("no spare cluster in %s" % design.path)
    report.line(not faults, "spares.clocks", listing(faults, 4) if faults else
                "both flip-flops of every cluster on one clock port, on chains of that clock, scan_en on their scan enable: %s"
                % ", ".join("%s %d" % (clock, len(labels)) for clock, labels in sorted(by_clock.items())))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed lane or top DEF and its flow settings to the floorplan and scan targets.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="usage examples, from the repository root with FLOW_HOME and PDK_ROOT set:\n"
               "  python3 scripts/check_floorplan.py --level lane --def build/fse_lane/place.def\n"
               "  LANE_VIEWS=build/fse_lane/views python3 scripts/check_floorplan.py --level top --def build/fse_top/place.def\n"
               "  python3 scripts/check_floorplan.py --level lane --def build/fse_lane_spare/place.def --spares\n"
               "The top reads the lane view that its flow reads, $LANE_VIEWS/fse_lane.lef.\n"
               "Exit 0 when every check passes, 1 on a failed check, 2 when an input cannot be read.")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--spares", action="store_true",
                        help="hold the spare cells to their rules, and count utilization on the function's cells")
    arguments = parser.parse_args()

    report = Report()
    try:
        level = Level(arguments.level, arguments.def_path)
    except InputError as error:
        report.line(False, "inputs", "cannot read: %s" % error)
        return 2

    report.run("outline", check_outline, level)
    report.run("utilization", check_utilization, level, arguments.spares)
    report.run("keepout", check_keepout_lane if level.name == "lane" else check_keepout_top, level)
    report.run("pin_sides", check_pins_lane if level.name == "lane" else check_pins_top, level)
    report.run("macros", check_macros, level)
    report.run("chains", check_chains, level)
    report.run("layers", check_layers, level)
    if arguments.spares:
        report.run("spares.names", check_spare_names, level)
        report.run("spares.content", check_spare_content, level)
        report.run("spares.ties", check_spare_ties, level)
        report.run("spares.outputs", check_spare_outputs, level)
        report.run("spares.fixed", check_spare_fixed, level)
        report.run("spares.area", check_spare_area, level)
        report.run("spares.coverage", check_spare_coverage, level)
        report.run("spares.keepout", check_spare_keepout, level)
        report.run("spares.clocks", check_spare_clocks, level)
    if report.unreadable:
        return 2
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Check a routed DEF against the product's three manufacturability rules."""

import argparse
import math
import os
import re
import sys
import textwrap
import time
from collections import defaultdict

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')


class CheckError(Exception):
    pass


# Tokens and streams

def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def split_tokens(text):
    if '"' not in text and "#" not in text:
        return text.split()
    result = []
    for line in text.split("\n"):
        if "#" in line or '"' in line:
            result.extend(token for token in TOKEN.findall(line) if token[0] != "#")
        else:
            result.extend(line.split())
    return result


class Stream:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.pos = 0
        self.source = source

    def fail(self, message, pos=None):
        pos = self.pos if pos is None else pos
        context = " ".join(self.tokens[max(0, pos - 6):pos + 4])
        raise CheckError(f"{self.source}: {message} (at token {pos}: ... {context} ...)")

    def peek(self, offset=0):
        index = self.pos + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def next(self):
        if self.pos >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.pos]
        self.pos += 1
        return token

    def expect(self, *words):
        token = self.next()
        if token.upper() not in words:
            self.fail(f"expected {' or '.join(words)}, found {token}", self.pos - 1)
        return token

    def number(self):
        token = self.next()
        try:
            return float(token)
        except ValueError:
            self.fail(f"expected a number, found {token}", self.pos - 1)

    def integer(self):
        value = self.number()
        if value != int(value):
            self.fail(f"expected an integer, found {value}", self.pos - 1)
        return int(value)

    def statement(self):
        start = self.pos
        while self.next() != ";":
            pass
        return self.tokens[start:self.pos - 1]


# Geometry

def orient_point(x, y, orient):
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "E":
        return y, -x
    if orient == "W":
        return -y, x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FE":
        return -y, -x
    return y, x


def orient_rect(rect, orient, dx=0, dy=0):
    x1, y1 = orient_point(rect[0], rect[1], orient)
    x2, y2 = orient_point(rect[2], rect[3], orient)
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def place_rect(rect, orient, width, height, x, y):
    """Macro-local rectangle to design coordinates, the placed box's corner at (x, y)."""
    box = orient_rect((0, 0, width, height), orient)
    return orient_rect(rect, orient, x - box[0], y - box[1])


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    if dx and dy:
        return math.hypot(dx, dy)
    return dx or dy


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def reach(rect, target):
    """Farthest distance from a point of rect to the target rectangle."""
    return max(gap((x, y, x, y), target) for x in (rect[0], rect[2]) for y in (rect[1], rect[3]))


class Grid:
    def __init__(self, step):
        self.step = step
        self.cells = defaultdict(list)

    def span(self, rect):
        step = self.step
        return (range(rect[0] // step, rect[2] // step + 1), range(rect[1] // step, rect[3] // step + 1))

    def add(self, rect, item):
        columns, rows = self.span(rect)
        for column in columns:
            for row in rows:
                self.cells[(column, row)].append(item)

    def near(self, rect):
        found = {}
        columns, rows = self.span(rect)
        for column in columns:
            for row in rows:
                for item in self.cells.get((column, row), ()):
                    found[id(item)] = item
        return found.values()


# LEF

class Layer:
    def __init__(self, name, index):
        self.name = name
        self.index = index
        self.kind = None
        self.direction = None
        self.pitch = None
        self.offset = None
        self.width = None
        self.spacings = []
        self.prl = None
        self.table = []

    def min_spacing(self):
        values = list(self.spacings) + [value for _, row in self.table for value in row]
        return min(values) if values else None

    def spacing(self, width, run):
        """Spacing from the PARALLELRUNLENGTH table, or the plain SPACING."""
        if not self.table:
            return self.min_spacing()
        result = self.table[0][1][0]
        for threshold, row in self.table:
            if width >= threshold:
                for limit, value in zip(self.prl, row):
                    if run >= limit:
                        result = value
        return result


class Via:
    def __init__(self, name):
        self.name = name
        self.shapes = []
        self.metals = ()

    def finish(self, layers, source):
        routing = sorted({layer for layer, *_ in self.shapes if layers[layer].kind == "ROUTING"},
                         key=lambda name: layers[name].index)
        if len(routing) != 2:
            raise CheckError(f"{source}: via {self.name} joins {len(routing)} routing layers, not 2")
        self.metals = tuple(routing)


def generated_via(name, cut_size, layers, cut_spacing, enclosure, rowcol, origin, offset):
    bottom, cut, top = layers
    rows, columns = rowcol
    width = columns * cut_size[0] + (columns - 1) * cut_spacing[0]
    height = rows * cut_size[1] + (rows - 1) * cut_spacing[1]
    ox, oy = origin
    via = Via(name)
    via.shapes.append((cut, ox - width // 2, oy - height // 2, ox + width // 2, oy + height // 2))
    for layer, ex, ey, sx, sy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                  (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        via.shapes.append((layer, ox + sx - width // 2 - ex, oy + sy - height // 2 - ey,
                           ox + sx + width // 2 + ex, oy + sy + height // 2 + ey))
    return via


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.subclass = None
        self.width = None
        self.height = None
        self.origin = (0, 0)
        self.site = None
        self.pins = {}
        self.obstructions = []


class Library:
    def __init__(self, units):
        self.units = units
        self.layers = {}
        self.vias = {}
        self.sites = {}
        self.macros = {}

    def dbu(self, value):
        return int(round(value * self.units))

    def read(self, path):
        stream = Stream(split_tokens(read_text(path)), path)
        while stream.peek() is not None:
            word = stream.next()
            key = word.upper()
            if key == "END":
                if stream.next().upper() != "LIBRARY":
                    stream.fail("END outside a block")
                if stream.peek() is not None:
                    stream.fail("text after END LIBRARY")
                break
            if key == "LAYER":
                self.read_layer(stream)
            elif key == "VIA":
                self.read_via(stream)
            elif key == "SITE":
                self.read_site(stream)
            elif key == "MACRO":
                self.read_macro(stream)
            elif key in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_block(stream, key)
            elif key in ("VIARULE", "NONDEFAULTRULE"):
                self.skip_block(stream, stream.next())
            elif key == "SPACING":
                self.skip_block(stream, "SPACING")
            elif key == "BEGINEXT":
                while stream.next().upper() != "ENDEXT":
                    pass
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                         "USEMINSPACING", "CLEARANCEMEASURE", "MAXVIASTACK", "FIXEDMASK", "NOWIREEXTENSIONATPIN",
                         "ANTENNAINPUTGATEAREA", "ANTENNAINOUTDIFFAREA", "ANTENNAOUTPUTDIFFAREA"):
                stream.statement()
            else:
                stream.fail(f"unknown LEF statement {word}", stream.pos - 1)

    @staticmethod
    def skip_block(stream, name):
        while True:
            token = stream.next()
            if token.upper() == "END" and stream.peek() is not None and stream.peek().upper() == name.upper():
                stream.next()
                return

    def read_layer(self, stream):
        name = stream.next()
        layer = self.layers.get(name) or Layer(name, len(self.layers))
        self.layers[name] = layer
        while True:
            if stream.peek().upper() == "END" and stream.peek(1) == name:
                stream.pos += 2
                return
            words = stream.statement()
            key = words[0].upper()
            try:
                if key == "TYPE":
                    layer.kind = words[1].upper()
                elif key == "DIRECTION":
                    layer.direction = words[1].upper()
                elif key == "PITCH":
                    layer.pitch = self.dbu(float(words[1]))
                elif key == "OFFSET":
                    layer.offset = self.dbu(float(words[1]))
                elif key == "WIDTH":
                    layer.width = self.dbu(float(words[1]))
                elif key == "SPACING" and len(words) == 2:
                    layer.spacings.append(self.dbu(float(words[1])))
                elif key == "SPACINGTABLE":
                    self.read_spacing_table(layer, words, stream)
            except (IndexError, ValueError):
                stream.fail(f"cannot read {' '.join(words)} of layer {name}")

    def read_spacing_table(self, layer, words, stream):
        if words[1].upper() != "PARALLELRUNLENGTH":
            stream.fail(f"spacing table {words[1]} of layer {layer.name} is not read by this check")
        index = 2
        runs = []
        while words[index].upper() != "WIDTH":
            runs.append(self.dbu(float(words[index])))
            index += 1
        layer.prl = runs
        while index < len(words):
            if words[index].upper() != "WIDTH":
                stream.fail(f"cannot read the spacing table of layer {layer.name}")
            width = self.dbu(float(words[index + 1]))
            row = [self.dbu(float(value)) for value in words[index + 2:index + 2 + len(runs)]]
            layer.table.append((width, row))
            index += 2 + len(runs)

    def read_via(self, stream):
        name = stream.next()
        while stream.peek().upper() in ("DEFAULT", "GENERATED"):
            stream.next()
        via = Via(name)
        layer = None
        rule = {}
        while True:
            if stream.peek().upper() == "END" and stream.peek(1) == name:
                stream.pos += 2
                break
            words = stream.statement()
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
                if layer not in self.layers:
                    stream.fail(f"via {name} uses unknown layer {layer}")
            elif key in ("RECT", "POLYGON"):
                if layer is None:
                    stream.fail(f"via {name} has a shape before its layer")
                via.shapes.append((layer, *self.shape(words, stream)))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                         "PATTERN"):
                rule[key] = words[1:]
        if rule:
            via = self.rule_via(name, rule, stream)
        via.finish(self.layers, stream.source)
        self.vias[name] = via

    def rule_via(self, name, rule, stream):
        try:
            number = lambda key, default: [self.dbu(float(value)) for value in rule.get(key, default)]
            return generated_via(name, number("CUTSIZE", None), rule["LAYERS"], number("CUTSPACING", None),
                                 number("ENCLOSURE", None), [int(value) for value in rule.get("ROWCOL", (1, 1))],
                                 number("ORIGIN", (0, 0)), number("OFFSET", (0, 0, 0, 0)))
        except (KeyError, TypeError, ValueError):
            stream.fail(f"cannot read the rule of via {name}")

    def shape(self, words, stream):
        values = words[1:]
        if values and values[0].upper() == "MASK":
            values = values[2:]
        try:
            numbers = [self.dbu(float(value)) for value in values]
        except ValueError:
            stream.fail(f"cannot read {' '.join(words)}")
        if words[0].upper() == "RECT":
            if len(numbers) != 4:
                stream.fail(f"cannot read {' '.join(words)}")
            x1, y1, x2, y2 = numbers
            return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        if len(numbers) < 6 or len(numbers) % 2:
            stream.fail(f"cannot read {' '.join(words)}")
        xs, ys = numbers[0::2], numbers[1::2]
        return (min(xs), min(ys), max(xs), max(ys))

    def read_site(self, stream):
        name = stream.next()
        size = None
        while True:
            if stream.peek().upper() == "END" and stream.peek(1) == name:
                stream.pos += 2
                break
            words = stream.statement()
            if words[0].upper() == "SIZE":
                size = (self.dbu(float(words[1])), self.dbu(float(words[3])))
        if size is None:
            stream.fail(f"site {name} has no size")
        self.sites[name] = size

    def read_macro(self, stream):
        name = stream.next()
        macro = Macro(name)
        while True:
            token = stream.peek()
            key = token.upper()
            if key == "END" and stream.peek(1) == name:
                stream.pos += 2
                break
            if key == "PIN":
                stream.next()
                self.read_pin(stream, macro)
            elif key == "OBS":
                stream.next()
                macro.obstructions.extend(self.read_port(stream, macro))
            elif key == "DENSITY":
                stream.next()
                while stream.peek().upper() != "END":
                    stream.statement()
                stream.next()
            else:
                words = stream.statement()
                if key == "CLASS":
                    macro.kind = words[1].upper()
                    macro.subclass = words[2].upper() if len(words) > 2 else None
                elif key == "SIZE":
                    macro.width = self.dbu(float(words[1]))
                    macro.height = self.dbu(float(words[3]))
                elif key == "ORIGIN":
                    macro.origin = (self.dbu(float(words[1])), self.dbu(float(words[2])))
                elif key == "SITE":
                    macro.site = words[1]
        if macro.width is None:
            stream.fail(f"macro {name} has no size")
        ox, oy = macro.origin
        if ox or oy:
            for pin in macro.pins.values():
                pin.shapes = [(layer, x1 + ox, y1 + oy, x2 + ox, y2 + oy) for layer, x1, y1, x2, y2 in pin.shapes]
            macro.obstructions = [(layer, x1 + ox, y1 + oy, x2 + ox, y2 + oy)
                                  for layer, x1, y1, x2, y2 in macro.obstructions]
        self.macros[name] = macro

    def read_pin(self, stream, macro):
        name = stream.next()
        pin = Pin(name)
        while True:
            key = stream.peek().upper()
            if key == "END" and stream.peek(1) == name:
                stream.pos += 2
                break
            if key == "PORT":
                stream.next()
                pin.shapes.extend(self.read_port(stream, macro))
                continue
            words = stream.statement()
            if key == "DIRECTION":
                pin.direction = words[1].upper()
            elif key == "USE":
                pin.use = words[1].upper()
        macro.pins[name] = pin

    def read_port(self, stream, macro):
        shapes = []
        layer = None
        width = 0
        while True:
            if stream.peek().upper() == "END":
                stream.next()
                return shapes
            words = stream.statement()
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
                if layer not in self.layers:
                    stream.fail(f"macro {macro.name} uses unknown layer {layer}")
                width = 0
            elif key == "WIDTH":
                width = self.dbu(float(words[1]))
            elif key in ("RECT", "POLYGON"):
                if "ITERATE" in (word.upper() for word in words):
                    stream.fail(f"macro {macro.name}: ITERATE is not read by this check")
                shapes.append((layer, *self.shape(words, stream)))
            elif key == "PATH":
                values = words[3:] if words[1].upper() == "MASK" else words[1:]
                values = [self.dbu(float(value)) for value in values]
                half = width // 2
                for index in range(0, len(values) - 2, 2):
                    x1, y1, x2, y2 = values[index:index + 4]
                    shapes.append((layer, min(x1, x2) - half, min(y1, y2) - half,
                                   max(x1, x2) + half, max(y1, y2) + half))
            elif key == "VIA":
                values = words[3:] if words[1].upper() == "MASK" else words[1:]
                via = self.vias.get(values[-1])
                if via is None:
                    stream.fail(f"macro {macro.name} uses unknown via {values[-1]}")
                x, y = self.dbu(float(values[0])), self.dbu(float(values[1]))
                shapes.extend((via_layer, x1 + x, y1 + y, x2 + x, y2 + y)
                              for via_layer, x1, y1, x2, y2 in via.shapes)
            elif key != "CLASS":
                stream.fail(f"macro {macro.name}: unknown port statement {words[0]}")


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Cell:
    def __init__(self, name):
        self.name = name
        self.sequential = False
        self.clock_gate = False
        self.pins = {}

    def tree_arcs(self):
        """Input to output arcs that carry a clock through a buffer, inverter or clock gate."""
        if self.clock_gate:
            inputs = [name for name, pin in self.pins.items() if pin.get("clock_gate_clock_pin") == "true"]
            outputs = [name for name, pin in self.pins.items() if pin.get("clock_gate_out_pin") == "true"]
            return [(inputs[0], outputs[0], "clock gate")] if len(inputs) == 1 and len(outputs) == 1 else []
        if self.sequential:
            return []
        inputs = [name for name, pin in self.pins.items() if pin.get("direction") == "input"]
        outputs = [name for name, pin in self.pins.items() if pin.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return []
        function = self.pins[outputs[0]].get("function", "").replace(" ", "")
        name = inputs[0]
        if function in (name, f"({name})"):
            return [(name, outputs[0], "buffer")]
        if function in (f"!{name}", f"{name}'", f"!({name})", f"(!{name})", f"({name})'"):
            return [(name, outputs[0], "inverter")]
        return []


def read_liberty(path, cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    stream = Stream(tokens, path)
    stack = []
    cell = None
    pin_names = None
    while stream.peek() is not None:
        word = stream.next()
        if word == "}":
            if not stack:
                stream.fail("unbalanced }")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind == "pin":
                pin_names = None
            continue
        following = stream.next()
        if following == ":":
            value = []
            while stream.peek() not in (";", "}"):
                value.append(stream.next())
                if stream.peek() == ":":
                    stream.fail("attribute without ;")
            if stream.peek() == ";":
                stream.next()
            value = " ".join(part.strip('"') for part in value)
            if pin_names is not None and stack[-1] == "pin":
                for name in pin_names:
                    cell.pins[name][word] = value
            elif cell is not None and stack[-1] == "cell" and word == "clock_gating_integrated_cell":
                cell.clock_gate = True
                cell.sequential = True
            continue
        if following != "(":
            stream.fail(f"cannot read Liberty statement {word} {following}")
        arguments = []
        while stream.peek() != ")":
            token = stream.next()
            if token != ",":
                arguments.append(token.strip('"'))
        stream.next()
        if stream.peek() == "{":
            stream.next()
            stack.append(word)
            if word == "cell":
                cell = cells.setdefault(arguments[0], Cell(arguments[0]))
            elif word == "pin" and cell is not None and stack.count("pin") == 1 and stack[-2] == "cell":
                pin_names = arguments
                for name in arguments:
                    cell.pins.setdefault(name, {})
            elif cell is not None and word in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell.sequential = True
        elif stream.peek() == ";":
            stream.next()
    if stack:
        stream.fail("file ends inside a group")


# DEF

class Net:
    __slots__ = ("name", "connections", "use", "rule", "wiring")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.use = None
        self.rule = None
        self.wiring = []


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.fills = []
        self.special = {}
        self.nets = {}
        self.counts = {}
        self.stream = None


STRUCTURE_SECTIONS = ("REGIONS", "PINPROPERTIES", "SLOTS", "SCANCHAINS", "GROUPS")


class DefReader:
    def __init__(self, path):
        self.stream = Stream(split_tokens(read_text(path)), path)
        self.design = Design()

    def run(self):
        stream = self.stream
        design = self.design
        while True:
            if stream.peek() is None:
                stream.fail("no END DESIGN")
            word = stream.next()
            if word == "END":
                stream.expect("DESIGN")
                if stream.peek() is not None:
                    stream.fail("text after END DESIGN")
                break
            if word == "DESIGN":
                design.name = stream.statement()[0]
            elif word == "UNITS":
                words = stream.statement()
                if words[:2] != ["DISTANCE", "MICRONS"]:
                    stream.fail("cannot read UNITS")
                design.units = int(words[2])
            elif word in ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY",
                          "COMPONENTMASKSHIFT"):
                stream.statement()
            elif word == "DIEAREA":
                points = self.points(stream.statement())
                xs, ys = [x for x, _ in points], [y for _, y in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                self.row(stream.statement())
            elif word == "TRACKS":
                self.track(stream.statement())
            elif word == "GCELLGRID":
                stream.statement()
            elif word == "PROPERTYDEFINITIONS":
                while stream.peek() != "END":
                    stream.statement()
                stream.next()
                stream.expect("PROPERTYDEFINITIONS")
            elif word in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS",
                          "NETS") + STRUCTURE_SECTIONS:
                self.section(word)
            elif word == "BEGINEXT":
                while stream.next() != "ENDEXT":
                    pass
            else:
                stream.fail(f"unknown DEF statement {word}", stream.pos - 1)
        if design.units is None or design.die is None:
            stream.fail("the DEF has no UNITS or no DIEAREA")
        design.stream = stream
        return design

    def points(self, words):
        values = [word for word in words if word not in ("(", ")")]
        try:
            numbers = [int(value) for value in values]
        except ValueError:
            self.stream.fail(f"cannot read points {' '.join(words)}")
        return list(zip(numbers[0::2], numbers[1::2]))

    def row(self, words):
        try:
            name, site, x, y, orient = words[0], words[1], int(words[2]), int(words[3]), words[4]
            count, lines, step = 1, 1, (0, 0)
            if len(words) > 5 and words[5] == "DO":
                count, lines = int(words[6]), int(words[8])
                if len(words) > 9 and words[9] == "STEP":
                    step = (int(words[10]), int(words[11]))
        except (IndexError, ValueError):
            self.stream.fail(f"cannot read ROW {' '.join(words)}")
        self.design.rows.append((name, site, x, y, orient, count, lines, step))

    def track(self, words):
        if words[0] == "MASK":
            words = words[3:] if words[2] == "SAMEMASK" else words[2:]
        try:
            axis, start, count, step = words[0], int(words[1]), int(words[3]), int(words[5])
            if words[2] != "DO" or words[4] != "STEP" or axis not in ("X", "Y"):
                raise ValueError
            layers = words[7:] if len(words) > 6 and words[6] == "LAYER" else []
        except (IndexError, ValueError):
            self.stream.fail(f"cannot read TRACKS {' '.join(words)}")
        for layer in layers:
            self.design.tracks.append((layer, axis, start, count, step))

    def section(self, name):
        stream = self.stream
        count = stream.integer()
        stream.expect(";")
        handler = getattr(self, "item_" + name.lower(), None)
        found = 0
        while True:
            word = stream.next()
            if word == "END":
                stream.expect(name)
                break
            if word != "-":
                stream.fail(f"expected - or END {name}, found {word}", stream.pos - 1)
            found += 1
            if handler is None:
                stream.statement()
            else:
                handler()
        if found != count:
            stream.fail(f"{name} announces {count} items but holds {found}")
        self.design.counts[name] = found

    def options(self):
        """Option groups '+ KEY words' up to the closing ;, as (key, words, start) tuples."""
        stream = self.stream
        groups = []
        while True:
            word = stream.next()
            if word == ";":
                return groups
            if word != "+":
                stream.fail(f"expected + or ;, found {word}", stream.pos - 1)
            start = stream.pos
            key = stream.next()
            words = []
            while stream.peek() not in ("+", ";"):
                words.append(stream.next())
            groups.append((key, words, start))

    # VIAS
    def item_vias(self):
        stream = self.stream
        name = stream.next()
        shapes = []
        rule = {}
        for key, words, start in self.options():
            if key in ("RECT", "POLYGON"):
                points = self.points(words[1:])
                if len(points) < 2:
                    stream.fail(f"cannot read a shape of via {name}", start)
                xs, ys = [x for x, _ in points], [y for _, y in points]
                shapes.append((words[0], min(xs), min(ys), max(xs), max(ys)))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                         "PATTERN"):
                rule[key] = words
            else:
                stream.fail(f"unknown via option {key}", start)
        self.design.vias[name] = (shapes, rule)

    # NONDEFAULTRULES
    def item_nondefaultrules(self):
        stream = self.stream
        name = stream.next()
        layers = {}
        for key, words, start in self.options():
            if key == "LAYER":
                values = {}
                for index in range(1, len(words) - 1, 2):
                    values[words[index]] = int(words[index + 1])
                if "WIDTH" not in values:
                    stream.fail(f"rule {name} has no width on {words[0]}", start)
                layers[words[0]] = values
            elif key not in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                stream.fail(f"unknown rule option {key}", start)
        self.design.rules[name] = layers

    # COMPONENTS
    def item_components(self):
        stream = self.stream
        name = stream.next()
        master = stream.next()
        place = None
        for key, words, start in self.options():
            if key in ("PLACED", "FIXED", "COVER"):
                if len(words) != 5 or words[0] != "(" or words[3] != ")" or words[4] not in ORIENTS:
                    stream.fail(f"cannot read the placement of {name}", start)
                place = (int(words[1]), int(words[2]), words[4], key)
            elif key not in ("UNPLACED", "SOURCE", "EEQMASTER", "GENERATE", "MASKSHIFT", "HALO", "ROUTEHALO",
                             "WEIGHT", "REGION", "PROPERTY"):
                stream.fail(f"unknown component option {key}", start)
        self.design.components[name] = (master, place)

    # PINS
    def item_pins(self):
        stream = self.stream
        name = stream.next()
        pin = {"net": None, "direction": None, "use": None, "ports": []}
        port = None
        for key, words, start in self.options():
            if key == "NET":
                pin["net"] = words[0]
            elif key == "DIRECTION":
                pin["direction"] = words[0]
            elif key == "USE":
                pin["use"] = words[0]
            elif key == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                if key == "LAYER":
                    rest = words[1:]
                    while rest and rest[0] != "(":
                        rest = rest[2:]
                    points = self.points(rest)
                    if len(points) != 2:
                        stream.fail(f"cannot read the shape of pin {name}", start)
                    (x1, y1), (x2, y2) = points
                    port["shapes"].append((words[0], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif key == "POLYGON":
                    rest = words[1:]
                    while rest and rest[0] != "(":
                        rest = rest[2:]
                    points = self.points(rest)
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    port["shapes"].append((words[0], min(xs), min(ys), max(xs), max(ys)))
                elif key == "VIA":
                    port["shapes"].append(("VIA", words[0], *self.points(words[1:])[0]))
                else:
                    if len(words) != 5 or words[4] not in ORIENTS:
                        stream.fail(f"cannot read the placement of pin {name}", start)
                    port["place"] = (int(words[1]), int(words[2]), words[4])
            elif key not in ("SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
                             "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
                             "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                             "ANTENNAPINMAXCUTCAR"):
                stream.fail(f"unknown pin option {key}", start)
        self.design.pins[name] = pin

    # BLOCKAGES
    def item_blockages(self):
        stream = self.stream
        start = stream.pos
        kind = stream.next()
        layer = None
        if kind == "LAYER":
            layer = stream.next()
        elif kind != "PLACEMENT":
            stream.fail(f"unknown blockage {kind}", start)
        rects = []
        while True:
            word = stream.next()
            if word == ";":
                break
            if word == "+":
                key = stream.next()
                if key in ("SPACING", "DESIGNRULEWIDTH", "MASK", "COMPONENT", "PARTIAL"):
                    stream.next()
                elif key not in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET", "SOFT"):
                    stream.fail(f"unknown blockage option {key}", stream.pos - 1)
            elif word == "RECT":
                points = self.points([stream.next() for _ in range(8)])
                (x1, y1), (x2, y2) = points
                rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word == "POLYGON":
                words = []
                while stream.peek() == "(":
                    words.extend(stream.next() for _ in range(4))
                points = self.points(words)
                xs, ys = [x for x, _ in points], [y for _, y in points]
                rects.append((min(xs), min(ys), max(xs), max(ys)))
            else:
                stream.fail(f"cannot read blockage word {word}", stream.pos - 1)
        for rect in rects:
            self.design.blockages.append((kind, layer, rect))

    # FILLS
    def item_fills(self):
        stream = self.stream
        kind = stream.next()
        if kind not in ("LAYER", "VIA"):
            stream.fail(f"unknown fill {kind}")
        name = stream.next()
        words = stream.statement()
        shapes = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "+" and words[index + 1:index + 2] == ["MASK"]:
                index += 3
            elif word == "+" and words[index + 1:index + 2] == ["OPC"]:
                index += 2
            elif word in ("RECT", "POLYGON"):
                index += 1
                group = []
                while index < len(words) and words[index] == "(":
                    group.extend(words[index:index + 4])
                    index += 4
                points = self.points(group)
                xs, ys = [x for x, _ in points], [y for _, y in points]
                shapes.append((min(xs), min(ys), max(xs), max(ys)))
            elif word == "(" and kind == "VIA":
                shapes.extend(self.points(words[index:index + 4]))
                index += 4
            else:
                stream.fail(f"cannot read fill word {word}")
        self.design.fills.append((kind, name, shapes))

    # SPECIALNETS and NETS keep the token range of their wiring, decoded later
    def item_specialnets(self):
        self.net_item(self.design.special, special=True)

    def item_nets(self):
        self.net_item(self.design.nets, special=False)

    def net_item(self, nets, special):
        stream = self.stream
        tokens = stream.tokens
        name = stream.next()
        net = Net(name)
        while stream.peek() == "(":
            stream.next()
            first = stream.next()
            second = stream.next()
            while stream.peek() != ")":
                if stream.next() != "+":
                    stream.fail(f"cannot read a connection of net {name}")
                stream.next()
            stream.next()
            net.connections.append((first, second))
        if stream.peek() == "MUSTJOIN":
            stream.fail("MUSTJOIN nets are not read by this check")
        while True:
            word = stream.next()
            if word == ";":
                break
            if word != "+":
                stream.fail(f"expected + or ; in net {name}, found {word}", stream.pos - 1)
            key = stream.next()
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA"):
                start = stream.pos - 1
                while True:
                    if stream.pos + 1 >= len(tokens):
                        stream.fail(f"net {name} runs to the end of the file")
                    token = tokens[stream.pos]
                    if token == ";":
                        break
                    if token == "+" and tokens[stream.pos + 1] not in ("SHAPE", "MASK", "STYLE"):
                        break
                    stream.pos += 1
                net.wiring.append((start, stream.pos))
            elif key == "USE":
                net.use = stream.next()
            elif key == "NONDEFAULTRULE":
                net.rule = stream.next()
            elif key in ("SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "XTALK", "FREQUENCY", "VOLTAGE",
                         "SHIELDNET", "FIXEDBUMP", "PROPERTY"):
                while stream.peek() not in ("+", ";"):
                    stream.next()
            else:
                stream.fail(f"unknown net option {key} in net {name}", stream.pos - 1)
        if name in nets:
            stream.fail(f"net {name} is defined twice")
        nets[name] = net


# Wiring

class Wiring:
    """Decodes the routed shapes of nets against the LEF layers and the vias of both files."""

    def __init__(self, design, library, stream):
        self.design = design
        self.library = library
        self.stream = stream
        self.vias = dict(library.vias)
        for name, (shapes, rule) in design.vias.items():
            if rule:
                try:
                    integers = lambda key, default=None: [int(value) for value in rule.get(key, default)]
                    via = generated_via(name, integers("CUTSIZE"), rule["LAYERS"], integers("CUTSPACING"),
                                        integers("ENCLOSURE"), integers("ROWCOL", (1, 1)),
                                        integers("ORIGIN", (0, 0)), integers("OFFSET", (0, 0, 0, 0)))
                except (KeyError, TypeError, ValueError):
                    raise CheckError(f"{stream.source}: cannot read the rule of via {name}")
            else:
                via = Via(name)
                via.shapes = shapes
            for layer, *_ in via.shapes:
                if layer not in library.layers:
                    raise CheckError(f"{stream.source}: via {name} uses layer {layer}, which the LEF lacks")
            via.finish(library.layers, stream.source)
            self.vias[name] = via

    def via(self, name, pos):
        via = self.vias.get(name)
        if via is None:
            self.stream.fail(f"unknown via {name}", pos)
        return via

    def layer(self, name, pos):
        layer = self.library.layers.get(name)
        if layer is None or layer.kind != "ROUTING":
            self.stream.fail(f"{name} is not a routing layer of the LEF", pos)
        return layer

    def decode(self, net, special, rule_widths=None):
        """Elements of a net's wiring: ('wire', layer, rect, length, width, pos),
        ('via', via, x, y, orient, pos) and ('patch', layer, rect, pos)."""
        tokens = self.stream.tokens
        elements = []
        for start, end in net.wiring:
            kind = tokens[start]
            if kind in ("RECT", "POLYGON"):
                words = tokens[start + 1:end]
                layer = words[0]
                self.layer(layer, start)
                rest = words[1:]
                if rest[:2] == ["+", "MASK"]:
                    rest = rest[3:]
                points = self.points(rest, start)
                xs, ys = [x for x, _ in points], [y for _, y in points]
                elements.append(("patch", layer, (min(xs), min(ys), max(xs), max(ys)), start))
                continue
            if kind == "VIA":
                words = tokens[start + 1:end]
                via = self.via(words[0], start)
                rest = words[1:]
                if rest[:2] == ["+", "MASK"]:
                    rest = rest[3:]
                orient = "N"
                if rest and rest[0] in ORIENTS:
                    orient = rest[0]
                    rest = rest[1:]
                for x, y in self.points(rest, start):
                    elements.append(("via", via, x, y, orient, start))
                continue
            pos = start + 1
            if kind == "SHIELD":
                pos += 1
            self.path(tokens, pos, end, special, rule_widths, elements)
        return elements

    def points(self, words, pos):
        values = [word for word in words if word not in ("(", ")")]
        try:
            numbers = [int(value) for value in values]
        except ValueError:
            self.stream.fail("cannot read points", pos)
        if len(numbers) % 2:
            self.stream.fail("odd number of coordinates", pos)
        return list(zip(numbers[0::2], numbers[1::2]))

    def path(self, tokens, pos, end, special, rule_widths, elements):
        fail = self.stream.fail
        layers = self.library.layers
        while pos < end:
            layer_name = tokens[pos]
            layer = self.layer(layer_name, pos)
            pos += 1
            if special:
                width = int(tokens[pos])
                pos += 1
                while tokens[pos] == "+":
                    if tokens[pos + 1] not in ("SHAPE", "MASK", "STYLE"):
                        fail(f"unknown special wiring option {tokens[pos + 1]}", pos)
                    if tokens[pos + 1] == "STYLE":
                        fail("wiring styles are not read by this check", pos)
                    pos += 3
            else:
                width = layer.width
                if tokens[pos] == "TAPER":
                    pos += 1
                elif tokens[pos] == "TAPERRULE":
                    fail("taper rules are not read by this check", pos)
                elif rule_widths and layer_name in rule_widths:
                    width = rule_widths[layer_name]
                if tokens[pos] == "STYLE":
                    fail("wiring styles are not read by this check", pos)
            x = y = None
            extension = None
            while pos < end:
                token = tokens[pos]
                if token == "NEW":
                    pos += 1
                    break
                if token == "MASK":
                    pos += 2
                    continue
                if token == "(":
                    point_pos = pos
                    nx, ny = tokens[pos + 1], tokens[pos + 2]
                    pos += 3
                    next_extension = None
                    if tokens[pos] != ")":
                        next_extension = int(tokens[pos])
                        pos += 1
                    if tokens[pos] != ")":
                        fail("cannot read a routing point", pos)
                    pos += 1
                    try:
                        nx = x if nx == "*" else int(nx)
                        ny = y if ny == "*" else int(ny)
                    except ValueError:
                        fail("cannot read a routing point", point_pos)
                    if nx is None or ny is None:
                        fail("a path starts with *", point_pos)
                    if x is not None:
                        if nx != x and ny != y:
                            fail("diagonal wiring is not read by this check", point_pos)
                        default = 0 if special else width // 2
                        first = default if extension is None else extension
                        last = default if next_extension is None else next_extension
                        half = width // 2
                        if nx == x:
                            low, high = (y, ny) if y <= ny else (ny, y)
                            rect = (x - half, low - (first if y <= ny else last),
                                    x + half, high + (last if y <= ny else first))
                            length = high - low
                        else:
                            low, high = (x, nx) if x <= nx else (nx, x)
                            rect = (low - (first if x <= nx else last), y - half,
                                    high + (last if x <= nx else first), y + half)
                            length = high - low
                        elements.append(("wire", layer_name, rect, length, width, point_pos))
                    x, y, extension = nx, ny, next_extension
                    continue
                if token == "RECT":
                    if x is None:
                        fail("a patch before the first point", pos)
                    try:
                        dx1, dy1, dx2, dy2 = (int(tokens[pos + 2]), int(tokens[pos + 3]),
                                              int(tokens[pos + 4]), int(tokens[pos + 5]))
                    except ValueError:
                        fail("cannot read a patch", pos)
                    if tokens[pos + 1] != "(" or tokens[pos + 6] != ")":
                        fail("cannot read a patch", pos)
                    elements.append(("patch", layer_name,
                                     (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)), pos))
                    pos += 7
                    continue
                if token == "VIRTUAL":
                    x, y = self.points(tokens[pos + 1:pos + 5], pos)[0]
                    extension = None
                    pos += 5
                    continue
                if x is None:
                    fail(f"a via before the first point: {token}", pos)
                via = self.via(token, pos)
                via_pos = pos
                pos += 1
                orient = "N"
                if pos < end and tokens[pos] in ORIENTS:
                    orient = tokens[pos]
                    pos += 1
                columns = rows = 1
                step_x = step_y = 0
                if pos < end and tokens[pos] == "DO":
                    try:
                        columns, rows = int(tokens[pos + 1]), int(tokens[pos + 3])
                        step_x, step_y = int(tokens[pos + 5]), int(tokens[pos + 6])
                    except ValueError:
                        fail("cannot read a via array", pos)
                    if tokens[pos + 2] != "BY" or tokens[pos + 4] != "STEP":
                        fail("cannot read a via array", pos)
                    pos += 7
                for column in range(columns):
                    for row in range(rows):
                        elements.append(("via", via, x + column * step_x, y + row * step_y, orient, via_pos))
                if layer_name not in via.metals:
                    fail(f"via {via.name} does not touch {layer_name}", via_pos)
                layer_name = via.metals[1] if layer_name == via.metals[0] else via.metals[0]
                layer = layers[layer_name]
                if not special:
                    width = layer.width
                    if rule_widths and layer_name in rule_widths:
                        width = rule_widths[layer_name]
                extension = None


def element_shapes(element):
    """Layer rectangles of one decoded element."""
    if element[0] == "via":
        _, via, x, y, orient, _ = element
        if orient == "N":
            return [(layer, x1 + x, y1 + y, x2 + x, y2 + y) for layer, x1, y1, x2, y2 in via.shapes]
        return [(layer, *orient_rect((x1, y1, x2, y2), orient, x, y)) for layer, x1, y1, x2, y2 in via.shapes]
    return [(element[1], *element[2])]


# Rule checks

class Finding:
    __slots__ = ("rule", "kind", "size", "text")

    def __init__(self, rule, kind, size, text):
        self.rule = rule
        self.kind = kind
        self.size = size
        self.text = text


class Check:
    def __init__(self, args):
        self.args = args
        self.findings = []

    def add(self, rule, kind, size, text):
        self.findings.append(Finding(rule, kind, size, text))

    def um(self, value):
        return f"{value / self.design.units:.3f}"

    def at(self, x, y):
        return f"({self.um(x)}, {self.um(y)})"

    def box(self, rect):
        return f"({self.um(rect[0])}, {self.um(rect[1])})-({self.um(rect[2])}, {self.um(rect[3])})"

    # Inputs
    def load(self):
        args = self.args
        self.design = design = DefReader(args.def_path).run()
        self.library = library = Library(design.units)
        for path in args.lef:
            library.read(path)
        for name in args.clock_layers + [args.reserved_layer]:
            layer = library.layers.get(name)
            if layer is None or layer.kind != "ROUTING" or not layer.width or layer.min_spacing() is None:
                raise CheckError(f"layer {name} has no width or spacing, so the technology LEF was not read")
        self.cells = {}
        for path in args.liberty:
            read_liberty(path, self.cells)
        masters = {master for master, _ in design.components.values()}
        missing = sorted(masters - set(library.macros))
        if missing:
            raise CheckError(f"masters without a LEF macro: {', '.join(missing[:10])}")
        unplaced = sorted(name for name, (_, place) in design.components.items() if place is None)
        if unplaced:
            raise CheckError(f"{len(unplaced)} components are not placed, {unplaced[0]} first")
        self.wiring = Wiring(design, library, design.stream)

    def placed_shapes(self, component, shapes):
        master, (x, y, orient, _) = self.design.components[component]
        macro = self.library.macros[master]
        return [(layer, *place_rect((x1, y1, x2, y2), orient, macro.width, macro.height, x, y))
                for layer, x1, y1, x2, y2 in shapes]

    def pin_shapes(self, net_name, connection):
        first, second = connection
        if first == "PIN":
            pin = self.design.pins.get(second)
            if pin is None:
                raise CheckError(f"net {net_name} names pin {second}, which PINS lacks")
            return self.port_shapes(pin)
        master = self.design.components[first][0]
        return self.placed_shapes(first, self.library.macros[master].pins[second].shapes)

    def port_shapes(self, pin):
        shapes = []
        for port in pin["ports"]:
            if port["place"] is None:
                continue
            x, y, orient = port["place"]
            for shape in port["shapes"]:
                if shape[0] == "VIA":
                    via = self.wiring.via(shape[1], 0)
                    shapes.extend(element_shapes(("via", via, x + shape[2], y + shape[3], orient, 0)))
                else:
                    shapes.append((shape[0], *orient_rect(shape[1:], orient, x, y)))
        return shapes

    # Connectivity and the clock tree
    def connectivity(self):
        design = self.design
        macros = self.library.macros
        self.pin_net = {}
        for net in design.nets.values():
            for connection in net.connections:
                first, second = connection
                if first == "PIN":
                    continue
                if first not in design.components:
                    raise CheckError(f"net {net.name} connects component {first}, which COMPONENTS lacks")
                if second not in macros[design.components[first][0]].pins:
                    raise CheckError(f"net {net.name} connects {first}/{second}, a pin its master lacks")
                self.pin_net[connection] = net.name
        self.port_net = {}
        for name, pin in design.pins.items():
            self.port_net[name] = pin["net"]

        self.trunks = {}
        self.leaves = {}
        self.logic_loads = []
        self.gates = defaultdict(int)
        queue = []
        for port in self.args.clock_ports:
            if port not in design.pins:
                raise CheckError(f"clock port {port} is not among the DEF's pins")
            net = self.port_net[port]
            if net not in design.nets:
                raise CheckError(f"clock port {port} drives net {net}, which NETS lacks")
            queue.append((net, port, 0))
        seen = set()
        while queue:
            name, port, depth = queue.pop(0)
            if name in seen:
                continue
            seen.add(name)
            loads = []
            for connection in design.nets[name].connections:
                component, pin_name = connection
                if component == "PIN":
                    continue
                master = design.components[component][0]
                cell = self.cells.get(master)
                if cell is None:
                    if macros[master].kind == "CORE":
                        raise CheckError(f"{master} on clock net {name} has no Liberty view, so the tree cannot be "
                                         f"traced through it")
                    continue
                pin = cell.pins.get(pin_name, {})
                if pin.get("direction") not in ("input", "inout"):
                    continue
                arcs = [arc for arc in cell.tree_arcs() if arc[0] == pin_name]
                if arcs:
                    output, kind = arcs[0][1], arcs[0][2]
                    loads.append((component, master, kind))
                    following = self.pin_net.get((component, output))
                    if following:
                        queue.append((following, port, depth + 1))
                elif not cell.sequential and master not in self.args.diode_cells:
                    self.logic_loads.append((name, component, master, pin_name))
            if loads:
                self.trunks[name] = (port, depth, loads)
                for _, master, kind in loads:
                    self.gates[kind] += 1
            else:
                self.leaves[name] = (port, depth)
        if not self.trunks:
            raise CheckError("no clock trunk found from the clock ports, so the tree or the ports are wrong")

    # Shapes on the rule layers
    def collect(self):
        args = self.args
        design = self.design
        library = self.library
        self.rule_layers = set(args.clock_layers) | {args.reserved_layer}
        self.shapes = {name: [] for name in self.rule_layers}
        self.trunk_elements = {}
        shapes = self.shapes
        rule_layers = self.rule_layers

        for net in design.nets.values():
            widths = None
            if net.rule:
                rule = design.rules.get(net.rule)
                if rule is None:
                    raise CheckError(f"net {net.name} uses rule {net.rule}, which NONDEFAULTRULES lacks")
                widths = {layer: values["WIDTH"] for layer, values in rule.items()}
            elements = self.wiring.decode(net, False, widths)
            if net.name in self.trunks:
                self.trunk_elements[net.name] = elements
            for element in elements:
                kind = element[0]
                if kind == "via":
                    for layer, *rect in element_shapes(element):
                        if layer in rule_layers:
                            shapes[layer].append((tuple(rect), net.name, "via", element[-1]))
                elif element[1] in rule_layers:
                    shapes[element[1]].append((element[2], net.name, kind, element[-1]))

        for net in design.special.values():
            for element in self.wiring.decode(net, True):
                kind = "supply via" if element[0] == "via" else "supply shape"
                for layer, *rect in element_shapes(element):
                    if layer in rule_layers:
                        shapes[layer].append((tuple(rect), net.name, kind, element[-1]))

        for name, pin in design.pins.items():
            for layer, *rect in self.port_shapes(pin):
                if layer in rule_layers:
                    shapes[layer].append((tuple(rect), pin["net"] or f"pin {name}", "pin", None))

        self.abstracts = defaultdict(list)
        per_master = {}
        for master, macro in library.macros.items():
            pins = [(pin.name, layer, rect) for pin in macro.pins.values()
                    for layer, *rect in pin.shapes if layer in rule_layers]
            obstructions = []
            for layer, *rect in macro.obstructions:
                if layer not in rule_layers:
                    continue
                if macro.kind == "BLOCK" and tuple(rect) == (0, 0, macro.width, macro.height):
                    self.abstracts[master].append(layer)
                obstructions.append((layer, rect))
            if pins or obstructions:
                per_master[master] = (pins, obstructions)
        for component, (master, _) in design.components.items():
            if master not in per_master:
                continue
            pins, obstructions = per_master[master]
            for pin_name, layer, rect in pins:
                owner = self.pin_net.get((component, pin_name)) or f"{component}/{pin_name}"
                placed = self.placed_shapes(component, [(layer, *rect)])[0]
                shapes[layer].append((tuple(placed[1:]), owner, "macro pin", None))
            for layer, rect in obstructions:
                placed = self.placed_shapes(component, [(layer, *rect)])[0]
                kind = "abstract" if layer in self.abstracts.get(master, ()) else "macro obstruction"
                shapes[layer].append((tuple(placed[1:]), f"{component} ({master})", kind, None))

        for kind, layer, rects in design.fills:
            if kind == "LAYER" and layer in rule_layers:
                for rect in rects:
                    shapes[layer].append((rect, "fill", "fill", None))
            elif kind == "VIA":
                via = self.wiring.via(layer, 0)
                for x, y in rects:
                    for via_layer, *rect in element_shapes(("via", via, x, y, "N", 0)):
                        if via_layer in rule_layers:
                            shapes[via_layer].append((tuple(rect), "fill", "fill", None))

    # Rule 1
    def clock_rule(self):
        args = self.args
        library = self.library
        design = self.design
        layers = library.layers
        clock_layers = set(args.clock_layers)
        allowance = int(round(args.access_length * design.units))
        widths = {name: 2 * layers[name].width for name in args.clock_layers}
        spacings = {name: 2 * layers[name].min_spacing() for name in args.clock_layers}
        self.clock_widths = widths
        self.clock_spacings = spacings

        ruled = {name for name, net in design.nets.items() if net.rule}
        self.unruled_trunks = sorted(set(self.trunks) - ruled)
        self.ruled_leaves = sorted(ruled - set(self.trunks))

        stub_count = 0
        longest_stub = 0
        trunk_items = []
        for name, elements in self.trunk_elements.items():
            pins = []
            for connection in design.nets[name].connections:
                label = f"{connection[0]}/{connection[1]}" if connection[0] != "PIN" else f"port {connection[1]}"
                for layer, *rect in self.pin_shapes(name, connection):
                    pins.append((layer, tuple(rect), label))

            def at_pin(rect, layer):
                if min(rect[2] - rect[0], rect[3] - rect[1]) >= widths[layer]:
                    return False
                return any(reach(rect, pin_rect) <= allowance for _, pin_rect, _ in pins)

            off = []
            for element in elements:
                if element[0] == "via":
                    if not set(element[1].metals) <= clock_layers:
                        off.append(element)
                elif element[1] not in clock_layers:
                    off.append(element)
                if element[0] == "wire" and element[1] in clock_layers and element[4] < widths[element[1]]:
                    place = "at a pin" if at_pin(element[2], element[1]) else "on the trunk"
                    self.add(1, f"narrow {place}", widths[element[1]] - element[4],
                             f"{name}: {element[1]} wire {self.box(element[2])} is {self.um(element[4])} um wide, "
                             f"under {self.um(widths[element[1]])}")
                for layer, *rect in element_shapes(element):
                    if layer in clock_layers:
                        rect = tuple(rect)
                        trunk_items.append((rect, name, layer, element[0], at_pin(rect, layer)))
            if not off:
                continue
            for stub in self.stubs(off, clock_layers):
                stub_count += 1
                length = sum(element[3] for element in stub if element[0] == "wire")
                stub_shapes = [shape for element in stub for shape in element_shapes(element)
                               if shape[0] not in clock_layers and layers[shape[0]].kind == "ROUTING"]
                reached = sorted({label for layer, rect, label in pins
                                  for shape in stub_shapes if shape[0] == layer and touches(rect, shape[1:])})
                names = sorted({shape[0] for shape in stub_shapes})
                where = stub_shapes[0][1:] if stub_shapes else element_shapes(stub[0])[0][1:]
                if not reached:
                    self.add(1, "off the layers away from a pin", length,
                             f"{name}: {self.um(length)} um on {', '.join(names)} near {self.at(where[0], where[1])} "
                             f"reaches no pin of the net")
                elif length > allowance:
                    self.add(1, "pin access over the allowance", length,
                             f"{name}: {self.um(length)} um on {', '.join(names)} into {', '.join(reached)}, "
                             f"over the {self.um(allowance)} um allowed")
                else:
                    longest_stub = max(longest_stub, length)
        self.stub_count = stub_count
        self.longest_stub = longest_stub
        self.spacing(trunk_items, spacings)

    def stubs(self, elements, clock_layers):
        """Groups of off-layer elements that touch on a layer outside the clock layers."""
        layers = self.library.layers
        shapes = []
        for index, element in enumerate(elements):
            for layer, *rect in element_shapes(element):
                if layer not in clock_layers and layers[layer].kind == "ROUTING":
                    shapes.append((index, layer, rect))
        parent = list(range(len(elements)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for first in range(len(shapes)):
            for second in range(first + 1, len(shapes)):
                a, b = shapes[first], shapes[second]
                if a[1] == b[1] and touches(a[2], b[2]):
                    parent[root(a[0])] = root(b[0])
        groups = defaultdict(list)
        for index, element in enumerate(elements):
            groups[root(index)].append(element)
        return list(groups.values())

    def spacing(self, trunk_items, spacings):
        args = self.args
        grids = {}
        for item in trunk_items:
            rect, layer = item[0], item[2]
            grid = grids.setdefault(layer, Grid(4000))
            margin = spacings[layer]
            grid.add((rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin), item)
        closest = {}
        for layer, grid in grids.items():
            required = spacings[layer]
            for rect, owner, kind, _ in self.shapes[layer]:
                for item in grid.near(rect):
                    trunk_rect, net = item[0], item[1]
                    if owner == net:
                        continue
                    distance = gap(trunk_rect, rect)
                    if distance >= required:
                        continue
                    key = (layer, trunk_rect, net, owner)
                    if owner in self.trunks:
                        key = (layer,) + tuple(sorted(((trunk_rect, net), (rect, owner))))
                    if key not in closest or distance < closest[key][0]:
                        closest[key] = (distance, item, rect, owner, kind)
        for (layer, *_), (distance, item, rect, owner, kind) in closest.items():
            trunk_rect, net, _, trunk_kind, at_pin = item
            required = spacings[layer]
            if kind == "abstract":
                category = "spacing to a block abstract"
            else:
                category = "spacing at a pin" if at_pin else "spacing on the trunk"
            self.add(1, category, required - distance,
                     f"{net}: {layer} {trunk_kind} {self.box(trunk_rect)} is {self.um(distance)} um from "
                     f"{kind} of {owner} {self.box(rect)}, under {self.um(required)}")

        # The bus wire on a reserved track is another net's wire too
        layer = args.reserved_layer
        if layer in grids:
            required = spacings[layer]
            half = self.half
            for rect, net, layer_name, kind, _ in trunk_items:
                if layer_name != layer:
                    continue
                a, b = (rect[0], rect[2]) if self.vertical else (rect[1], rect[3])
                for centre in self.nearby_tracks(a - required - half, b + required + half):
                    distance = max(a - (centre + half), (centre - half) - b, 0)
                    if distance < required:
                        self.add(1, "spacing to a reserved track", required - distance,
                                 f"{net}: {layer} {kind} {self.box(rect)} is {self.um(distance)} um from the bus wire "
                                 f"on the reserved track at {self.um(centre)}, under {self.um(required)}")

    # Rule 2
    def padding_rule(self):
        args = self.args
        design = self.design
        library = self.library
        rows = {}
        for name, site, x, y, _, count, lines, step in design.rows:
            if site not in library.sites:
                raise CheckError(f"row {name} uses site {site}, which the LEF lacks")
            width = library.sites[site][0]
            pitch = step[0] or width
            for line in range(lines):
                rows.setdefault(y + line * step[1], []).append((x, x + pitch * (count - 1) + width, width, name))
        self.padded_masters = set()
        for master, macro in library.macros.items():
            if macro.kind != "CORE":
                continue
            cell = self.cells.get(master)
            if len(macro.pins) >= args.pin_count or (cell is not None and cell.sequential):
                self.padded_masters.add(master)
        used = {master for master, _ in design.components.values()}
        unknown = sorted(master for master in used
                         if library.macros[master].kind == "CORE" and master not in self.cells
                         and len(library.macros[master].pins) < args.pin_count)
        if unknown:
            raise CheckError(f"cells with neither a Liberty view nor {args.pin_count} pins: {', '.join(unknown)}")

        by_row = defaultdict(list)
        off_row = []
        for name, (master, (x, y, _, _)) in design.components.items():
            macro = library.macros[master]
            if macro.kind != "CORE":
                continue
            spans = rows.get(y)
            span = None
            for candidate in spans or ():
                if candidate[0] <= x and x + macro.width <= candidate[1]:
                    span = candidate
            if span is None:
                off_row.append(name)
                if master in self.padded_masters:
                    self.add(2, "padded cell in no row", 0, f"{name} ({master}) at {self.at(x, y)} stands in no row")
                continue
            by_row[(y, span[3])].append((x, x + macro.width, name, master, span[2]))

        fill = re.compile(args.fill_pattern)
        self.padded_count = 0
        self.fill_neighbours = 0
        self.empty_neighbours = 0
        widest = max(library.macros[master].width for master in used if library.macros[master].kind == "CORE")
        for (y, _), cells in by_row.items():
            cells.sort()
            for index, (x1, x2, name, master, site) in enumerate(cells):
                if master not in self.padded_masters:
                    continue
                self.padded_count += 1
                for side, low, high, order in (("left", x1 - site, x1, range(index - 1, -1, -1)),
                                               ("right", x2, x2 + site, range(index + 1, len(cells)))):
                    occupied = []
                    for other in order:
                        ox1, ox2, other_name, other_master, _ = cells[other]
                        if side == "left" and ox1 < low - widest:
                            break
                        if side == "right" and ox1 >= high:
                            break
                        if ox1 < high and ox2 > low:
                            occupied.append((other_name, other_master))
                    blocking = [item for item in occupied if not fill.fullmatch(item[1])]
                    for other_name, other_master in blocking:
                        self.add(2, "cell in a padding site", 1,
                                 f"{name} ({master}) at {self.at(x1, y)} has {other_master} {other_name} in its "
                                 f"{side} padding site")
                    if occupied and not blocking:
                        self.fill_neighbours += 1
                    elif not occupied:
                        self.empty_neighbours += 1
        self.off_row = off_row

    # Rule 3
    def tracks(self):
        """The reserved tracks: every fifth grid position from the die's edge that is a DEF track."""
        args = self.args
        design = self.design
        layer = self.library.layers[args.reserved_layer]
        self.vertical = vertical = layer.direction == "VERTICAL"
        axis = "X" if vertical else "Y"
        grids = [(start, count, step) for name, track_axis, start, count, step in design.tracks
                 if name == args.reserved_layer and track_axis == axis]
        if not grids:
            raise CheckError(f"the DEF has no {axis} tracks on {args.reserved_layer}")
        if len(grids) > 1:
            raise CheckError(f"the DEF has {len(grids)} {axis} track grids on {args.reserved_layer}, expected one")
        start, count, step = grids[0]
        self.low, self.high = (design.die[0], design.die[2]) if vertical else (design.die[1], design.die[3])
        if (start - self.low) % step:
            raise CheckError(f"the {args.reserved_layer} tracks (first at {self.um(start)}) do not pass through "
                             f"the die's edge at {self.um(self.low)}")
        self.track_start, self.track_count, self.track_step = start, count, step
        self.period = args.reserved_every * step
        self.half = layer.width // 2
        self.listed = set(range(start, start + count * step, step))
        points = range(self.low, self.high + 1, self.period)
        self.reserved = [point for point in points if point in self.listed]
        self.edge_points = [point for point in points if point not in self.listed]
        self.lef_pitch = layer.pitch
        if not self.reserved:
            raise CheckError(f"no {args.reserved_layer} track falls on the reserved grid")

    def nearby_tracks(self, low, high):
        """Reserved track centres between low and high."""
        first = max(0, math.ceil((low - self.low) / self.period))
        last = math.floor((high - self.low) / self.period)
        for index in range(first, last + 1):
            centre = self.low + index * self.period
            if centre in self.listed:
                yield centre

    def track_rule(self):
        args = self.args
        design = self.design
        layer = self.library.layers[args.reserved_layer]
        vertical = self.vertical
        low, high, half, period = self.low, self.high, self.half, self.period
        step = self.track_step
        origin = low
        across = (design.die[1], design.die[3]) if vertical else (design.die[0], design.die[2])

        def corridor(centre):
            if vertical:
                return (max(centre - half, low), across[0], min(centre + half, high), across[1])
            return (across[0], max(centre - half, low), across[1], min(centre + half, high))

        # Shapes on the corridors, and the spacing a bus wire there needs
        phases = [0] * args.reserved_every
        self.exempt = defaultdict(int)
        for rect, owner, kind, _ in self.shapes[args.reserved_layer]:
            if kind == "abstract":
                self.exempt[owner] += 1
                continue
            a, b = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            run = (rect[3] - rect[1]) if vertical else (rect[2] - rect[0])
            required = layer.spacing(max(width, layer.width), run)
            for phase in range(args.reserved_every):
                base = origin + phase * step
                if math.floor((b + half - 1 - base) / period) >= math.ceil((a - half + 1 - base) / period):
                    phases[phase] += 1
            for centre in self.nearby_tracks(a - half - required, b + half + required):
                if a < centre + half and b > centre - half:
                    depth = min(b, centre + half) - max(a, centre - half)
                    self.add(3, "on a reserved track", depth,
                             f"{kind} of {owner} {self.box(rect)} overlaps the reserved track at "
                             f"{self.um(centre)} by {self.um(depth)} um")
                else:
                    distance = max(a - (centre + half), (centre - half) - b)
                    if distance < required:
                        self.add(3, "spacing to a reserved track", required - distance,
                                 f"{kind} of {owner} {self.box(rect)} is {self.um(distance)} um from a bus wire on "
                                 f"the reserved track at {self.um(centre)}, under {self.um(required)}")
        self.phases = phases

        # The flow's blockages against the track grid
        listed = self.listed
        reserved = set(self.reserved)
        blockages = [rect for kind, name, rect in design.blockages if kind == "LAYER" and name == args.reserved_layer]
        matched = set()
        self.blockage_notes = []
        for rect in blockages:
            a, b = (rect[0], rect[2]) if vertical else (rect[1], rect[3])
            centre = None
            for candidate in (a + half, b - half, (a + b) // 2):
                if corridor(candidate) == rect:
                    centre = candidate
                    break
            if centre is None:
                self.blockage_notes.append(f"blockage {self.box(rect)} is not a minimum-width corridor across the "
                                           f"outline")
            elif centre not in listed:
                where = "the die's edge, where the grid has no track" if centre in self.edge_points else \
                    f"{self.um(centre)}, off the DEF's {args.reserved_layer} tracks"
                self.blockage_notes.append(f"blockage {self.box(rect)} is centred on {where}")
            elif centre not in reserved:
                self.blockage_notes.append(f"blockage {self.box(rect)} lies on the track at {self.um(centre)}, which "
                                           f"is not a reserved one")
            else:
                matched.add(centre)
        self.blockage_count = len(blockages)
        self.unblocked = sorted(reserved - matched)

        # Blocks placed here must bring their own reserved tracks onto ours
        self.alignment = []
        for component, (master, (x, y, orient, _)) in sorted(design.components.items()):
            if args.reserved_layer not in self.abstracts.get(master, ()):
                continue
            macro = self.library.macros[master]
            if orient in ("E", "W", "FE", "FW"):
                self.add(3, "block off the reserved grid", 1,
                         f"{component} ({master}) at {self.at(x, y)} {orient} is turned, so its reserved tracks "
                         f"cross ours")
                self.alignment.append((component, master, x, y, orient, False))
                continue
            misses = []
            extent = macro.width if vertical else macro.height
            for value in range(0, extent + 1, period):
                point = (value, 0, value, 0) if vertical else (0, value, 0, value)
                placed = place_rect(point, orient, macro.width, macro.height, x, y)
                position = placed[0] if vertical else placed[1]
                if (position - origin) % period:
                    misses.append(position)
            if misses:
                self.add(3, "block off the reserved grid", len(misses),
                         f"{component} ({master}) at {self.at(x, y)} {orient}: its reserved tracks fall off ours, "
                         f"first at {self.um(misses[0])}")
            self.alignment.append((component, master, x, y, orient, not misses))


# Report

KINDS = {
    1: ("off the layers away from a pin", "pin access over the allowance", "narrow on the trunk", "narrow at a pin",
        "spacing on the trunk", "spacing at a pin", "spacing to a block abstract", "spacing to a reserved track"),
    2: ("cell in a padding site", "padded cell in no row"),
    3: ("on a reserved track", "spacing to a reserved track", "block off the reserved grid"),
}
ACCESS_KINDS = ("narrow at a pin", "spacing at a pin")


def ordinal(number):
    words = {2: "second", 3: "third", 4: "fourth", 5: "fifth", 6: "sixth", 7: "seventh", 8: "eighth"}
    return words.get(number, f"{number}th")


def exceptions(check):
    allowed = ACCESS_KINDS if check.args.pin_access_exempt else ()
    found = [finding for finding in check.findings if finding.kind not in allowed]
    return sorted(found, key=lambda finding: (finding.rule, -finding.size, finding.text))


def write_report(check, path, elapsed):
    args = check.args
    design = check.design
    layers = check.library.layers
    um = check.um
    counts = defaultdict(int)
    for finding in check.findings:
        counts[(finding.rule, finding.kind)] += 1
    failing = exceptions(check)
    lines = []
    add = lines.append

    def prose(paragraph):
        lines.extend(textwrap.wrap(paragraph, 100))

    add(f"Manufacturability check of {design.name}")
    add("")
    add(f"DEF        {args.def_path}")
    for name in args.lef:
        add(f"LEF        {name}")
    for name in args.liberty:
        add(f"Liberty    {name}")
    add(f"Design     {um(design.die[2] - design.die[0])} x {um(design.die[3] - design.die[1])} um, "
        f"{len(design.components)} components, {len(design.nets)} nets")
    add(f"Run time   {elapsed:.1f} s")
    add("")
    add(f"Result: {'PASS' if not failing else 'FAIL'}, {len(failing)} exceptions")
    add("")
    add("  rule  exception                          count")
    for rule, names in KINDS.items():
        for name in names:
            note = " (allowed as pin access)" if args.pin_access_exempt and name in ACCESS_KINDS else ""
            add(f"  {rule:<5} {name:<34} {counts[(rule, name)]}{note}")
    add("")

    def worst(rule):
        by_kind = defaultdict(list)
        for finding in check.findings:
            if finding.rule == rule:
                by_kind[finding.kind].append(finding)
        for kind in KINDS[rule]:
            items = sorted(by_kind.get(kind, ()), key=lambda finding: (-finding.size, finding.text))
            if not items:
                continue
            add(f"Worst of {len(items)} '{kind}':")
            for finding in items[:args.worst]:
                add(f"  {finding.text}")
            add("")

    # Rule 1
    widths = ", ".join(f"{name} {um(value)} um" for name, value in check.clock_widths.items())
    spacings = ", ".join(f"{name} {um(value)} um" for name, value in check.clock_spacings.items())
    depth = max(depth for _, depth, _ in check.trunks.values()) + 1
    add("Rule 1. Clock trunks on " + " and ".join(args.clock_layers) + " at double width and spacing")
    add("")
    prose(f"The tree is walked from {', '.join(args.clock_ports)} through every cell that the Liberty files show to "
        f"be a buffer (one input, and an output function equal to it), an inverter (its negation) or a clock gate "
        f"(clock_gating_integrated_cell, from its clock pin to its gated output). A net is a trunk when any of its "
        f"loads is such a cell, and a leaf when its loads are registers, macros and diodes only.")
    add("")
    add(f"  trunk nets                      {len(check.trunks)} in {depth} levels "
        f"({', '.join(f'{count} {kind} loads' for kind, count in sorted(check.gates.items()))})")
    add(f"  leaf nets                       {len(check.leaves)}")
    add(f"  required width                  {widths} (twice the LEF width)")
    add(f"  required spacing                {spacings} (twice the LEF's smallest spacing)")
    add(f"  pin access allowance            {args.access_length:.3f} um of wire off the clock layers in each stub, "
        f"which must touch a pin of its net")
    add(f"  access stubs within it          {check.stub_count - counts[(1, 'pin access over the allowance')] - counts[(1, 'off the layers away from a pin')]}"
        f" (longest {um(check.longest_stub)} um)")
    add(f"  trunks without a rule           {len(check.unruled_trunks)}"
        + (f" ({', '.join(check.unruled_trunks[:5])})" if check.unruled_trunks else ""))
    add(f"  leaf nets with a rule           {len(check.ruled_leaves)}"
        + (f" ({', '.join(check.ruled_leaves[:5])})" if check.ruled_leaves else ""))
    if check.logic_loads:
        add(f"  clock into other logic          {len(check.logic_loads)}, for example "
            + ", ".join(f"{net} into {component}/{pin} ({master})"
                        for net, component, master, pin in check.logic_loads[:3]))
    add("")
    prose("Widths are those of the path segments: the net's rule, or the LEF width where the router wrote TAPER. "
        "Via landings and patches are held to the spacing but not to the width. Spacing is measured from every "
        "clock-layer shape of a trunk to every shape of another net (signal and supply wiring, vias, pins), to "
        "macro obstructions and to a minimum-width bus wire on each reserved track. A narrow shape (TAPER "
        "segment, patch or via landing) whose every point lies within the access allowance of a pin of its net "
        "is counted 'at a pin', all others 'on the trunk'. "
        + ("The option --pin-access-exempt lets the 'at a pin' kinds pass." if args.pin_access_exempt else
           "Both count as exceptions unless --pin-access-exempt is given."))
    add("")
    worst(1)

    # Rule 2
    placed = defaultdict(int)
    for master, _ in design.components.values():
        if master in check.padded_masters:
            placed[master] += 1
    add(f"Rule 2. One free site beside every flop and every cell of {args.pin_count} or more pins")
    add("")
    prose(f"Padded cells are the core masters with {args.pin_count} or more LEF pins, supply pins counted, and every "
        f"cell that the Liberty files show to be sequential (flip-flops, latches and clock gates). The site on "
        f"each side of a padded cell, in its own row, must be empty or hold a filler cell (masters matching "
        f"{args.fill_pattern}). Fill goes into the padding sites after routing, so it is no neighbour. Decap, "
        f"tie and antenna diode cells are neighbours like any other cell.")
    add("")
    add(f"  padded masters in the LEF       {len(check.padded_masters)}")
    add(f"  padded cells placed             {check.padded_count} cells of {len(placed)} masters")
    add(f"  padding sites holding fill      {check.fill_neighbours}")
    add(f"  padding sites left empty        {check.empty_neighbours}")
    add(f"  core cells in no row            {len(check.off_row)}")
    add("")
    worst(2)

    # Rule 3
    layer = layers[args.reserved_layer]
    axis = "x" if check.vertical else "y"
    first = check.reserved[0]
    index = (first - check.track_start) // check.track_step
    add(f"Rule 3. Every {ordinal(args.reserved_every)} {args.reserved_layer} track kept free")
    add("")
    prose(f"The {args.reserved_layer} tracks are those of the DEF's TRACKS {axis.upper()} statement, {check.track_count} "
        f"from {axis} = {um(check.track_start)} every {um(check.track_step)} um (the LEF pitch is "
        f"{um(check.lef_pitch)} um). Every {ordinal(args.reserved_every)} position of that grid, counted from the "
        f"die's edge at {axis} = {um(check.low)}, which the grid passes through, is reserved wherever the DEF has a "
        f"track. These are the DEF track indices {index}, {index + args.reserved_every}, "
        f"{index + 2 * args.reserved_every} and so on (index 0 at {axis} = {um(check.track_start)}), the first at "
        f"{axis} = {um(first)} um, and each runs across the whole outline. "
        f"A reserved track's corridor is a minimum-width wire ({um(layer.width)} um) on its centre line. No "
        f"{args.reserved_layer} shape may overlap it, and a shape beside it must keep the LEF spacing to that wire "
        f"(the PARALLELRUNLENGTH table, with the wider of the two widths and the shape's run along the track).")
    add("")
    add(f"  reserved tracks                 {len(check.reserved)}, every {um(check.period)} um")
    if check.edge_points:
        add(f"  grid points on the die's edge   {', '.join(um(point) for point in check.edge_points)} "
            f"(no track there, so nothing is reserved)")
    add(f"  {args.reserved_layer} shapes checked          {len(check.shapes[args.reserved_layer]) - sum(check.exempt.values())}")
    phases = ", ".join(f"{um(check.low + phase * check.track_step)} um {count}"
                       for phase, count in enumerate(check.phases))
    add(f"  overlaps if counted from        {phases}")
    add(f"  {args.reserved_layer} blockages in the DEF     {check.blockage_count}")
    add(f"  reserved tracks without one     {len(check.unblocked)}"
        + (f" (first at {um(check.unblocked[0])})" if check.unblocked else ""))
    for note in check.blockage_notes[:args.worst]:
        add(f"  note: {note}")
    if len(check.blockage_notes) > args.worst:
        add(f"  note: {len(check.blockage_notes) - args.worst} more blockage notes")
    for owner in sorted(check.exempt):
        add(f"  not checked: the {args.reserved_layer} obstruction over the whole of {owner}, which is its "
            f"abstract (the block has its own check)")
    for component, master, x, y, orient, aligned in check.alignment:
        add(f"  {component} ({master}) at {check.at(x, y)} {orient}: its reserved tracks "
            f"{'lie on ours' if aligned else 'miss ours'}")
    add("")
    worst(3)

    text = "\n".join(lines) + "\n"
    if path:
        directory = os.path.dirname(path)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty files")
    parser.add_argument("--clock-ports", nargs="+", required=True)
    parser.add_argument("--access-length", type=float, default=5.0, help="um of pin access off the clock layers")
    parser.add_argument("--clock-layers", nargs="+", default=["Metal4", "Metal5"])
    parser.add_argument("--reserved-layer", default="Metal5")
    parser.add_argument("--reserved-every", type=int, default=5)
    parser.add_argument("--pin-count", type=int, default=5)
    parser.add_argument("--fill-pattern", default=r"sg13g2_fill_\d+")
    parser.add_argument("--diode-cells", nargs="*", default=["sg13g2_antennanp"])
    parser.add_argument("--pin-access-exempt", action="store_true",
                        help="let narrow shapes and their spacing pass within the access allowance of a pin")
    parser.add_argument("--worst", type=int, default=10, help="exceptions listed of each kind")
    parser.add_argument("--report")
    args = parser.parse_args()

    started = time.time()
    check = Check(args)
    try:
        check.load()
        check.connectivity()
        check.collect()
        check.tracks()
        check.clock_rule()
        check.padding_rule()
        check.track_rule()
    except (CheckError, IndexError, KeyError, ValueError) as error:
        if not isinstance(error, CheckError):
            error = f"cannot read the inputs ({type(error).__name__}: {error})"
        message = f"manufacturability: error: {error}"
        print(message, file=sys.stderr)
        if args.report:
            os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
            with open(args.report, "w") as handle:
                handle.write(message + "\nThe check could not run, so the level fails.\n")
        return 2
    text = write_report(check, args.report, time.time() - started)
    print(text.split("\nRule 1.")[0].rstrip())
    for finding in exceptions(check)[:args.worst]:
        print(f"rule {finding.rule}, {finding.kind}: {finding.text}")
    return 1 if exceptions(check) else 0


if __name__ == "__main__":
    sys.exit(main())

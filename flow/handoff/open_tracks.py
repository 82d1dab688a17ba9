#!/usr/bin/env python3
"""Write a level's hand-off abstract with its reserved Metal5 tracks open."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
QUOTED = re.compile(r'"[^"]*"|;|[^\s;]+')


class OpenError(Exception):
    pass


# Tokens

def tokens_of(path, separate=True):
    """Tokens of a LEF or DEF file without comments. LEF may glue ';' to a word, DEF does not."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise OpenError(f"cannot read {path}: {error.strerror}")
    tokens = []
    for line in text.split("\n"):
        if "#" in line:
            line = re.sub(r"(^|\s)#.*", "", line)
        if separate or '"' in line:
            tokens.extend(QUOTED.findall(line))
        else:
            tokens.extend(line.split())
    return tokens


class Reader:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.pos = 0
        self.source = source

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.pos - 5):self.pos + 3])
        raise OpenError(f"{self.source}: {message} (near: {context})")

    def peek(self, offset=0):
        index = self.pos + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def next(self):
        if self.pos >= len(self.tokens):
            self.fail("the file ends early")
        self.pos += 1
        return self.tokens[self.pos - 1]

    def statement(self):
        try:
            end = self.tokens.index(";", self.pos)
        except ValueError:
            self.fail("a statement has no ';'")
        words = self.tokens[self.pos:end]
        self.pos = end + 1
        return words

    def closes(self, name):
        return (self.peek() or "").upper() == "END" and self.peek(1) == name

    def skip_to_end(self, name):
        while not (self.next().upper() == "END" and (self.peek() or "").upper() == name.upper()):
            pass
        self.pos += 1


# Geometry

def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orient]


def orient_rect(rect, orient, dx=0, dy=0):
    x1, y1 = orient_point(rect[0], rect[1], orient)
    x2, y2 = orient_point(rect[2], rect[3], orient)
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def subtract_bands(rect, bands):
    """Parts of rect outside every horizontal band (low, high)."""
    pieces = []
    bottom = rect[1]
    for low, high in sorted(bands):
        if high <= bottom or low >= rect[3]:
            continue
        if low > bottom:
            pieces.append((rect[0], bottom, rect[2], low))
        bottom = max(bottom, high)
    if bottom < rect[3]:
        pieces.append((rect[0], bottom, rect[2], rect[3]))
    return pieces


def covered(rect, cover):
    """True if the union of the cover rectangles holds all of rect."""
    near = [other for other in cover
            if other[0] < rect[2] and rect[0] < other[2] and other[1] < rect[3] and rect[1] < other[3]]
    cuts = sorted({rect[1], rect[3]} | {value for other in near for value in (other[1], other[3])
                                        if rect[1] < value < rect[3]})
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((other[0], other[2]) for other in near if other[1] <= low and other[3] >= high)
        reach = rect[0]
        for start, end in spans:
            if start > reach:
                break
            reach = max(reach, end)
        if reach < rect[2]:
            return False
    return True


# LEF

class Layer:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.direction = None
        self.pitch = None
        self.width = None
        self.spacings = []
        self.runs = None
        self.table = []
        self.unread = None

    def spacing(self, width, run):
        """Spacing to a neighbour at the wider of two widths and their parallel run length. A row or column
        applies from its own value on, the stricter reading of the table."""
        if not self.table:
            return max(self.spacings)
        result = None
        for threshold, row in self.table:
            if width >= threshold:
                for limit, value in zip(self.runs, row):
                    if run >= limit:
                        result = value
        return max([result] + self.spacings)


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0, 0)
        self.shapes = []


class Library:
    def __init__(self):
        self.units = None
        self.grid = None
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def dbu(self, value, reader):
        try:
            return int(round(float(value) * self.units))
        except ValueError:
            reader.fail(f"'{value}' is not a number")

    def read(self, path, units):
        self.units = units
        reader = Reader(tokens_of(path), path)
        while reader.peek() is not None:
            word = reader.next().upper()
            if word == "END":
                if reader.next().upper() != "LIBRARY":
                    reader.fail("END outside a block")
                return
            if word == "LAYER":
                self.read_layer(reader)
            elif word == "VIA":
                name, via = self.read_via(reader)
                self.vias[name] = via
            elif word == "MACRO":
                self.read_macro(reader)
            elif word == "MANUFACTURINGGRID":
                self.grid = self.dbu(reader.statement()[0], reader)
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                reader.skip_to_end(word)
            elif word in ("VIARULE", "NONDEFAULTRULE", "SITE"):
                reader.skip_to_end(reader.next())
            elif word == "BEGINEXT":
                while reader.next().upper() != "ENDEXT":
                    pass
            else:
                reader.statement()
        reader.fail("no END LIBRARY")

    def read_layer(self, reader):
        name = reader.next()
        layer = self.layers.setdefault(name, Layer(name))
        while not reader.closes(name):
            words = reader.statement()
            key = words[0].upper()
            if key == "TYPE":
                layer.kind = words[1].upper()
            elif key == "DIRECTION":
                layer.direction = words[1].upper()
            elif key == "PITCH":
                layer.pitch = self.dbu(words[1], reader)
            elif key == "WIDTH":
                layer.width = self.dbu(words[1], reader)
            elif key == "SPACING":
                if len(words) == 2:
                    layer.spacings.append(self.dbu(words[1], reader))
                elif layer.kind == "ROUTING" and words[2].upper() not in ("ENDOFLINE", "SAMENET", "NOTCHLENGTH"):
                    layer.unread = " ".join(words)
            elif key == "SPACINGTABLE":
                words = [word.upper() if word.isalpha() else word for word in words]
                if words[1] != "PARALLELRUNLENGTH":
                    layer.unread = " ".join(words[:2])
                    continue
                index = words.index("WIDTH")
                layer.runs = [self.dbu(value, reader) for value in words[2:index]]
                while index < len(words):
                    if words[index] != "WIDTH":
                        reader.fail(f"cannot read the spacing table of {name}")
                    row = [self.dbu(value, reader) for value in words[index + 2:index + 2 + len(layer.runs)]]
                    layer.table.append((self.dbu(words[index + 1], reader), row))
                    index += 2 + len(layer.runs)
        reader.pos += 2

    def read_via(self, reader):
        name = reader.next()
        if (reader.peek() or "").upper() in ("DEFAULT", "GENERATED"):
            reader.next()
        shapes = []
        rule = {}
        layer = None
        while not reader.closes(name):
            words = reader.statement()
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON"):
                values = words[3:] if words[1].upper() == "MASK" else words[1:]
                numbers = [self.dbu(value, reader) for value in values]
                shapes.append((layer, bounds(list(zip(numbers[0::2], numbers[1::2])))))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                rule[key] = words[1:]
        reader.pos += 2
        if rule:
            numbers = {key: [self.dbu(value, reader) for value in values]
                       for key, values in rule.items() if key not in ("VIARULE", "LAYERS", "ROWCOL")}
            shapes = generated_via(rule["LAYERS"], numbers, [int(value) for value in rule.get("ROWCOL", (1, 1))])
        return name, shapes

    def read_macro(self, reader):
        name = reader.next()
        macro = Macro(name)
        while not reader.closes(name):
            word = reader.peek().upper()
            if word == "PIN":
                reader.next()
                pin = reader.next()
                while not reader.closes(pin):
                    if reader.peek().upper() == "PORT":
                        reader.next()
                        self.read_geometry(reader, macro, "pin " + pin)
                    else:
                        reader.statement()
                reader.pos += 2
            elif word == "OBS":
                reader.next()
                self.read_geometry(reader, macro, "obstruction")
            elif word == "DENSITY":
                while reader.next().upper() != "END":
                    pass
            else:
                words = reader.statement()
                if words[0].upper() == "SIZE":
                    macro.size = (self.dbu(words[1], reader), self.dbu(words[3], reader))
                elif words[0].upper() == "ORIGIN":
                    macro.origin = (self.dbu(words[1], reader), self.dbu(words[2], reader))
        reader.pos += 2
        if macro.size is None:
            reader.fail(f"macro {name} has no SIZE")
        self.macros[name] = macro

    def read_geometry(self, reader, macro, kind):
        layer = None
        rule_width = None
        width = 0
        ox, oy = macro.origin
        while (reader.peek() or "").upper() != "END":
            words = reader.statement()
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
                rule_width = None
                options = [word.upper() for word in words]
                if "DESIGNRULEWIDTH" in options:
                    rule_width = self.dbu(words[options.index("DESIGNRULEWIDTH") + 1], reader)
                width = 0
            elif key == "WIDTH":
                width = self.dbu(words[1], reader)
            elif key in ("RECT", "POLYGON", "PATH"):
                if "ITERATE" in (word.upper() for word in words):
                    reader.fail(f"macro {macro.name}: ITERATE is not read")
                values = words[3:] if words[1].upper() == "MASK" else words[1:]
                numbers = [self.dbu(value, reader) for value in values]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if key == "PATH":
                    half = width // 2
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        rect = (min(x1, x2) - half + ox, min(y1, y2) - half + oy, max(x1, x2) + half + ox,
                                max(y1, y2) + half + oy)
                        macro.shapes.append((layer, rect, kind, rule_width))
                else:
                    x1, y1, x2, y2 = bounds(points)
                    macro.shapes.append((layer, (x1 + ox, y1 + oy, x2 + ox, y2 + oy), kind, rule_width))
            elif key == "VIA":
                values = words[3:] if words[1].upper() == "MASK" else words[1:]
                if values[-1] not in self.vias:
                    reader.fail(f"macro {macro.name} places unknown via {values[-1]}")
                x, y = self.dbu(values[0], reader) + ox, self.dbu(values[1], reader) + oy
                for via_layer, rect in self.vias[values[-1]]:
                    macro.shapes.append((via_layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), kind, None))
        reader.next()


def generated_via(layers, numbers, rowcol):
    """Metal shapes of a via made by a via rule: the cut array and each layer's enclosure and offset."""
    rows, columns = rowcol
    cut_x, cut_y = numbers["CUTSIZE"]
    space_x, space_y = numbers["CUTSPACING"]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    ox, oy = numbers.get("ORIGIN", (0, 0))
    offset = numbers.get("OFFSET", (0, 0, 0, 0))
    enclosure = numbers["ENCLOSURE"]
    shapes = []
    for index, layer in ((0, layers[0]), (1, layers[2])):
        ex, ey = enclosure[2 * index], enclosure[2 * index + 1]
        sx, sy = ox + offset[2 * index], oy + offset[2 * index + 1]
        shapes.append((layer, (sx - width // 2 - ex, sy - height // 2 - ey, sx + width // 2 + ex,
                               sy + height // 2 + ey)))
    shapes.append((layers[1], (ox - width // 2, oy - height // 2, ox + width // 2, oy + height // 2)))
    return shapes


# DEF

class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.tracks = []
        self.vias = {}
        self.rules = {}
        self.components = []
        self.blockages = []
        self.shapes = []


class DefReader:
    """Collects the shapes of one layer: wiring, vias, pins, fill and placed masters."""

    SKIPPED = ("REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES", "SLOTS")

    def __init__(self, path, library, layer):
        self.reader = Reader(tokens_of(path, separate=False), path)
        self.library = library
        self.layer = layer
        self.design = Design()

    def fail(self, message):
        self.reader.fail(message)

    def points(self, words):
        values = [word for word in words if word not in ("(", ")")]
        try:
            numbers = [int(value) for value in values]
        except ValueError:
            self.fail(f"cannot read the points {' '.join(words)}")
        if len(numbers) % 2 or not numbers:
            self.fail(f"cannot read the points {' '.join(words)}")
        return list(zip(numbers[0::2], numbers[1::2]))

    def run(self):
        reader = self.reader
        design = self.design
        while True:
            if reader.peek() is None:
                self.fail("no END DESIGN")
            word = reader.next()
            if word == "END":
                if reader.next() != "DESIGN":
                    self.fail("END outside a section")
                break
            if word == "DESIGN":
                design.name = reader.statement()[0]
            elif word == "UNITS":
                words = reader.statement()
                if words[:2] != ["DISTANCE", "MICRONS"]:
                    self.fail("cannot read UNITS")
                design.units = int(words[2])
            elif word == "DIEAREA":
                design.die = bounds(self.points(reader.statement()))
            elif word == "TRACKS":
                words = reader.statement()
                if words[0] == "MASK":
                    words = words[3:] if words[2] == "SAMEMASK" else words[2:]
                if "LAYER" in words:
                    for name in words[words.index("LAYER") + 1:]:
                        design.tracks.append((name, words[0], int(words[1]), int(words[3]), int(words[5])))
            elif word in ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY",
                          "ROW", "GCELLGRID", "COMPONENTMASKSHIFT"):
                reader.statement()
            elif word == "PROPERTYDEFINITIONS":
                reader.skip_to_end(word)
            elif word == "BEGINEXT":
                while reader.next() != "ENDEXT":
                    pass
            elif word in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS",
                          "NETS") + self.SKIPPED:
                self.section(word)
            else:
                self.fail(f"the DEF statement {word} is not read")
        if design.units is None or design.die is None:
            self.fail("no UNITS or DIEAREA")
        return design

    def section(self, name):
        reader = self.reader
        count = int(reader.next())
        if reader.next() != ";":
            self.fail(f"cannot read the head of {name}")
        found = 0
        while True:
            word = reader.next()
            if word == "END":
                if reader.next() != name:
                    self.fail(f"{name} is not closed")
                break
            if word != "-":
                self.fail(f"expected '-' in {name}, found {word}")
            found += 1
            words = reader.statement()
            if name not in self.SKIPPED:
                getattr(self, "item_" + name.lower())(words)
        if found != count:
            self.fail(f"{name} announces {count} items and holds {found}")

    @staticmethod
    def options(words):
        """The item's name and its '+ KEY ...' groups."""
        groups = []
        for word in words[1:]:
            if word == "+":
                groups.append([])
            elif groups:
                groups[-1].append(word)
        return words[0], groups

    def item_vias(self, words):
        name, groups = self.options(words)
        shapes = []
        rule = {}
        for group in groups:
            key = group[0]
            if key in ("RECT", "POLYGON"):
                values = group[1:]
                layer = values[0]
                if values[1:2] == ["+"]:
                    self.fail(f"via {name}: masked shapes are not read")
                shapes.append((layer, bounds(self.points(values[1:]))))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                         "PATTERN"):
                rule[key] = group[1:]
            else:
                self.fail(f"via {name}: option {key} is not read")
        if rule:
            numbers = {key: [int(value) for value in values]
                       for key, values in rule.items() if key not in ("VIARULE", "LAYERS", "ROWCOL", "PATTERN")}
            shapes = generated_via(rule["LAYERS"], numbers, [int(value) for value in rule.get("ROWCOL", (1, 1))])
        self.design.vias[name] = shapes

    def via(self, name):
        shapes = self.design.vias.get(name)
        if shapes is None:
            shapes = self.library.vias.get(name)
        if shapes is None:
            self.fail(f"via {name} is defined in neither the DEF nor the LEF")
        return shapes

    def via_shapes(self, name, x, y, orient, owner, kind):
        for layer, rect in self.via(name):
            if layer == self.layer:
                self.design.shapes.append((orient_rect(rect, orient, x, y), kind, owner))

    def via_metals(self, name):
        layers = self.library.layers
        metals = [layer for layer, _ in self.via(name) if layer in layers and layers[layer].kind == "ROUTING"]
        order = list(layers)
        return sorted(set(metals), key=order.index)

    def item_nondefaultrules(self, words):
        name, groups = self.options(words)
        widths = {}
        for group in groups:
            if group[0] == "LAYER" and "WIDTH" in group:
                widths[group[1]] = int(group[group.index("WIDTH") + 1])
        self.design.rules[name] = widths

    def item_components(self, words):
        name, groups = self.options(words)
        master = words[1]
        for group in groups:
            if group[0] in ("PLACED", "FIXED", "COVER"):
                if len(group) != 6 or group[5] not in ORIENTS:
                    self.fail(f"cannot read the placement of {name}")
                self.design.components.append((name, master, int(group[2]), int(group[3]), group[5]))
                return
        self.fail(f"component {name} is not placed")

    def item_pins(self, words):
        name, groups = self.options(words)
        ports = [[]]
        for group in groups:
            key = group[0]
            if key == "PORT":
                ports.append([])
            elif key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
                ports[-1].append(group)
        for port in ports:
            place = [group for group in port if group[0] in ("PLACED", "FIXED", "COVER")]
            if not place:
                continue
            x, y, orient = int(place[0][2]), int(place[0][3]), place[0][5]
            for group in port:
                key = group[0]
                if key in ("LAYER", "POLYGON") and group[1] == self.layer:
                    values = group[2:]
                    while values and values[0] != "(":
                        values = values[2:]
                    rect = bounds(self.points(values))
                    self.design.shapes.append((orient_rect(rect, orient, x, y), "pin", name))
                elif key == "VIA":
                    start = group.index("(")
                    point = self.points(group[start:start + 4])[0]
                    via_x, via_y = orient_point(point[0], point[1], orient)
                    self.via_shapes(group[1], x + via_x, y + via_y, orient, name, "pin")

    def item_blockages(self, words):
        if words[0] != "LAYER":
            return
        layer = words[1]
        index = 2
        rects = []
        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1]
                if key in ("SPACING", "DESIGNRULEWIDTH", "MASK", "COMPONENT"):
                    index += 3
                elif key in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
                    index += 2
                else:
                    self.fail(f"blockage option {key} is not read")
            elif word == "RECT":
                rects.append(bounds(self.points(words[index + 1:index + 9])))
                index += 9
            elif word == "POLYGON":
                end = index + 1
                while end < len(words) and words[end] == "(":
                    end += 4
                rects.append(("polygon", bounds(self.points(words[index + 1:end]))))
                index = end
            else:
                self.fail(f"cannot read the blockage word {word}")
        if layer == self.layer:
            self.design.blockages.extend(rects)

    def item_fills(self, words):
        kind, name = words[0], words[1]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+":
                index += 3 if words[index + 1] == "MASK" else 2
            elif word in ("RECT", "POLYGON"):
                end = index + 1
                while end < len(words) and words[end] == "(":
                    end += 4
                if kind == "LAYER" and name == self.layer:
                    self.design.shapes.append((bounds(self.points(words[index + 1:end])), "fill", "fill"))
                index = end
            elif word == "(" and kind == "VIA":
                x, y = self.points(words[index:index + 4])[0]
                self.via_shapes(name, x, y, "N", "fill", "fill")
                index += 4
            else:
                self.fail(f"cannot read the fill word {word}")

    def item_specialnets(self, words):
        self.net(words, special=True)

    def item_nets(self, words):
        self.net(words, special=False)

    def net(self, words, special):
        name = words[0]
        index = 1
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        widths = {}
        if "NONDEFAULTRULE" in words[index:]:
            rule = words[words.index("NONDEFAULTRULE", index) + 1]
            if rule not in self.design.rules:
                self.fail(f"net {name} uses rule {rule}, which the DEF does not define")
            widths = self.design.rules[rule]
        kind = "supply" if special else "signal"
        while index < len(words):
            if words[index] != "+":
                self.fail(f"net {name}: expected '+', found {words[index]}")
            key = words[index + 1]
            end = index + 2
            while end < len(words) and not (words[end] == "+" and words[end + 1] not in ("SHAPE", "MASK", "STYLE")):
                end += 1
            body = words[index + 2:end]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                self.path(body[1:] if key == "SHIELD" else body, special, widths, name, kind)
            elif key in ("RECT", "POLYGON"):
                if body[0] == self.layer:
                    values = body[3:] if body[1:3] == ["+", "MASK"] else body[1:]
                    self.design.shapes.append((bounds(self.points(values)), kind + " patch", name))
            elif key not in ("USE", "NONDEFAULTRULE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "XTALK",
                             "FREQUENCY", "VOLTAGE", "SHIELDNET", "FIXEDBUMP", "PROPERTY"):
                self.fail(f"net {name}: {key} is not read")
            elif key == "VIA":
                values = body[1:]
                if values[:2] == ["+", "MASK"]:
                    values = values[3:]
                orient = "N"
                if values and values[0] in ORIENTS:
                    orient, values = values[0], values[1:]
                for x, y in self.points(values):
                    self.via_shapes(body[0], x, y, orient, name, kind + " via")
            index = end

    def path(self, words, special, widths, name, kind):
        layers = self.library.layers
        index = 0
        while index < len(words):
            layer = words[index]
            if layer not in layers:
                self.fail(f"net {name} is routed on {layer}, which the LEF does not define")
            index += 1
            if special:
                width = int(words[index])
                index += 1
                while index < len(words) and words[index] == "+":
                    if words[index + 1] == "STYLE":
                        self.fail(f"net {name}: wiring styles are not read")
                    index += 3
            else:
                width = widths.get(layer, layers[layer].width)
                if words[index] == "TAPER":
                    width = layers[layer].width
                    index += 1
                elif words[index] in ("TAPERRULE", "STYLE"):
                    self.fail(f"net {name}: {words[index]} is not read")
            x = y = extension = None
            while index < len(words):
                word = words[index]
                if word == "NEW":
                    index += 1
                    break
                if word == "MASK":
                    index += 2
                elif word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    next_x = x if values[0] == "*" else int(values[0])
                    next_y = y if values[1] == "*" else int(values[1])
                    next_extension = int(values[2]) if len(values) > 2 else None
                    if next_x is None or next_y is None:
                        self.fail(f"net {name}: a path starts with '*'")
                    if x is not None and layer == self.layer:
                        if next_x != x and next_y != y:
                            self.fail(f"net {name}: diagonal wiring is not read")
                        default = 0 if special else width // 2
                        first = default if extension is None else extension
                        last = default if next_extension is None else next_extension
                        (low_x, low_y, low_end), (high_x, high_y, high_end) = sorted(
                            ((x, y, first), (next_x, next_y, last)))
                        half = width // 2
                        if low_x == high_x:
                            rect = (low_x - half, low_y - low_end, low_x + half, high_y + high_end)
                        else:
                            rect = (low_x - low_end, low_y - half, high_x + high_end, low_y + half)
                        self.design.shapes.append((rect, kind + " wire", name))
                    x, y, extension = next_x, next_y, next_extension
                    index = close + 1
                elif word == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                    if layer == self.layer:
                        rect = (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))
                        self.design.shapes.append((rect, kind + " patch", name))
                    index += 7
                elif word == "VIRTUAL":
                    x, y = self.points(words[index + 1:index + 5])[0]
                    extension = None
                    index += 5
                else:
                    if x is None:
                        self.fail(f"net {name}: via {word} before the first point")
                    via = word
                    index += 1
                    orient = "N"
                    if index < len(words) and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    columns = rows = 1
                    step_x = step_y = 0
                    if index < len(words) and words[index] == "DO":
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = int(words[index + 5]), int(words[index + 6])
                        index += 7
                    for column in range(columns):
                        for row in range(rows):
                            self.via_shapes(via, x + column * step_x, y + row * step_y, orient, name, kind + " via")
                    metals = self.via_metals(via)
                    if layer not in metals or len(metals) != 2:
                        self.fail(f"net {name}: via {via} does not join {layer} to one other layer")
                    layer = metals[1] if layer == metals[0] else metals[0]
                    if not special:
                        width = widths.get(layer, layers[layer].width)
                    extension = None


def place_shapes(design, library, layer):
    """Shapes of the placed masters on the layer, with the obstructions' design rule widths."""
    placed = []
    missing = set()
    for name, master, x, y, orient in design.components:
        macro = library.macros.get(master)
        if macro is None:
            missing.add(master)
            continue
        shapes = [(rect, kind, rule_width) for shape_layer, rect, kind, rule_width in macro.shapes
                  if shape_layer == layer]
        if not shapes:
            continue
        box = orient_rect((0, 0) + macro.size, orient)
        for rect, kind, rule_width in shapes:
            placed.append((orient_rect(rect, orient, x - box[0], y - box[1]),
                           "block obstruction" if kind == "obstruction" else "block pin", f"{name} ({master})",
                           rule_width))
    if missing:
        raise OpenError(f"no LEF for the masters {', '.join(sorted(missing)[:5])}, so their {layer} shapes "
                        f"are unknown")
    return placed


# Reserved tracks

def reserved_tracks(design, layer):
    """Centre lines of the reserved tracks, in DEF units.

    They are read from the DEF's routing blockages on the layer, which the floorplan lays one a track, a minimum
    wire wide across the die (cut to half at a die edge). Each must then lie on the rule's grid, every fifth
    pitch of the LEF from the die's bottom edge, and on a DEF track where it is not a die edge, and every grid
    point of the die must have its blockage."""
    x1, y1, x2, y2 = design.die
    half = layer.width // 2
    period = 5 * layer.pitch
    centres = set()
    for rect in design.blockages:
        if rect[0] == "polygon":
            raise OpenError(f"a {layer.name} blockage is a polygon, so no track can be read from it")
        if (rect[0], rect[2]) != (x1, x2):
            raise OpenError(f"the {layer.name} blockage {rect} does not cross the die")
        if rect[3] - rect[1] == layer.width:
            centre = rect[1] + half
        elif rect[1] == y1 and rect[3] - rect[1] == half:
            centre = y1
        elif rect[3] == y2 and rect[3] - rect[1] == half:
            centre = y2
        else:
            raise OpenError(f"the {layer.name} blockage {rect} is not a minimum-width track")
        if (centre - y1) % period:
            raise OpenError(f"the {layer.name} blockage at y {centre} is off the reserved grid of {period} from "
                            f"the die's edge")
        centres.add(centre)
    listed = set()
    for name, axis, start, count, step in design.tracks:
        if name == layer.name and axis == "Y":
            listed.update(range(start, start + count * step, step))
    for centre in centres:
        if centre not in (y1, y2) and centre not in listed:
            raise OpenError(f"the reserved track at y {centre} is not a {layer.name} track of the DEF")
    missing = [y for y in range(y1, y2 + 1, period) if y not in centres]
    if missing:
        raise OpenError(f"{len(missing)} points of the reserved grid have no {layer.name} blockage, first y "
                        f"{missing[0]}")
    return sorted(centres)


# Abstract

def metal_groups(lines, start, end, layer):
    """Line ranges of the OBS groups on the layer between start and end, and the Metal5 rects in them."""
    groups = []
    rects = []
    current = None
    for number in range(start, end):
        words = lines[number].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = None
            if words[1] == layer:
                if words[2:] != [";"]:
                    raise OpenError(f"the {layer} obstruction has options ({' '.join(words)}), which are not read")
                current = [number, number + 1]
                groups.append(current)
            continue
        if current is None:
            continue
        if words[0] != "RECT" or words[-1] != ";" or len(words) != 6:
            raise OpenError(f"the {layer} obstruction holds '{lines[number].strip()}', which is not read")
        rects.append(tuple(float(value) for value in words[1:5]))
        current[1] = number + 1
    return groups, rects


def micron_text(value, units):
    places = max(0, math.ceil(math.log10(units)))
    text = f"{value / units:.{places}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the level's abstract LEF from the flow")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of every master the DEF places")
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        if os.path.exists(args.out):
            os.remove(args.out)
        text, summary = open_abstract(args)
    except (OpenError, IndexError, KeyError, ValueError) as error:
        if not isinstance(error, OpenError):
            error = f"cannot read the inputs ({type(error).__name__}: {error})"
        print(f"open_tracks: error: {error}", file=sys.stderr)
        return 1
    with open(args.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".new", args.out)
    print(summary)
    return 0


def open_abstract(args):
    library = Library()
    library.read(args.tech_lef, 1000)
    layer = library.layers.get(args.layer)
    if layer is None or layer.kind != "ROUTING" or not layer.width or not layer.pitch:
        raise OpenError(f"{args.tech_lef} gives no routing layer {args.layer} with a width and pitch")
    if layer.unread:
        raise OpenError(f"{args.layer} has a spacing rule that is not read: {layer.unread}")
    if layer.direction != "HORIZONTAL":
        raise OpenError(f"{args.layer} is not horizontal, and only horizontal tracks are opened")
    if not layer.table and not layer.spacings:
        raise OpenError(f"{args.layer} has no spacing rule")

    # Units follow the DEF; the technology LEF is read again if the DEF's differ
    design = DefReader(args.def_path, library, args.layer).run()
    if design.units != 1000:
        library = Library()
        library.read(args.tech_lef, design.units)
        layer = library.layers[args.layer]
        design = DefReader(args.def_path, library, args.layer).run()
    for path in args.lef:
        library.read(path, design.units)
    units = design.units
    um = lambda value: micron_text(value, units)

    tracks = reserved_tracks(design, layer)
    reserved = set(tracks)
    die = design.die
    die_width = die[2] - die[0]
    half = layer.width // 2
    period = 5 * layer.pitch

    # Spacing to the bus wire
    # Next to the track we keep a narrow liner marked with the layer's minimum width as its design rule width,
    # and the rest of the obstruction as it is, which counts as a wide shape. The router wires on the tracks
    # beside a reserved one at the narrow spacing, so a plain cut at the wide spacing would uncover them.
    liner_spacing = layer.spacing(layer.width, die_width)
    body_spacing = None
    for candidate in sorted({value for _, row in layer.table for value in row} | set(layer.spacings)):
        if candidate < liner_spacing:
            continue
        strip = period - layer.width - 2 * candidate
        if layer.spacing(max(strip, layer.width), die_width) <= candidate:
            body_spacing = candidate
            break
    if body_spacing is None:
        raise OpenError(f"no spacing of {args.layer} leaves an obstruction between two reserved tracks")
    open_half = half + liner_spacing
    body_half = half + body_spacing

    # The abstract's obstruction
    with open(args.abstract) as handle:
        lines = handle.read().splitlines(keepends=True)
    macro_line = next((number for number, line in enumerate(lines) if line.split()[:2] == ["MACRO", design.name]),
                      None)
    if macro_line is None:
        raise OpenError(f"{args.abstract} has no MACRO {design.name}, the DEF's design")
    end_line = next((number for number in range(macro_line, len(lines)) if lines[number].split() == ["END",
                                                                                                      design.name]),
                    None)
    obs_line = next((number for number in range(macro_line, end_line or macro_line)
                     if lines[number].split() == ["OBS"]), None)
    if end_line is None or obs_line is None:
        raise OpenError(f"{args.abstract}: MACRO {design.name} has no END or no OBS")
    obs_end = next(number for number in range(obs_line + 1, end_line) if lines[number].split() == ["END"])
    groups, rects = metal_groups(lines, obs_line + 1, obs_end, args.layer)
    if not rects:
        raise OpenError(f"{args.abstract} has no {args.layer} obstruction to open")

    abstract = Library()
    abstract.layers = library.layers
    abstract.vias = library.vias
    abstract.read(args.abstract, units)
    macro = abstract.macros[design.name]
    if macro.size != (die[2] - die[0], die[3] - die[1]) or macro.origin != (0, 0):
        raise OpenError(f"the abstract's size {macro.size} is not the DEF's die {die}")
    shift = lambda rect: (rect[0] + die[0], rect[1] + die[1], rect[2] + die[0], rect[3] + die[1])
    original = [shift(tuple(int(round(value * units)) for value in rect)) for rect in rects]
    lef_pins = [(shift(rect), kind, None) for shape_layer, rect, kind, _ in macro.shapes
                if shape_layer == args.layer and kind != "obstruction"]

    open_bands = [(centre - open_half, centre + open_half) for centre in tracks]
    body_bands = [(centre - body_half, centre + body_half) for centre in tracks]
    body = [piece for rect in original for piece in subtract_bands(rect, body_bands)]
    liners = []
    for rect in original:
        for low, high in body_bands:
            clipped = (rect[0], max(rect[1], low), rect[2], min(rect[3], high))
            for piece in subtract_bands(clipped, open_bands):
                if piece[1] < piece[3]:
                    liners.append(piece)
    for rect in body:
        size = min(rect[2] - rect[0], rect[3] - rect[1])
        if layer.spacing(max(size, layer.width), rect[2] - rect[0]) > body_spacing:
            raise OpenError(f"the obstruction part {rect} is wide enough to need more than {um(body_spacing)} um")
    grid = library.grid or 1
    for rect in body + liners:
        if any(value % grid for value in rect):
            raise OpenError(f"the obstruction part {rect} is off the manufacturing grid")

    # The layout's shapes against the new obstruction
    shapes = [(rect, kind, owner, None) for rect, kind, owner in design.shapes]
    shapes += place_shapes(design, library, args.layer)
    shapes += [(rect, "abstract " + kind, design.name, None) for rect, kind, _ in lef_pins]
    by_band = defaultdict(list)
    for rect in body + liners:
        for band in range((rect[1] - die[1]) // period, (rect[3] - die[1]) // period + 1):
            by_band[band].append(rect)
    faults = []
    counts = defaultdict(int)
    for rect, kind, owner, rule_width in shapes:
        counts[kind] += 1
        width = rule_width or min(rect[2] - rect[0], rect[3] - rect[1])
        required = layer.spacing(max(width, layer.width), rect[2] - rect[0])
        where = f"{kind} of {owner}"
        box = f"({um(rect[0])}, {um(rect[1])})-({um(rect[2])}, {um(rect[3])})"
        first = max(0, math.ceil((rect[1] - body_half - required - die[1]) / period))
        last = math.floor((rect[3] + body_half + required - die[1]) / period)
        for centre in (die[1] + index * period for index in range(first, last + 1)):
            if centre not in reserved:
                continue
            distance = max(rect[1] - (centre + half), (centre - half) - rect[3])
            if distance < 0:
                faults.append(f"{where} {box} lies on the reserved track at y {um(centre)}")
            elif distance < required:
                faults.append(f"{where} {box} is {um(distance)} um from the reserved track at y {um(centre)}, "
                              f"under the {um(required)} um it needs")
            elif distance < body_spacing and required > liner_spacing:
                faults.append(f"{where} {box} is {um(distance)} um from the reserved track at y {um(centre)}, "
                              f"inside the liner, which stands for shapes that need {um(liner_spacing)} um")
        if kind != "pin" and not kind.startswith("abstract"):
            cover = [other for band in range((rect[1] - die[1]) // period, (rect[3] - die[1]) // period + 1)
                     for other in by_band.get(band, ())]
            if not covered(rect, cover):
                faults.append(f"{where} {box} is not under the obstruction")
    if faults:
        listed = "\n  ".join(faults[:20])
        more = f"\n  and {len(faults) - 20} more" if len(faults) > 20 else ""
        raise OpenError(f"{len(faults)} {args.layer} shapes of {args.def_path} keep the tracks from opening:\n"
                        f"  {listed}{more}")

    # The copy with the new groups in place of the old
    indent = re.match(r"\s*", lines[groups[0][0]]).group(0)
    rect_indent = re.match(r"\s*", lines[groups[0][0] + 1]).group(0)
    newline = "\r\n" if lines[groups[0][0]].endswith("\r\n") else "\n"
    unshift = lambda rect: (rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1])
    rect_text = lambda rect: f"{rect_indent}RECT  {' '.join(um(value) for value in unshift(rect))} ;{newline}"
    written = [f"{indent}LAYER {args.layer} ;{newline}"] + [rect_text(rect) for rect in body]
    written += [f"{indent}LAYER {args.layer} DESIGNRULEWIDTH {um(layer.width)} ;{newline}"]
    written += [rect_text(rect) for rect in liners]
    dropped = {number for start, end in groups for number in range(start, end)}
    output = []
    for number, line in enumerate(lines):
        if number == groups[0][0]:
            output.extend(written)
        if number not in dropped:
            output.append(line)

    inventory = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    summary = (f"{design.name}: {len(tracks)} reserved {args.layer} tracks open, every {um(period)} um from "
               f"y {um(tracks[0])} to {um(tracks[-1])}, free {um(open_half)} um each side of the centre line "
               f"({um(half)} wire and {um(liner_spacing)} spacing), liners of design rule width {um(layer.width)} "
               f"to {um(body_half)} um and the obstruction beyond ({um(body_spacing)} spacing); "
               f"{len(body)} obstruction and {len(liners)} liner rectangles; {len(shapes)} {args.layer} shapes "
               f"of the layout covered ({inventory})")
    return "".join(output), summary


if __name__ == "__main__":
    sys.exit(main())

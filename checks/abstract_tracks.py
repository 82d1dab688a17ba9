#!/usr/bin/env python3
"""Hold a level's hand-off abstract to its routed DEF: reserved Metal5 tracks open, every Metal5 shape covered."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

from manufacturability import (CheckError, DefReader, Library, Wiring, element_shapes, orient_rect,
                               place_rect)

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


# Hand-off abstract

class Abstract:
    """The level's macro in the hand-off LEF: its size and shapes on the layer, and every other token."""

    BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")

    def __init__(self, path, name, layer, units):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        self.path = path
        self.name = name
        self.layer = layer
        self.units = units
        self.size = None
        self.obstructions = []
        self.pins = []
        self.rest = []
        self.found = set()
        self.tokens = []
        for line in text.split("\n"):
            self.tokens.extend(TOKEN.findall(re.sub(r"(^|\s)#.*", "", line)))
        try:
            self.read()
        except IndexError:
            self.fail("the file ends inside a block, so it is cut short")
        if "macro" not in self.found or self.size is None:
            raise CheckError(f"{path}: no MACRO {name} with a SIZE")
        if "obs" not in self.found:
            raise CheckError(f"{path}: MACRO {name} has no OBS section")
        if not self.obstructions:
            raise CheckError(f"{path}: MACRO {name} has no {layer} obstruction")

    def fail(self, message):
        raise CheckError(f"{self.path}: {message}")

    def number(self, word):
        try:
            return int(round(float(word) * self.units))
        except ValueError:
            self.fail(f"'{word}' is not a number")

    def statement(self, pos):
        try:
            end = self.tokens.index(";", pos)
        except ValueError:
            self.fail("a statement has no ';', so the file is cut short")
        return self.tokens[pos:end], end + 1

    def until_end(self, pos, name):
        """Copy a block up to END name."""
        tokens = self.tokens
        while not (tokens[pos].upper() == "END" and tokens[pos + 1].upper() == name.upper()):
            pos += 1
        return pos + 2

    def read(self):
        tokens = self.tokens
        pos = 0
        while pos < len(tokens):
            word = tokens[pos].upper()
            if word == "END":
                if pos + 1 >= len(tokens) or tokens[pos + 1].upper() != "LIBRARY":
                    self.fail(f"END {tokens[pos + 1] if pos + 1 < len(tokens) else ''} outside a block")
                self.rest.extend(tokens[pos:pos + 2])
                return
            if word == "MACRO":
                name = tokens[pos + 1]
                self.rest.extend(tokens[pos:pos + 2])
                pos = self.macro(pos + 2, name, name == self.name)
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                end = self.until_end(pos + 1, word)
                self.rest.extend(tokens[pos:end])
                pos = end
            elif word in self.BLOCKS:
                end = self.until_end(pos + 2, tokens[pos + 1])
                self.rest.extend(tokens[pos:end])
                pos = end
            else:
                words, pos = self.statement(pos)
                self.rest.extend(words + [";"])
        self.fail("no END LIBRARY, so the file is cut short")

    def macro(self, pos, name, target):
        tokens = self.tokens
        if target:
            self.found.add("macro")
        while True:
            word = tokens[pos].upper()
            if word == "END" and tokens[pos + 1] == name:
                self.rest.extend(tokens[pos:pos + 2])
                return pos + 2
            if word == "PIN":
                pin = tokens[pos + 1]
                self.rest.extend(tokens[pos:pos + 2])
                pos += 2
                while not (tokens[pos].upper() == "END" and tokens[pos + 1] == pin):
                    if tokens[pos].upper() == "PORT":
                        self.rest.append(tokens[pos])
                        pos = self.geometry(pos + 1, "pin", target)
                    else:
                        words, pos = self.statement(pos)
                        self.rest.extend(words + [";"])
                self.rest.extend(tokens[pos:pos + 2])
                pos += 2
            elif word == "OBS":
                if target:
                    self.found.add("obs")
                self.rest.append(tokens[pos])
                pos = self.geometry(pos + 1, "obs", target)
            else:
                words, pos = self.statement(pos)
                self.rest.extend(words + [";"])
                if target and word == "SIZE":
                    self.size = (self.number(words[1]), self.number(words[3]))

    def geometry(self, pos, section, target):
        tokens = self.tokens
        layer = None
        rule = None
        while tokens[pos].upper() != "END":
            words, pos = self.statement(pos)
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
                options = [word.upper() for word in words]
                rule = None
                if target and layer == self.layer:
                    if "SPACING" in options:
                        self.fail(f"a {layer} group with its own SPACING is not read")
                    if "DESIGNRULEWIDTH" in options:
                        rule = self.number(words[options.index("DESIGNRULEWIDTH") + 1])
                    if section == "obs":
                        continue
            elif target and layer == self.layer:
                if key in ("POLYGON", "PATH", "VIA"):
                    self.fail(f"a {layer} {key} is not read")
                if key == "RECT":
                    values = words[3:] if words[1].upper() == "MASK" else words[1:]
                    if len(values) != 4:
                        self.fail(f"cannot read '{' '.join(words)}'")
                    x1, y1, x2, y2 = (self.number(value) for value in values)
                    rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    if section == "obs":
                        self.obstructions.append((rect, rule))
                        continue
                    self.pins.append(rect)
            self.rest.extend(words + [";"])
        self.rest.append(tokens[pos])
        return pos + 1


# Geometry

def gap_y(rect, low, high):
    """Vertical distance from rect to the band low..high, negative on overlap."""
    return max(rect[1] - high, low - rect[3])


def union_holds(rect, cover):
    near = [other for other in cover
            if other[0] < rect[2] and rect[0] < other[2] and other[1] < rect[3] and rect[1] < other[3]]
    edges = sorted({rect[1], rect[3]} | {value for other in near for value in (other[1], other[3])
                                         if rect[1] < value < rect[3]})
    for low, high in zip(edges, edges[1:]):
        reach = rect[0]
        for start, end in sorted((other[0], other[2]) for other in near if other[1] <= low and other[3] >= high):
            if start > reach:
                break
            reach = max(reach, end)
        if reach < rect[2]:
            return False
    return True


def merged_boxes(rects):
    """Bounding box of the touching group each rectangle belongs to."""
    order = sorted(range(len(rects)), key=lambda index: rects[index][1])
    parent = list(range(len(rects)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for position, first in enumerate(order):
        a = rects[first]
        for second in order[position + 1:]:
            b = rects[second]
            if b[1] > a[3]:
                break
            if b[0] <= a[2] and a[0] <= b[2]:
                parent[root(first)] = root(second)
    boxes = {}
    for index, rect in enumerate(rects):
        key = root(index)
        box = boxes.get(key, rect)
        boxes[key] = (min(box[0], rect[0]), min(box[1], rect[1]), max(box[2], rect[2]), max(box[3], rect[3]))
    return [boxes[root(index)] for index in range(len(rects))]


# Layout

def layout_shapes(def_path, library, layer, blocks, seen=()):
    """Every shape on the layer in the DEF's frame, with the routed shapes of placed blocks."""
    design = DefReader(def_path).run()
    if design.units != library.units:
        raise CheckError(f"{def_path} has {design.units} units a micron, the LEF {library.units}")
    wiring = Wiring(design, library, design.stream)
    shapes = []

    for special, nets in ((False, design.nets), (True, design.special)):
        for net in nets.values():
            widths = None
            if net.rule:
                rule = design.rules.get(net.rule)
                if rule is None:
                    raise CheckError(f"{def_path}: net {net.name} uses rule {net.rule}, which it does not define")
                widths = {name: values["WIDTH"] for name, values in rule.items()}
            kind = "supply" if special else "signal"
            for element in wiring.decode(net, special, widths):
                label = f"{kind} {element[0]}"
                for shape_layer, *rect in element_shapes(element):
                    if shape_layer == layer:
                        shapes.append((tuple(rect), label, net.name))

    pin_rects = []
    for name, pin in design.pins.items():
        for port in pin["ports"]:
            if port["place"] is None:
                continue
            x, y, orient = port["place"]
            for shape in port["shapes"]:
                if shape[0] == "VIA":
                    via = wiring.via(shape[1], 0)
                    for shape_layer, *rect in element_shapes(("via", via, x + shape[2], y + shape[3], orient, 0)):
                        if shape_layer == layer:
                            pin_rects.append((tuple(rect), "pin", name))
                elif shape[0] == layer:
                    pin_rects.append((orient_rect(shape[1:], orient, x, y), "pin", name))

    for kind, name, rects in design.fills:
        if kind == "LAYER" and name == layer:
            shapes.extend((rect, "fill", "fill") for rect in rects)
        elif kind == "VIA":
            via = wiring.via(name, 0)
            for x, y in rects:
                for shape_layer, *rect in element_shapes(("via", via, x, y, "N", 0)):
                    if shape_layer == layer:
                        shapes.append((tuple(rect), "fill", "fill"))

    for component, (master, place) in design.components.items():
        if place is None:
            raise CheckError(f"{def_path}: component {component} is not placed")
        x, y, orient, _ = place
        if master in blocks:
            if master in seen:
                raise CheckError(f"{def_path}: block {master} holds itself")
            block_die, block_shapes, block_pins = blocks[master]
            width, height = block_die[2] - block_die[0], block_die[3] - block_die[1]
            for rect, kind, owner in block_shapes + block_pins:
                local = (rect[0] - block_die[0], rect[1] - block_die[1], rect[2] - block_die[0],
                         rect[3] - block_die[1])
                shapes.append((place_rect(local, orient, width, height, x, y), f"block {kind}",
                               f"{component} ({master}) {owner}"))
            continue
        macro = library.macros.get(master)
        if macro is None:
            raise CheckError(f"{def_path}: no LEF and no routed DEF for master {master}")
        for pin in macro.pins.values():
            for shape_layer, *rect in pin.shapes:
                if shape_layer == layer:
                    shapes.append((place_rect(tuple(rect), orient, macro.width, macro.height, x, y), "macro pin",
                                   f"{component}/{pin.name}"))
        for shape_layer, *rect in macro.obstructions:
            if shape_layer == layer:
                shapes.append((place_rect(tuple(rect), orient, macro.width, macro.height, x, y),
                               "macro obstruction", component))
    return design, shapes, pin_rects


# Reserved tracks

def reserved_grid(design, layer_info, layer, every):
    """The reserved tracks from the DEF's TRACKS and the rule: every fifth track of the DEF's grid, counted
    from the die's bottom edge, which the grid must pass through. Edge points count, as the floorplan blocks
    them too. The DEF's blockages on the layer must match them one for one."""
    x1, y1, x2, y2 = design.die
    grids = [(start, count, step) for name, axis, start, count, step in design.tracks if name == layer and axis == "Y"]
    if len(grids) != 1:
        raise CheckError(f"the DEF has {len(grids)} Y track grids on {layer}, not one")
    start, count, step = grids[0]
    if (start - y1) % step:
        raise CheckError(f"the {layer} tracks from y {start} do not pass through the die's edge at {y1}")
    if step != layer_info.pitch:
        raise CheckError(f"the DEF's {layer} tracks are {step} apart, the LEF pitch is {layer_info.pitch}")
    period = every * step
    reserved = list(range(y1, y2 + 1, period))
    half = layer_info.width // 2
    corridor = lambda centre: (x1, max(centre - half, y1), x2, min(centre + half, y2))
    blocked = set()
    odd = []
    for kind, name, rect in design.blockages:
        if kind != "LAYER" or name != layer:
            continue
        centre = next((value for value in (rect[1] + half, rect[3] - half, y1, y2) if corridor(value) == rect), None)
        if centre is None or centre not in reserved:
            odd.append(rect)
        else:
            blocked.add(centre)
    return reserved, period, blocked, odd


# Check

def check_level(args):
    library = Library(1000)
    for path in [args.tech_lef] + args.lef:
        library.read(path)
    layer = args.layer
    layer_info = library.layers.get(layer)
    if layer_info is None or layer_info.kind != "ROUTING" or not layer_info.width or not layer_info.pitch:
        raise CheckError(f"{args.tech_lef} gives no routing layer {layer} with a width and pitch")
    if layer_info.direction != "HORIZONTAL":
        raise CheckError(f"{layer} is not horizontal")
    if layer_info.min_spacing() is None:
        raise CheckError(f"{layer} has no spacing rule")

    blocks = {}
    for master, path in args.block:
        block_design, block_shapes, block_pins = layout_shapes(path, library, layer, {}, (master,))
        if block_design.name != master:
            raise CheckError(f"{path} holds design {block_design.name}, not {master}")
        blocks[master] = (block_design.die, block_shapes, block_pins)
    design, shapes, pin_rects = layout_shapes(args.def_path, library, layer, blocks)
    die = design.die
    abstract = Abstract(args.abstract, design.name, layer, design.units)
    if abstract.size != (die[2] - die[0], die[3] - die[1]):
        raise CheckError(f"the abstract's size {abstract.size} is not the DEF's die {die}")
    if args.plain:
        plain = Abstract(args.plain, design.name, layer, design.units)
        if plain.rest != abstract.rest:
            changed = next(index for index, (a, b) in enumerate(zip(plain.rest, abstract.rest)) if a != b) \
                if len(plain.rest) == len(abstract.rest) else min(len(plain.rest), len(abstract.rest))
            raise CheckError(f"the abstract differs from {args.plain} outside the {layer} obstruction, first at "
                             f"statement {changed}")

    shift = lambda rect: (rect[0] + die[0], rect[1] + die[1], rect[2] + die[0], rect[3] + die[1])
    plain_rects = [shift(rect) for rect, rule in abstract.obstructions if rule is None]
    ruled = [(shift(rect), rule) for rect, rule in abstract.obstructions if rule is not None]
    abstract_pins = [shift(rect) for rect in abstract.pins]
    reserved, period, blocked, odd = reserved_grid(design, layer_info, layer, args.every)
    wire = layer_info.width
    half = wire // 2
    spacing = layer_info.spacing
    widest = max([value for _, row in layer_info.table for value in row] + list(layer_info.spacings))
    misses = defaultdict(list)
    um = lambda value: f"{value / design.units:.3f}"
    box = lambda rect: f"({um(rect[0])}, {um(rect[1])})-({um(rect[2])}, {um(rect[3])})"

    for centre in sorted(set(reserved) - blocked):
        misses["grid"].append(f"the reserved track at y {um(centre)} has no {layer} blockage in the DEF")
    for rect in odd:
        misses["grid"].append(f"the {layer} blockage {box(rect)} is not a reserved track's corridor")

    def nearby(rect, reach):
        first = max(0, math.ceil((rect[1] - half - reach - die[1]) / period))
        last = math.floor((rect[3] + half + reach - die[1]) / period)
        return [die[1] + index * period for index in range(first, last + 1) if die[1] + index * period <= die[3]]

    # Each track against the abstract's shapes
    closed = {}
    widths = merged_boxes(plain_rects)
    candidates = [(rect, min(group[2] - group[0], group[3] - group[1]), "obstruction")
                  for rect, group in zip(plain_rects, widths)]
    candidates += [(rect, rule, f"obstruction of design rule width {um(rule)}") for rect, rule in ruled]
    candidates += [(rect, min(rect[2] - rect[0], rect[3] - rect[1]), "pin") for rect in abstract_pins]
    for rect, width, kind in candidates:
        run = min(rect[2], die[2]) - max(rect[0], die[0])
        if run <= 0:
            continue
        required = spacing(max(width, wire), run)
        for centre in nearby(rect, widest):
            distance = gap_y(rect, centre - half, centre + half)
            if distance < required and centre not in closed:
                closed[centre] = (f"the track at y {um(centre)} is closed: {kind} {box(rect)} is "
                                  f"{um(max(distance, 0))} um from a {um(wire)} um wire on it, under {um(required)}"
                                  if distance >= 0 else
                                  f"the track at y {um(centre)} is closed: {kind} {box(rect)} lies on it")
    misses["closed"] = [closed[centre] for centre in sorted(closed)]

    # Each shape of the layout against the abstract
    bands = defaultdict(list)
    for rect in plain_rects + [rect for rect, _ in ruled]:
        for band in range((rect[1] - die[1]) // period, (rect[3] - die[1]) // period + 1):
            bands[band].append(rect)
    plain_bands = defaultdict(list)
    for rect in plain_rects:
        for band in range((rect[1] - die[1]) // period, (rect[3] - die[1]) // period + 1):
            plain_bands[band].append(rect)
    covered = 0
    everything = shapes + pin_rects
    for rect, kind, owner in everything:
        span = range((rect[1] - die[1]) // period, (rect[3] - die[1]) // period + 1)
        cover = [other for band in span for other in bands.get(band, ())]
        is_pin = kind == "pin"
        if union_holds(rect, cover) or (is_pin and union_holds(rect, abstract_pins)):
            covered += 1
        else:
            misses["uncovered"].append(f"{kind} of {owner} {box(rect)} is not under the abstract's obstruction")
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        run = rect[2] - rect[0]
        required = spacing(max(width, wire), run)
        for centre in nearby(rect, widest):
            distance = gap_y(rect, centre - half, centre + half)
            if distance < 0:
                misses["near"].append(f"{kind} of {owner} {box(rect)} lies on the reserved track at y {um(centre)}")
            elif distance < required:
                misses["near"].append(f"{kind} of {owner} {box(rect)} is {um(distance)} um from the reserved track "
                                      f"at y {um(centre)}, under {um(required)}")
        if is_pin or union_holds(rect, [other for band in span for other in plain_bands.get(band, ())]):
            continue
        for other, rule in ruled:
            if other[0] < rect[2] and rect[0] < other[2] and other[1] < rect[3] and rect[1] < other[3] \
                    and required > spacing(max(rule, wire), run):
                misses["stand-in"].append(f"{kind} of {owner} {box(rect)} needs {um(required)} um but lies under "
                                          f"an obstruction of design rule width {um(rule)}")
                break

    return {"level": design.name, "reserved": len(reserved), "open": len(reserved) - len(closed),
            "covered": covered, "shapes": len(everything), "misses": misses, "units": design.units,
            "period": period, "first": reserved[0], "last": reserved[-1], "plain": len(plain_rects),
            "ruled": len(ruled), "kinds": count_kinds(everything)}


def count_kinds(shapes):
    counts = defaultdict(int)
    for _, kind, _ in shapes:
        counts[kind] += 1
    return ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name for the report line")
    parser.add_argument("--abstract", required=True, help="the hand-off abstract LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the masters the DEF places")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MASTER", "DEF"),
                        help="a placed block whose own routed DEF gives its shapes")
    parser.add_argument("--plain", help="the flow's abstract, which must match outside the layer's obstruction")
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("--every", type=int, default=5)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    try:
        for path in [args.abstract, args.def_path, args.tech_lef] + args.lef + [path for _, path in args.block]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        result = check_level(args)
    except (CheckError, IndexError, KeyError, ValueError, StopIteration) as error:
        if not isinstance(error, CheckError):
            error = f"cannot read the inputs ({type(error).__name__}: {error})"
        lines.append(f"{args.level:<9} FAIL  error: {error}")
        status = 2
    else:
        misses = result["misses"]
        count = sum(len(items) for items in misses.values())
        verdict = "FAIL" if count else "PASS"
        lines.append(f"{args.level:<9} reserved {result['reserved']:4d}  open {result['open']:4d}  "
                     f"shapes covered {result['covered']}/{result['shapes']}  {verdict}")
        units = result["units"]
        lines.append(f"  tracks every {result['period'] / units:g} um from y {result['first'] / units:g} to "
                     f"{result['last'] / units:g}; abstract {args.layer} obstruction of {result['plain']} plain and "
                     f"{result['ruled']} design-rule-width rectangles")
        lines.append(f"  {args.layer} shapes of the layout: {result['kinds']}")
        for kind, items in misses.items():
            for item in items[:args.worst]:
                lines.append(f"miss: {item}")
            if len(items) > args.worst:
                lines.append(f"miss: and {len(items) - args.worst} more of this kind")
        status = 1 if count else 0
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    print(lines[0])
    for line in lines[1:]:
        if line.startswith("miss:"):
            print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())

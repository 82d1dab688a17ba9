#!/usr/bin/env python3
"""Hold the supply grid's DC currents to the technology LEF's limits."""

import argparse
import collections
import csv
import glob
import math
import os
import re
import sys

BIN = 10000


# Technology and cell views
def read_tech(path, scale):
    layers = []
    kinds = {}
    limits = {}
    with open(path) as lef:
        text = lef.read()
    for found in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = found.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append(name)
        kinds[name] = kind.group(1)
        body = re.sub(r"#.*", "", body)
        rule = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);(\s*TABLEENTRIES\s+([^;]*);)?", body)
        if not rule:
            continue
        words = rule.group(1).split()
        if words[0] in ("WIDTH", "CUTAREA"):
            keys = [float(value) for value in words[1:]]
            values = [float(value) for value in rule.group(3).split()]
            limits[name] = (words[0], list(zip(keys, values)))
        else:
            limits[name] = (None, [(0.0, float(words[0]))])
    vias = {}
    # The kit writes the keyword as "Via".
    for found in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        via = via_from_rects(read_layer_rects(found.group(2), scale), kinds)
        if via:
            vias[found.group(1)] = via
    return layers, kinds, limits, vias


def read_layer_rects(body, scale):
    rects = collections.defaultdict(list)
    layer = None
    for words in (statement.split() for statement in body.split(";")):
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            words = words[2:]
        if words[:1] == ["RECT"] and layer:
            values = [round(float(value) * scale) for value in words[-4:]]
            rects[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                 max(values[0], values[2]), max(values[1], values[3])))
    return rects


def via_from_rects(rects, kinds):
    cut = [layer for layer in rects if kinds.get(layer) == "CUT"]
    metals = [layer for layer in rects if kinds.get(layer) == "ROUTING"]
    if len(cut) != 1 or len(metals) != 2:
        return None
    return {"cut": cut[0], "cuts": len(rects[cut[0]]),
            "rects": {layer: bounding(rects[layer]) for layer in rects}}


def bounding(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def read_supply_pins(paths, scale):
    masters = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for found in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = found.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                shapes = collections.defaultdict(list)
                for port in re.findall(r"PORT(.*?)END", pin.group(2), re.S):
                    for layer, rects in read_layer_rects(port, scale).items():
                        shapes[layer] += rects
                pins[pin.group(1)] = shapes
            masters[name] = {
                "size": (round(float(size.group(1)) * scale), round(float(size.group(2)) * scale)) if size else (0, 0),
                "origin": (round(float(origin.group(1)) * scale), round(float(origin.group(2)) * scale)) if origin else (0, 0),
                "pins": pins,
            }
    return masters


def place(rect, x, y, orient, size):
    width, height = size
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    (x0, y0), (x1, y1) = corners
    return (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))


# Routed DEF
def read_def(content, nets, kinds, lef_vias, masters):
    vias = dict(lef_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", content, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if len(words) < 2:
            continue
        if "VIARULE" in words:
            vias[words[1]] = generated_via(words)
        else:
            rects = collections.defaultdict(list)
            for layer, *values in re.findall(r"RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                rects[layer].append(tuple(int(value) for value in values))
            vias[words[1]] = via_from_rects(rects, kinds)

    grid = {net: {"shapes": collections.defaultdict(list), "vias": [], "pins": [], "members": set()} for net in nets}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", content, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in grid:
            continue
        net = grid[words[1]]
        net["members"] = set(re.findall(r"\( \* (\S+) \)", statement))
        read_wiring(words, net, vias)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        found = re.search(r"\+ NET (\S+)", statement)
        if not found or found.group(1) not in grid:
            continue
        net = grid[found.group(1)]
        for port in re.split(r"\+ PORT", statement):
            at = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not at:
                continue
            x, y, orient = int(at.group(1)), int(at.group(2)), at.group(3)
            for layer, *values in re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?(?:SPACING \d+ |DESIGNRULEWIDTH \d+ )?"
                                             r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                rect = place(tuple(int(value) for value in values), x, y, orient, (0, 0))
                net["shapes"][layer].append((rect, "pin"))
                net["pins"].append((layer, rect))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S)
    missing = set()
    for statement in section.group(1).split(";"):
        found = re.search(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not found:
            continue
        instance, master, x, y, orient = found.groups()
        if master not in masters:
            missing.add(master)
            continue
        view = masters[master]
        for net in grid.values():
            for pin, shapes in view["pins"].items():
                if pin not in net["members"]:
                    continue
                for layer, rects in shapes.items():
                    for rect in rects:
                        moved = (rect[0] + view["origin"][0], rect[1] + view["origin"][1],
                                 rect[2] + view["origin"][0], rect[3] + view["origin"][1])
                        net["shapes"][layer].append((place(moved, int(x), int(y), orient, view["size"]),
                                                     "cell " + instance.replace("\\", "") + " " + pin))
    return grid, vias, missing


def generated_via(words):
    def values(key, count):
        start = words.index(key) + 1
        return [int(value) for value in words[start:start + count]]

    cut_x, cut_y = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    below_x, below_y, above_x, above_y = values("ENCLOSURE", 4)
    rows, columns = values("ROWCOL", 2) if "ROWCOL" in words else (1, 1)
    origin_x, origin_y = values("ORIGIN", 2) if "ORIGIN" in words else (0, 0)
    shift = values("OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2

    def box(dx, dy, extra_x, extra_y):
        return (round(origin_x + dx - half_x - extra_x), round(origin_y + dy - half_y - extra_y),
                round(origin_x + dx + half_x + extra_x), round(origin_y + dy + half_y + extra_y))

    return {"cut": cut, "cuts": rows * columns,
            "rects": {bottom: box(shift[0], shift[1], below_x, below_y), cut: box(0, 0, 0, 0),
                      top: box(shift[2], shift[3], above_x, above_y)}}


def read_wiring(words, net, vias):
    position = words.index("+")
    layer = None
    width = 0
    points = []
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            position += 2 if word == "SHIELD" else 1
            layer, width = words[position], int(words[position + 1])
            points = []
            position += 2
        elif word == "RECT":
            layer = words[position + 1]
            if words[position + 2] == "+":
                position += 3
            values = [int(words[position + offset]) for offset in (3, 4, 7, 8)]
            net["shapes"][layer].append(((values[0], values[1], values[2], values[3]), "wire"))
            position += 10
        elif word == "POLYGON":
            layer = words[position + 1]
            end = position + 2
            corners = []
            while end < len(words) and words[end] == "(":
                corners.append((int(words[end + 1]), int(words[end + 2])))
                end += 4
            net["shapes"][layer].append((bounding([(x, y, x, y) for x, y in corners]), "wire"))
            position = end
        elif word == "VIA":
            name = words[position + 1]
            position += 2
            if words[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                position += 1
            while position < len(words) and words[position] == "(":
                add_via(net, vias, name, int(words[position + 1]), int(words[position + 2]))
                position += 4
        elif word == "(":
            x, y = words[position + 1], words[position + 2]
            extension = None
            end = position + 3
            if words[end] != ")":
                extension = int(words[end])
                end += 1
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            if points:
                add_segment(net, layer, width, points[-1], (x, y), extension)
            points.append((x, y))
            position = end + 1
        elif word in vias and points:
            count = (1, 1, 0, 0)
            if words[position + 1:position + 2] == ["DO"]:
                count = tuple(int(words[position + offset]) for offset in (2, 4, 6, 7))
                position += 7
            for column in range(count[0]):
                for row in range(count[1]):
                    add_via(net, vias, word, points[-1][0] + column * count[2], points[-1][1] + row * count[3])
            position += 1
        else:
            position += 1


# Special wires carry no end extension unless the DEF gives one.
def add_segment(net, layer, width, start, end, extension):
    half = width // 2
    reach = extension or 0
    if start[1] == end[1]:
        rect = (min(start[0], end[0]) - reach, start[1] - half, max(start[0], end[0]) + reach, start[1] + half)
    else:
        rect = (start[0] - half, min(start[1], end[1]) - reach, start[0] + half, max(start[1], end[1]) + reach)
    net["shapes"][layer].append((rect, "wire"))


def add_via(net, vias, name, x, y):
    via = vias.get(name)
    if via is None:
        raise SystemExit(f"via {name} has no definition with one cut layer")
    net["vias"].append((name, x, y))
    for layer, rect in via["rects"].items():
        if layer != via["cut"]:
            net["shapes"][layer].append(((x + rect[0], y + rect[1], x + rect[2], y + rect[3]), "via " + name))


# Shape lookup
def bins_of(rect, margin=0):
    for bin_x in range((rect[0] - margin) // BIN, (rect[2] + margin) // BIN + 1):
        for bin_y in range((rect[1] - margin) // BIN, (rect[3] + margin) // BIN + 1):
            yield bin_x, bin_y


def build_index(shapes):
    index = {}
    for layer, items in shapes.items():
        table = collections.defaultdict(list)
        for number, (rect, _) in enumerate(items):
            for key in bins_of(rect):
                table[key].append(number)
        index[layer] = table
    return index


def inside(rect, point, tolerance=1):
    return rect[0] - tolerance <= point[0] <= rect[2] + tolerance and rect[1] - tolerance <= point[1] <= rect[3] + tolerance


def holders(net, index, layer, point):
    table = index.get(layer, {})
    return [number for number in table.get((point[0] // BIN, point[1] // BIN), ())
            if inside(net["shapes"][layer][number][0], point)]


def across(rect, start, end):
    if start[1] == end[1]:
        return rect[3] - rect[1]
    if start[0] == end[0]:
        return rect[2] - rect[0]
    return min(rect[2] - rect[0], rect[3] - rect[1])


def narrowest_cover(net, index, layer, start, end):
    """Narrowest cross-section along a resistor that crosses several shapes, as between the
    supply pins of two abutting cells, or None where it leaves the metal."""
    table = index.get(layer, {})
    span = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    pieces = []
    for number in {number for key in bins_of(span) for number in table.get(key, ())}:
        rect, owner = net["shapes"][layer][number]
        interval = clip(rect, start, end)
        if interval:
            pieces.append((interval, across(rect, start, end), owner))
    cuts = sorted({0.0, 1.0} | {value for (low, high), _, _ in pieces for value in (low, high) if 0 < value < 1})
    narrowest = None
    for low, high in zip(cuts, cuts[1:]):
        middle = (low + high) / 2
        covering = [(width, owner) for (first, last), width, owner in pieces if first <= middle <= last]
        if not covering:
            return None, None
        widest = max(covering)
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


def clip(rect, start, end, tolerance=1):
    low, high = 0.0, 1.0
    for axis in (0, 1):
        delta = end[axis] - start[axis]
        lower, upper = rect[axis] - tolerance, rect[axis + 2] + tolerance
        if delta == 0:
            if not lower <= start[axis] <= upper:
                return None
            continue
        first, last = (lower - start[axis]) / delta, (upper - start[axis]) / delta
        low, high = max(low, min(first, last)), min(high, max(first, last))
    return (low, high) if low < high else None


# Limits
def limit_of(limits, layer, measure):
    rule = limits.get(layer)
    if rule is None:
        return None
    value = rule[1][0][1]
    for key, entry in rule[1]:
        if measure >= key:
            value = entry
    return value


def analyse(net, path, layers, kinds, limits, vias, scale, derate):
    index = build_index(net["shapes"])
    via_table = collections.defaultdict(list)
    for number, (name, x, y) in enumerate(net["vias"]):
        via = vias[name]
        for key in bins_of(shifted(via["rects"][via["cut"]], x, y)):
            via_table[(via["cut"], key[0], key[1])].append(number)
    metals = [layer for layer in layers if kinds[layer] == "ROUTING"]

    segments = collections.Counter()
    matched = collections.Counter()
    unmatched = []
    worst = {}
    violations = []
    via_current = collections.defaultdict(float)
    pin_feed = collections.defaultdict(float)
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if not header or len(header) < 7:
            raise SystemExit(f"{path} holds no current table")
        for row in rows:
            try:
                first = (row[0], round(float(row[1]) * scale), round(float(row[2]) * scale))
                second = (row[3], round(float(row[4]) * scale), round(float(row[5]) * scale))
                current = abs(float(row[6])) * 1000
            except (IndexError, ValueError):
                segments["?"] += 1
                unmatched.append(("?", row))
                continue
            if first[0] == second[0]:
                layer = first[0]
                segments[layer] += 1
                start, end = first[1:], second[1:]
                shared = set(holders(net, index, layer, start)) & set(holders(net, index, layer, end))
                if shared:
                    width, _, owner = max((across(net["shapes"][layer][number][0], start, end),
                                           not net["shapes"][layer][number][1].startswith("cell"),
                                           net["shapes"][layer][number][1]) for number in shared)
                else:
                    width, owner = narrowest_cover(net, index, layer, start, end)
                    if width is None:
                        unmatched.append((layer, row))
                        continue
                matched[layer] += 1
                width /= scale
                density = current / width
                limit = limit_of(limits, layer, width)
                where = ((start[0] + end[0]) / 2 / scale, (start[1] + end[1]) / 2 / scale)
                group = "pins" if owner.startswith("cell ") else "grid"
                record(worst, violations, (layer, group), density, limit, derate, where,
                       f"{density:.4f} mA/um, {current:.4f} mA over {width:.3f} um ({owner})")
            else:
                low, high = sorted((first, second), key=lambda node: layers.index(node[0]) if node[0] in layers else -1)
                if low[0] not in metals or high[0] not in metals or metals.index(high[0]) != metals.index(low[0]) + 1:
                    segments["?"] += 1
                    unmatched.append(("?", row))
                    continue
                cut = layers[layers.index(low[0]) + 1]
                segments[cut] += 1
                number = landing(net, index, via_table, vias, cut, low, high)
                if number is None:
                    unmatched.append((cut, row))
                    continue
                matched[cut] += 1
                via_current[number] += current
                for pin_number, (layer, rect) in enumerate(net["pins"]):
                    if layer == high[0] and inside(rect, high[1:]):
                        pin_feed[pin_number] += current

    for number, current in via_current.items():
        name, x, y = net["vias"][number]
        via = vias[name]
        cut_rect = via["rects"][via["cut"]]
        area = (cut_rect[2] - cut_rect[0]) * (cut_rect[3] - cut_rect[1]) / scale / scale
        per_cut = current / via["cuts"]
        limit = limit_of(limits, via["cut"], area / via["cuts"])
        record(worst, violations, (via["cut"], "grid"), per_cut, limit, derate, (x / scale, y / scale),
               f"{per_cut:.4f} mA a cut, {current:.4f} mA over {via['cuts']} cuts ({name})")

    idle = collections.Counter(vias[name]["cut"] for number, (name, _, _) in enumerate(net["vias"])
                               if number not in via_current)
    placed = collections.Counter(vias[name]["cut"] for name, _, _ in net["vias"])

    bounds = []
    for number, current in sorted(pin_feed.items()):
        layer, rect = net["pins"][number]
        width = min(rect[2] - rect[0], rect[3] - rect[1]) / scale
        limit = limit_of(limits, layer, width)
        ratio = current / width / (limit * derate) if limit else math.inf
        bounds.append((ratio, layer, rect, current, width))
    return segments, matched, unmatched, worst, violations, bounds, placed, idle


def record(worst, violations, key, density, limit, derate, where, text):
    if limit is None:
        violations.append((key[0], math.inf, where, text + ", no limit in the LEF"))
        return
    ratio = density / (limit * derate)
    if key not in worst or ratio > worst[key][0]:
        worst[key] = (ratio, where, text)
    if ratio > 1:
        violations.append((key[0], ratio, where, text))


def landing(net, index, via_table, vias, cut, low, high):
    """The nearest via of the cut layer whose metals touch both nodes' shapes. The solver
    may tie a via to a node some microns from its cuts."""
    low_shapes = [net["shapes"][low[0]][number][0] for number in holders(net, index, low[0], low[1:])]
    high_shapes = [net["shapes"][high[0]][number][0] for number in holders(net, index, high[0], high[1:])]
    if not low_shapes or not high_shapes:
        return None
    middle = ((low[1] + high[1]) // 2, (low[2] + high[2]) // 2)
    best = None
    for key in bins_of((middle[0], middle[1], middle[0], middle[1]), BIN):
        for number in via_table.get((cut, key[0], key[1]), ()):
            name, x, y = net["vias"][number]
            rects = vias[name]["rects"]
            bottom = [layer for layer in rects if layer == low[0]]
            top = [layer for layer in rects if layer == high[0]]
            if not bottom or not top:
                continue
            bottom_rect = shifted(rects[low[0]], x, y)
            top_rect = shifted(rects[high[0]], x, y)
            if not any(touch(bottom_rect, shape) for shape in low_shapes):
                continue
            if not any(touch(top_rect, shape) for shape in high_shapes):
                continue
            cuts = shifted(rects[cut], x, y)
            distance = math.hypot(max(cuts[0] - middle[0], 0, middle[0] - cuts[2]),
                                  max(cuts[1] - middle[1], 0, middle[1] - cuts[3]))
            if best is None or distance < best[0]:
                best = (distance, number)
    return None if best is None else best[1]


def shifted(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--currents", required=True, help="directory of the drop analysis' <net>.current.csv files")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="cell and macro LEFs or patterns, for supply pins")
    parser.add_argument("--derate", type=float, default=1.0, help="factor on every LEF limit")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    inputs = [args.def_file, args.tech_lef] + [os.path.join(args.currents, f"{net}.current.csv") for net in args.nets]
    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    absent = [path for path in inputs if not os.path.isfile(path)]
    absent += [pattern for pattern in args.lef if not glob.glob(pattern)]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    failed = bool(absent)
    for path in absent:
        say(f"FAIL  missing input {path}")
    try:
        failed = failed or judge(args, lefs, say)
    except SystemExit as error:
        say(f"FAIL  {error}")
        failed = True
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


def judge(args, lefs, say):
    with open(args.def_file) as text:
        content = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", content)
    if not units:
        raise SystemExit(f"{args.def_file} has no UNITS")
    scale = int(units.group(1))
    layers, kinds, limits, lef_vias = read_tech(args.tech_lef, scale)
    masters = read_supply_pins(lefs, scale)
    grid, vias, missing = read_def(content, args.nets, kinds, lef_vias, masters)

    say(f"DEF       {args.def_file}")
    say(f"currents  {args.currents}")
    say(f"limits    {args.tech_lef}, DCCURRENTDENSITY AVERAGE of each layer, times {args.derate:g}")
    tables = [layer for layer, rule in limits.items() if rule[0]]
    say(f"          Width or cut-area tables: {', '.join(tables) if tables else 'none, one value a layer'}.")
    say("          Metals are judged in mA per um of width and cuts in mA per cut, as the SG13G2 Process")
    say("          Specification (Maximum Current Densities) states them. LEF would read a cut layer's value")
    say("          per um2. The limits hold for 11 years at 105 C, while the slow corner is at 125 C, where")
    say("          they would be lower. No derating is applied unless one is given.")
    if missing:
        say(f"          masters without a LEF view, so without supply pins: {', '.join(sorted(missing))}")

    failed = bool(missing)
    for net_name in args.nets:
        path = os.path.join(args.currents, f"{net_name}.current.csv")
        net = grid[net_name]
        if not net["shapes"]:
            say(f"FAIL  {net_name}: no special wiring in the DEF")
            failed = True
            continue
        segments, matched, unmatched, worst, violations, bounds, placed, idle = analyse(
            net, path, layers, kinds, limits, vias, scale, args.derate)
        say()
        say(f"{net_name}: {sum(matched.values())} of {sum(segments.values())} resistors matched to the DEF")
        say(f"  {'layer':10} {'resistors':>9} {'matched':>8} {'vias':>6} {'unfed':>6} {'limit':>6} {'ratio':>6}  "
            f"{'worst at (um)':22} what")
        for layer in [layer for layer in layers if layer in segments] + (["?"] if "?" in segments else []):
            limit = limit_of(limits, layer, math.inf)
            columns = (f"  {layer:10} {segments[layer]:9} {matched[layer]:8} "
                       f"{placed.get(layer, '') if kinds.get(layer) == 'CUT' else '':>6} "
                       f"{idle.get(layer, '') if kinds.get(layer) == 'CUT' else '':>6} "
                       f"{'' if limit is None else f'{limit * args.derate:g}':>6}")
            if (layer, "grid") not in worst and (layer, "pins") not in worst:
                say(f"{columns} {'-':>6}")
            for group in ("grid", "pins"):
                if (layer, group) in worst:
                    ratio, where, text = worst[(layer, group)]
                    say(f"{columns} {ratio:6.3f}  {f'({where[0]:.2f}, {where[1]:.2f})':22} {text}")
                    columns = f"  {'  pins':10} {'':9} {'':8} {'':6} {'':6} {'':6}"
        for layer in sorted({layer for _, layer, _, _, _ in bounds}, key=layers.index):
            straps = [item for item in bounds if item[1] == layer]
            ratio, _, rect, current, width = max(straps)
            say(f"  {layer}: {len(straps)} supply pin shapes are sources in the drop analysis, so their own current is")
            say(f"    not solved. The vias into the worst, ({rect[0] / scale:.2f}, {rect[1] / scale:.2f}) "
                f"({rect[2] / scale:.2f}, {rect[3] / scale:.2f}), carry {current:.3f} mA, which bounds it at "
                f"{current / width:.4f} mA/um (ratio {ratio:.3f}).")
            violations += [(layer, item[0], (item[2][0] / scale, item[2][1] / scale), "bound on a supply pin shape")
                           for item in straps if item[0] > 1]
        for layer, ratio, where, text in sorted(violations, key=lambda item: -item[1]):
            say(f"  VIOLATION {layer} ratio {ratio:.3f} at ({where[0]:.3f}, {where[1]:.3f}): {text}")
        if unmatched:
            say(f"  FAIL  {len(unmatched)} resistors match no DEF shape or via, for example:")
            for layer, row in unmatched[:12]:
                say(f"    {layer}: {' '.join(row)}")
        if idle:
            say(f"  FAIL  {sum(idle.values())} DEF vias take no current, so the analysis did not solve this DEF")
        failed |= bool(violations) or bool(unmatched) or bool(idle) or not segments
    say()
    say("FAIL" if failed else "PASS")
    return failed


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Plan of a metal-only ECO on a routed level: which spare cells take the
changed pins, and what is left of the released nets that lose them.

The changed pins come from flow/eco/changed_registers.py, run on the released
routed netlist and the synthesis of the patched RTL. Each changed pin's new
cone is evaluated in the patched netlist. A cone that is a constant is taken
from the open output of a spare cell whose tied-low inputs give that value:
a released net that carries the constant would have to be routed again
whole to take another load, while a spare's output starts a net of its own.
A cone with logic in it is not mapped here and stops the plan.

The released nets that lose a pin keep every wire but the branches that led
only to it. The DEF's wires are cut into pieces (one segment, via or patch
each), pieces that touch make a graph, and pieces that end in nothing but
the lost pin are taken off until a junction or a kept pin is reached.

    metal_plan.py --changed changed.json --patched synth.v --def final.def
        --lef tech.lef --lef cells.lef --cells cells.v --liberty typ.lib
        --layers Metal1,Via1,Metal2,Via2,Metal3
        --out plan.tcl --report plan.rpt
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))

from changed_registers import Evaluator, Support, compile_function, read_liberty  # noqa: E402
from netlist import Design, NetlistError, read_cell_ports, read_netlist  # noqa: E402

# A spare that already takes a changed pin takes another of the same value
# if it lies no more than this much farther than the nearest free one, in um
SHARE_REACH = 25.0
# Loads a spare output may take
MOST_LOADS = 4
# A released constant net takes a pin if its wire passes within the reach
# given, in um, and keeps within the kit's fanout limit. The reach is 0 by
# default: the router routes such a net anew to join the pin, and on the
# lane of release 1.2 that moved Metal4 and Metal5 wires of net110.
MOST_RELEASED_LOADS = 8
# Spares offered to the layout stage for each changed pin, nearest first,
# for when the nearest can't be reached without moving released wires
CANDIDATES = 6
# Ports that the released netlist has and synthesis doesn't drive alike
SCAN_PORTS = re.compile(r"^scan_out\[\d+\]$")


class PlanError(Exception):
    pass


def plain(name):
    """An instance or net name as DEF, Verilog and Tcl can all match it."""
    return name.lstrip("\\").replace("\\", "").strip()


# LEF

def read_lef(paths):
    widths, vias, cells = {}, {}, {}
    layer = cell = pin = None
    in_port = False
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and cell is None and len(words) == 2:
                    layer = words[1]
                elif words[0] == "WIDTH" and layer and cell is None:
                    widths.setdefault(layer, float(words[1]))
                elif words[0] == "END" and len(words) == 2 and words[1] == layer and cell is None:
                    layer = None
                elif words[0] == "VIA" and len(words) >= 2 and cell is None:
                    vias[words[1]] = []
                    layer = None
                elif words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {"size": None, "pins": {}}
                elif cell and words[0] == "SIZE":
                    cells[cell]["size"] = (float(words[1]), float(words[3]))
                elif cell and words[0] == "PIN":
                    pin = words[1]
                    cells[cell]["pins"][pin] = []
                elif cell and pin and words[0] == "PORT":
                    in_port = True
                    port_layer = None
                elif cell and pin and in_port and words[0] == "LAYER":
                    port_layer = words[1]
                elif cell and pin and in_port and words[0] == "RECT":
                    x0, y0, x1, y1 = map(float, words[1:5])
                    cells[cell]["pins"][pin].append((port_layer, (x0, y0, x1, y1)))
                elif cell and pin and in_port and words[0] == "END":
                    in_port = False
                elif cell and pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif cell and words[0] == "END" and len(words) == 2 and words[1] == cell:
                    cell = None
    return widths, cells


# DEF

def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    components = {}
    for match in re.finditer(r"- (\S+) (\S+)((?:(?!;).)*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             text[start:end], re.S):
        components[plain(match.group(1))] = (match.group(2), int(match.group(5)), int(match.group(6)),
                                             match.group(7))
    start, end = text.index("\nNETS"), text.index("END NETS")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        name = plain(match.group(1))
        head = statement.split("+ ROUTED")[0]
        pins = [(plain(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = {"pins": pins, "statement": statement}
    return units, components, nets


def net_pieces(name, net):
    """The wire pieces of a net, read when first asked for."""
    if "pieces" not in net:
        pieces = []
        if "+ ROUTED" in net["statement"]:
            body = net["statement"].split("+ ROUTED", 1)[1]
            body = re.split(r"\+ (?!ROUTED)", body)[0]
            for part in re.split(r"\bNEW\b", body):
                piece = read_piece(part.strip(), name)
                if piece:
                    pieces.append(piece)
        net["pieces"] = pieces
    return net["pieces"]


def read_piece(text, net):
    """One NEW statement: a segment, a via or a patch."""
    if not text:
        return None
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    if len(words) > 1 and words[1] == "TAPER":
        del words[1]
    points = []
    rest = []
    index = 1
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            points.append(words[index + 1:close])
            index = close + 1
        else:
            rest.append(words[index])
            index += 1
    if rest and rest[0] == "RECT":
        values = [int(v) for point in points for v in point]
        x, y = values[0], values[1]
        return {"kind": "rect", "layer": layer, "at": (x, y), "rect": tuple(values[2:6]), "text": text}
    if len(points) == 1 and len(rest) == 1:
        x, y = int(points[0][0]), int(points[0][1])
        return {"kind": "via", "layer": layer, "at": (x, y), "via": rest[0], "text": text}
    if len(points) == 2 and not rest and all(len(p) == 2 for p in points):
        x0, y0 = int(points[0][0]), int(points[0][1])
        x1 = x0 if points[1][0] == "*" else int(points[1][0])
        y1 = y0 if points[1][1] == "*" else int(points[1][1])
        return {"kind": "segment", "layer": layer, "from": (x0, y0), "to": (x1, y1), "text": text}
    raise PlanError(f"net {net}: wire statement '{text}' is not a plain segment, via or patch")


ORIENTS = ("N", "S", "FN", "FS")


def place_rect(rect, size, x, y, orient, units):
    """A LEF rectangle of a cell placed at (x, y) in DEF units."""
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise PlanError(f"orientation {orient} is not handled")
    return (x + round(box[0] * units), y + round(box[1] * units), x + round(box[2] * units), y + round(box[3] * units))


# Wire pieces as shapes, and their contacts

LAYER_ORDER = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def via_layers(piece):
    """The two metal layers of a via, from its bottom layer."""
    index = LAYER_ORDER.index(piece["layer"])
    return LAYER_ORDER[index], LAYER_ORDER[index + 2]


def shapes(piece, widths, units):
    """(layer, box) shapes of a piece in DEF units, for contact tests."""
    if piece["kind"] == "segment":
        half = round(widths[piece["layer"]] * units / 2)
        (x0, y0), (x1, y1) = piece["from"], piece["to"]
        return [(piece["layer"], (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))]
    if piece["kind"] == "rect":
        x, y = piece["at"]
        dx0, dy0, dx1, dy1 = piece["rect"]
        return [(piece["layer"], (x + dx0, y + dy0, x + dx1, y + dy1))]
    x, y = piece["at"]
    return [(layer, (x, y, x, y)) for layer in via_layers(piece)]


def piece_layers(piece):
    """Mask layers that a piece draws on."""
    if piece["kind"] == "via":
        bottom, top = via_layers(piece)
        return {bottom, LAYER_ORDER[LAYER_ORDER.index(bottom) + 1], top}
    return {piece["layer"]}


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def prune(net, pieces, kept_pins, lost_pins, widths, units, stub=False):
    """Indices of the pieces that stay once the lost pins are gone. Pieces
    on a lost pin go, then whatever dangles behind them, unless the net takes
    a new pin close by (stub), when the router goes on from what is left."""
    boxes = [shapes(piece, widths, units) for piece in pieces]
    neighbours = [set() for _ in pieces]
    for i in range(len(pieces)):
        for j in range(i + 1, len(pieces)):
            if any(la == lb and touch(ba, bb) for la, ba in boxes[i] for lb, bb in boxes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    patches = {i for i, piece in enumerate(pieces) if piece["kind"] == "rect"}

    def on(pins, i):
        return any(la == lp and touch(ba, bp) for la, ba in boxes[i] for pin in pins for lp, bp in pin)

    def bare(i, alive):
        """A via with wire on one side only, or none."""
        if pieces[i]["kind"] != "via":
            return False
        sides = set()
        for j in (neighbours[i] & alive) - patches:
            sides |= {layer for layer, box in boxes[j]} & set(via_layers(pieces[i]))
        return len(sides) < 2 and not on(kept_pins, i)

    def reaches(point, layer, i, alive):
        """Whether wire other than piece i, or a kept pin, touches a point."""
        spot = (point[0], point[1], point[0], point[1])
        for j in (neighbours[i] & alive) - patches:
            if any(lj == layer and touch(bj, spot) for lj, bj in boxes[j]):
                return True
        return any(lp == layer and touch(bp, spot) for pin in kept_pins for lp, bp in pin)

    def dangles(i, alive):
        """A segment with an end that joins nothing, or a via with wire on
        one side only."""
        piece = pieces[i]
        if piece["kind"] == "segment":
            return not all(reaches(end, piece["layer"], i, alive) for end in (piece["from"], piece["to"]))
        return bare(i, alive)

    alive = {i for i in range(len(pieces)) if not on(lost_pins, i)}
    anchored = {i for i in alive if on(kept_pins, i)}
    changed = True
    while changed:
        changed = False
        if not stub:
            for i in sorted(alive - patches):
                if i not in anchored and dangles(i, alive):
                    alive.discard(i)
                    changed = True
        # A patch goes with the wire at its point
        for i in sorted(alive & patches):
            at = pieces[i]["at"]
            spot = (at[0], at[1], at[0], at[1])
            if not any(any(layer == pieces[i]["layer"] and touch(box, spot) for layer, box in boxes[j])
                       for j in alive - patches):
                alive.discard(i)
                changed = True

    # The kept pins must still be joined by what is left
    parent = {i: i for i in alive}

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i in alive:
        for j in neighbours[i] & alive:
            parent[find(i)] = find(j)
    groups = set()
    for pin in kept_pins:
        found = {find(i) for i in alive if on([pin], i)}
        if not found:
            raise PlanError(f"net {net}: a kept pin has no wire left on it")
        groups |= found
    if len(groups) > 1 and len(kept_pins) > 1 and not stub:
        raise PlanError(f"net {net}: the kept pins fall apart into {len(groups)} parts once the lost pins' "
                        "wires are taken off")
    return sorted(alive), boxes


# Direction of each routing layer, for the patches that keep a via's
# landing at the layer's minimum area, drawn as the router draws its own
VERTICAL = {"Metal2", "Metal4", "TopMetal1"}


def landing_patches(pieces, stay, boxes):
    """Patches for via landings whose wire on a layer was taken off."""
    added = []
    alive = set(stay)
    for i in alive:
        piece = pieces[i]
        if piece["kind"] != "via":
            continue
        x, y = piece["at"]
        spot = (x, y, x, y)
        for layer in via_layers(piece):
            def at_spot(j):
                return any(lj == layer and touch(bj, spot) for lj, bj in boxes[j])
            lost = [j for j in range(len(pieces)) if j not in alive and pieces[j]["kind"] == "segment"
                    and pieces[j]["layer"] == layer and at_spot(j)]
            still = [j for j in alive if j != i and pieces[j]["kind"] in ("segment", "rect")
                     and pieces[j]["layer"] == layer and (at_spot(j) or pieces[j].get("at") == (x, y))]
            if lost and not still:
                # Along the wire that was taken off, where the track is free
                segment = pieces[lost[0]]
                other = segment["to"] if segment["from"] == (x, y) else segment["from"]
                if layer in VERTICAL:
                    rect = (-100, 45, 100, 565) if other[1] > y else (-100, -565, 100, -45)
                else:
                    rect = (45, -100, 565, 100) if other[0] > x else (-565, -100, -45, 100)
                patch = {"kind": "rect", "layer": layer, "at": (x, y), "rect": rect,
                         "text": f"{layer} ( {x} {y} ) RECT ( {' '.join(map(str, rect))} )"}
                if patch not in added:
                    added.append(patch)
    return added


# Constants of the patched netlist, and spare outputs

def spare_value(cell, functions, pin):
    """Output of a spare cell whose every input is tied low."""
    text = functions.get(cell, {}).get(pin)
    if text is None:
        return None
    function = compile_function(text)
    inputs = re.findall(r"[A-Za-z_]\w*", text)
    return function({name: 0 for name in inputs}, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--changed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--released", required=True, help="the released routed netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True, help="cell models (Verilog)")
    parser.add_argument("--macro", action="append", default=[], help="macro model (Verilog)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layers", required=True, help="layers that the fix may change, comma-separated")
    parser.add_argument("--reuse-reach", type=float, default=0.0)
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    changed = json.load(open(arguments.changed))
    functions, sequential = read_liberty(arguments.liberty)
    cells = read_cell_ports(arguments.cells)
    for path in arguments.macro:
        cells.update(read_cell_ports(path))
    modules = read_netlist(arguments.patched)
    if arguments.top not in modules:
        raise NetlistError(f"{arguments.patched}: no module {arguments.top}")
    patched = Design(modules, cells).view(arguments.top)
    widths, lef_cells = read_lef(arguments.lef)
    units, components, nets = read_def(arguments.def_path)
    spares = {name: {"cell": cell} for name, (cell, x, y, orient) in components.items() if name.startswith("spare_")}
    lines = []
    plan_layers = set(arguments.layers.split(","))
    unknown = plan_layers - set(LAYER_ORDER)
    if unknown:
        raise PlanError(f"unknown layers in the plan: {', '.join(sorted(unknown))}")

    # Changed pins, with the differences that are not the patch's
    pins, skipped = [], []
    for key in changed["changed_pins"]:
        if key[0] == "port" and SCAN_PORTS.match(key[1]):
            skipped.append(key[1])
        elif key[0] == "pin":
            pins.append((key[1], key[2]))
        else:
            raise PlanError(f"changed {key[0]} {key[1]} is not handled")
    removed = [name for name in changed["removed_instances"] if not plain(name).startswith("spare_")]
    if removed or changed["added_instances"]:
        raise PlanError(f"registers removed ({len(removed)}) or added ({len(changed['added_instances'])}) "
                        "need a spare flip-flop, which this stage does not place")
    lines.append(f"changed pins {len(pins)}; scan outputs left out, since the chains are stitched after "
                 f"synthesis: {len(skipped)}")

    # New value of each changed pin
    evaluator = Evaluator(patched, functions, 1)
    support = Support(patched, functions)
    wanted = {}
    for instance, pin in pins:
        net = patched.pin_bits[instance, pin]
        leaves = support(net)
        words = evaluator.net(net)
        if leaves or len(set(words)) != 1 or words[0] not in (0, evaluator.mask):
            raise PlanError(f"{plain(instance)}/{pin}: the new cone reads {len(leaves)} leaves; only constants "
                            "are mapped onto spares here")
        wanted[(plain(instance), pin)] = 1 if words[0] else 0

    def centre(name, pin):
        cell, x, y, orient = components[name]
        boxes = [place_rect(box, lef_cells[cell]["size"], x, y, orient, units)
                 for layer, box in lef_cells[cell]["pins"][pin]]
        return (sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)) / units,
                sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)) / units)

    # Released nets that lose pins, and what they keep
    owner = {}
    for name, net in nets.items():
        for pin in net["pins"]:
            owner[pin] = name
    for key in wanted:
        if key not in owner:
            raise PlanError(f"{key[0]}/{key[1]} is on no net of the released DEF")

    def pin_shapes(name, pin):
        cell, x, y, orient = components[name]
        return [(layer, place_rect(box, lef_cells[cell]["size"], x, y, orient, units))
                for layer, box in lef_cells[cell]["pins"][pin]]

    # A released net that carries the wanted constant, proved on the
    # released netlist, and whose wire passes within reach of the pin takes
    # it: the router goes on from that wire, beside the pin
    modules = read_netlist(arguments.released)
    released = Design(modules, cells).view(arguments.top)
    released_support = Support(released, functions)
    released_values = Evaluator(released, functions, 1)
    constants = {}
    for net in released.drivers:
        if plain(net) in nets and not released_support(net):
            words = released_values.net(net)
            if len(set(words)) == 1 and words[0] in (0, released_values.mask):
                constants[plain(net)] = 1 if words[0] else 0
    lines.append(f"released nets proved constant: {len(constants)}")
    losing_pins = {}
    for key in wanted:
        losing_pins.setdefault(owner[key], []).append(key)
    reuse = {}
    gains = {}
    for key, value in sorted(wanted.items()):
        at = centre(*key)
        best = None
        for name, constant in constants.items():
            if constant != value or name == owner[key]:
                continue
            net = nets[name]
            load_count = len(net["pins"]) - 1 - len(losing_pins.get(name, [])) + len(gains.get(name, [])) + 1
            if load_count > MOST_RELEASED_LOADS:
                continue
            gone = [pin_shapes(*pin) for pin in losing_pins.get(name, [])]
            for piece in net_pieces(name, net):
                boxes = shapes(piece, widths, units)
                if any(layer == lp and touch(box, bp) for layer, box in boxes for pin in gone for lp, bp in pin):
                    continue
                for layer, box in boxes:
                    gap = (max(0, box[0] / units - at[0], at[0] - box[2] / units)
                           + max(0, box[1] / units - at[1], at[1] - box[3] / units))
                    if gap <= arguments.reuse_reach and (best is None or gap < best[0]):
                        best = (gap, name)
        if best:
            reuse[key] = best[1]
            gains.setdefault(best[1], []).append(key)
            lines.append(f"pin {key[0]}/{key[1]} takes {value} from released net {best[1]}, whose wire passes "
                         f"{best[0]:.1f} um away")

    # Spare outputs that give each value, nearest first
    candidates = []
    for name, spare in spares.items():
        if spare["cell"] not in lef_cells or spare["cell"] in sequential:
            continue
        outputs = [pin for pin in functions.get(spare["cell"], {})]
        if len(outputs) != 1 or name not in components:
            continue
        value = spare_value(spare["cell"], functions, outputs[0])
        if value is None or not lef_cells[spare["cell"]]["pins"].get(outputs[0]):
            continue
        connected = any((name, outputs[0]) in net["pins"] for net in nets.values())
        if connected:
            continue
        inputs = [p for p in lef_cells[spare["cell"]]["pins"] if p not in outputs and p not in ("VDD", "VSS")]
        if not inputs:
            continue
        candidates.append((name, spare["cell"], outputs[0], value))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    chosen = {}
    loads = {}
    for (instance, pin), value in sorted(wanted.items()):
        if (instance, pin) in reuse:
            continue
        at = centre(instance, pin)
        free = sorted((distance(centre(c[0], c[2]), at), c) for c in candidates
                      if c[3] == value and c[0] not in loads)
        shared = sorted((distance(centre(c[0], c[2]), at), c) for c in candidates
                        if c[3] == value and c[0] in loads and len(loads[c[0]]) < MOST_LOADS)
        if not free and not shared:
            raise PlanError(f"{instance}/{pin}: no spare output gives {value}")
        pick = free[0] if free else shared[0]
        if shared and (not free or shared[0][0] <= free[0][0] + SHARE_REACH):
            pick = shared[0]
        chosen[(instance, pin)] = (pick[1], pick[0])
        loads.setdefault(pick[1][0], []).append((instance, pin))

    kept_pieces = {}
    freed = []
    failed = False
    for name, lost in sorted(losing_pins.items()):
        net = nets[name]
        kept = [pin_shapes(*pin) for pin in net["pins"] if pin not in lost and pin[0] in components]
        gone = [pin_shapes(*pin) for pin in lost]
        stay, boxes = prune(name, net_pieces(name, net), kept, gone, widths, units, stub=name in gains)
        kept_pieces[name] = [net["pieces"][i] for i in stay] + landing_patches(net["pieces"], stay, boxes)
        left_loads = [pin for pin in net["pins"] if pin not in lost]
        taken = [net["pieces"][i] for i in range(len(net["pieces"])) if i not in stay]
        taken += [piece for piece in kept_pieces[name] if piece not in net["pieces"]]
        layers = sorted(set().union(*[piece_layers(p) for p in taken]), key=LAYER_ORDER.index)
        lines.append(f"net {name}: {len(lost)} of {len(net['pins'])} pins leave, {len(gains.get(name, []))} come, "
                     f"{len(taken)} of {len(net['pieces'])} wire pieces taken off ({', '.join(layers) or 'none'})")
        outside = [layer for layer in layers if layer not in plan_layers]
        if outside:
            lines.append(f"net {name}: cutting it back takes wire off {', '.join(outside)}, outside the "
                         "layer plan")
            failed = True
        if len(left_loads) <= 1 and name not in gains:
            drivers = [pin for pin in left_loads if pin[0] in components]
            lines.append(f"net {name}: only its driver is left, which joins the spares as a freed cell")
            freed.extend(pin for pin in drivers)

    # Plan and report
    with open(arguments.out, "w") as handle:
        handle.write("# written by flow/eco/metal_plan.py\n")
        handle.write("set metal_moves {\n")
        for (instance, pin) in sorted(wanted):
            handle.write(f"    {{{{{instance}}} {pin} {{{owner[(instance, pin)]}}}}}\n")
        handle.write("}\n")
        handle.write("set metal_reuse {\n")
        for (instance, pin), name in sorted(reuse.items()):
            handle.write(f"    {{{{{instance}}} {pin}}} {{{name}}}\n")
        handle.write("}\n")
        handle.write("set metal_candidates {\n")
        for (instance, pin), value in sorted(wanted.items()):
            if (instance, pin) in reuse:
                continue
            at = centre(instance, pin)
            ranked = sorted((distance(centre(c[0], c[2]), at), c) for c in candidates if c[3] == value)
            handle.write(f"    {{{{{instance}}} {pin}}} {{\n")
            for length, (name, cell, output, value) in ranked[:CANDIDATES]:
                handle.write(f"        {{{name} {output} {value} {length:.2f}}}\n")
            handle.write("    }\n")
        handle.write("}\n")
        handle.write("set metal_freed {\n")
        for instance, pin in freed:
            handle.write(f"    {{{{{instance}}} {pin}}}\n")
        handle.write("}\n")
        handle.write("set metal_kept {\n")
        for name, stay in sorted(kept_pieces.items()):
            handle.write(f"    {{{name}}} {{\n")
            for piece in stay:
                if piece["kind"] == "segment":
                    handle.write(f"        {{segment {piece['layer']} {' '.join(map(str, piece['from'] + piece['to']))}}}\n")
                elif piece["kind"] == "via":
                    handle.write(f"        {{via {piece['layer']} {' '.join(map(str, piece['at']))} {piece['via']}}}\n")
                else:
                    handle.write(f"        {{rect {piece['layer']} {' '.join(map(str, piece['at'] + piece['rect']))}}}\n")
            handle.write("    }\n")
        handle.write("}\n")
    for (instance, pin), (spare, length) in sorted(chosen.items()):
        name, cell, output, value = spare
        lines.append(f"pin {instance}/{pin} takes {value} from spare {name} ({cell}, {output}), "
                     f"{length:.1f} um away")
    used = sorted(loads)
    lines.append(f"spares used {len(used)}: {', '.join(used)}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        raise PlanError("the plan leaves the layer plan")


if __name__ == "__main__":
    try:
        main()
    except (PlanError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"metal plan: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
"""Places the spare groups of a routed level (Boucle-SDT design plan, Spare
cells): reads the level's released DEF, finds a place for every cell of each
group in the gaps that fill cells hold, and writes the cells, their places
and their ties as a Tcl file for flow/spares/spares.tcl.

A group's place is a point of a lattice with the plan's pitch whose indices
add up to an even number, so that every place of the core lies within one
pitch, in Manhattan distance, of a lattice point. Each register takes its
nearest point, and only points that some register takes get a group. A
point on a macro, or with no row near it, takes the mean place of its
registers instead. The cells of a group then go, widest first, to the free
places nearest the point, where a free place is one that no released cell
holds with its padding and that no released Metal1 wire, and no clock wire
on Metal1 or Metal2, crosses. Last, every register is measured against the
placed cells; one that lies farther than the plan's distance from some cell
of every group gets a group of its own, and the loop ends when none is
left."""

import argparse
import math
import re
import sys


def read_group(path):
    plan = {"cells": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].split()
            if not line:
                continue
            if line[0] in ("distance", "pitch") and len(line) == 2:
                plan[line[0]] = float(line[1])
            elif line[0] == "tie" and len(line) == 4:
                plan["tie"] = (line[1], int(line[2]), float(line[3]))
            elif line[0] == "cell" and len(line) == 4:
                plan["cells"].append((line[1], line[2], int(line[3])))
            else:
                sys.exit(f"spare plan: unread line {number} of {path}: {' '.join(line)}")
    for key in ("distance", "pitch", "tie"):
        if key not in plan:
            sys.exit(f"spare plan: {path} gives no {key}")
    if not plan["cells"]:
        sys.exit(f"spare plan: {path} gives no cell")
    return plan


def read_lef(paths):
    """Size in um and pins (supplies counted) of every macro of the LEF files,
    and each input pin's name."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pins": 0, "inputs": [], "site": None}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"] += 1
                elif name and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    masters[name]["inputs"].append(pin)
                elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    if pin in masters[name]["inputs"]:
                        masters[name]["inputs"].remove(pin)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_sequential(path):
    """Cells of a Liberty file with a flip-flop or latch, clock gates among them
    (as the flow's padding rule takes them), and the flip-flops alone."""
    sequential = set()
    flops = set()
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                continue
            if name and re.match(r"\s*(ff|ff_bank)\s*\(", line):
                sequential.add(name)
                flops.add(name)
            elif name and re.match(r"\s*(latch|latch_bank|statetable)\s*\(", line):
                sequential.add(name)
    return sequential, flops


# DEF orientations by their database names
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

POINT = re.compile(r"\(\s*([^)]*)\)|(\S+)")


def read_def(path):
    design = {"rows": [], "components": [], "metal1": [], "clock": [], "blockages": [], "units": None}
    section = None
    net_clock = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append({"name": words[1], "x": int(words[3]), "y": int(words[4]),
                                       "orient": words[5], "count": int(words[7]), "step": int(words[11])})
            elif re.match(r"(COMPONENTS|NETS|BLOCKAGES) \d+", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    sys.exit(f"spare plan: unread component line in {path}: {stripped}")
                design["components"].append((match.group(1), match.group(2), int(match.group(4)),
                                             int(match.group(5)), match.group(6)))
            elif section == "BLOCKAGES" and stripped.startswith("- PLACEMENT"):
                match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if not match:
                    sys.exit(f"spare plan: unread placement blockage in {path}: {stripped}")
                design["blockages"].append(tuple(int(v) for v in match.groups()))
            elif section == "NETS":
                if stripped.startswith("- "):
                    net_clock = False
                if "+ USE CLOCK" in stripped:
                    net_clock = True
                match = re.match(r"(?:\+ ROUTED|NEW) (\S+) (.*?)\s*;?$", stripped)
                if match:
                    route(design, match.group(1), match.group(2), net_clock)
    if design["units"] is None or not design["rows"] or not design["components"]:
        sys.exit(f"spare plan: {path} has no units, rows or components")
    return design


def route(design, layer, text, clock):
    """Boxes in DEF units of one routing statement on Metal1 for every net,
    and on Metal2 too for clock nets."""
    points = []
    rect_next = False
    wanted = layer == "Metal1" or (clock and layer == "Metal2")
    for point, word in POINT.findall(text):
        if word:
            if word == "RECT":
                rect_next = True
            elif word.startswith(("Via1", "via1")) and points:
                x, y = points[-1]
                design["metal1"].append((x - 300, y - 300, x + 300, y + 300))
                if clock:
                    design["clock"].append((x - 300, y - 300, x + 300, y + 300))
            elif word.startswith(("Via2", "via2")) and points and clock:
                x, y = points[-1]
                design["clock"].append((x - 300, y - 300, x + 300, y + 300))
            continue
        values = point.split()
        if rect_next:
            rect_next = False
            if wanted and points:
                x, y = points[-1]
                dx0, dy0, dx1, dy1 = (int(v) for v in values)
                box = (x + dx0, y + dy0, x + dx1, y + dy1)
                (design["metal1"] if layer == "Metal1" else design["clock"]).append(box)
                if clock and layer == "Metal1":
                    design["clock"].append(box)
            continue
        x = points[-1][0] if values[0] == "*" else int(values[0])
        y = points[-1][1] if values[1] == "*" else int(values[1])
        if wanted and points:
            x0, y0 = points[-1]
            half = 80 if layer == "Metal1" else 100
            box = (min(x0, x) - half, min(y0, y) - half, max(x0, x) + half, max(y0, y) + half)
            (design["metal1"] if layer == "Metal1" else design["clock"]).append(box)
            if clock and layer == "Metal1":
                design["clock"].append(box)
        points.append((x, y))


class Row:
    def __init__(self, row, height):
        self.x = row["x"]
        self.y = row["y"]
        self.step = row["step"]
        self.count = row["count"]
        self.orient = row["orient"]
        self.height = height
        self.taken = bytearray(self.count)  # sites that a cell or its padding holds
        self.blocked = bytearray(self.count)  # sites that a clock wire crosses, never taken
        self.wired = bytearray(self.count)  # sites that another Metal1 wire crosses, taken if need be

    def take(self, start, end):
        start, end = max(start, 0), min(end, self.count)
        if end > start:
            self.taken[start:end] = b"\x01" * (end - start)

    def block(self, start, end, kind):
        start, end = max(start, 0), min(end, self.count)
        if end > start:
            getattr(self, kind)[start:end] = b"\x01" * (end - start)

    def free(self, start, width, pad, clear):
        if start - pad < 0 or start + width + pad > self.count:
            return False
        return self.taken.find(1, start - pad, start + width + pad) < 0 and \
            self.blocked.find(1, start, start + width) < 0 and \
            (not clear or self.wired.find(1, start, start + width) < 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the level's released routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF (repeat for more)")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for the registers and padding")
    parser.add_argument("--group", required=True, help="the plan's group (flow/spares/group.txt)")
    parser.add_argument("--out", required=True, help="Tcl file of the spare cells and ties")
    parser.add_argument("--wire-margin", type=float, default=0.2, help="um kept from a released Metal1 wire")
    parser.add_argument("--clock-margin", type=float, default=1.0, help="um kept from a clock wire")
    parser.add_argument("--rows", type=int, default=40, help="rows searched on each side of a group's place")
    parser.add_argument("--clear-reach", type=float, default=40.0,
                        help="um from a group's place within which a place clear of Metal1 wires is preferred")
    parser.add_argument("--tie-clear-reach", type=float, default=25.0,
                        help="the same for a tie, from the mean place of its loads")
    arguments = parser.parse_args()

    plan = read_group(arguments.group)
    masters = read_lef(arguments.lef)
    sequential, flops = read_sequential(arguments.liberty)
    design = read_def(arguments.def_path)
    units = design["units"]
    for label, master, count in plan["cells"] + [("tie", plan["tie"][0], 1)]:
        if master not in masters or masters[master]["size"] is None:
            sys.exit(f"spare plan: no LEF size of {master}")

    def padded(master):
        return masters[master]["pins"] >= 5 or master in sequential

    heights = {round(masters[m]["size"][1] * units) for label, m, c in plan["cells"]}
    if len(heights) != 1:
        sys.exit("spare plan: the group's cells are not all one row high")
    height = heights.pop()
    rows = [Row(row, height) for row in design["rows"]]
    rows.sort(key=lambda r: (r.y, r.x))
    by_y = {}
    for row in rows:
        by_y.setdefault(row.y, []).append(row)
    row_ys = sorted(by_y)

    def rows_at(y):
        return by_y.get(y, [])

    # Released cells with their padding, and the wires over the rows
    registers = []
    fill = 0
    for name, master, x, y, orient in design["components"]:
        if master not in masters:
            continue  # a macro: the rows leave it out
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            fill += 1
            continue
        width, _ = masters[master]["size"]
        sites = round(width * units)
        pad = 1 if padded(master) else 0
        for row in rows_at(y):
            if row.x <= x < row.x + row.count * row.step:
                start = (x - row.x) // row.step
                row.take(start - pad, start + -(-sites // row.step) + pad)
        if master in flops:
            registers.append((x + round(width * units) / 2, y + height / 2))
    if not registers:
        sys.exit("spare plan: the DEF has no register")

    def block(boxes, margin, kind):
        for x0, y0, x1, y1 in boxes:
            for y in row_ys:
                if y >= y1 or y + height <= y0:
                    continue
                for row in rows_at(y):
                    a = math.floor((x0 - margin - row.x) / row.step)
                    b = math.ceil((x1 + margin - row.x) / row.step)
                    row.block(a, b, kind)

    for x0, y0, x1, y1 in design["blockages"]:
        for y in row_ys:
            if y >= y1 or y + height <= y0:
                continue
            for row in rows_at(y):
                row.take(math.floor((x0 - row.x) / row.step), math.ceil((x1 - row.x) / row.step))
    block(design["metal1"], round(arguments.wire_margin * units), "wired")
    block(design["clock"], round(arguments.clock_margin * units), "blocked")

    # Group places
    pitch = plan["pitch"] * units
    distance = plan["distance"] * units
    core_x0 = min(r.x for r in rows)
    core_y0 = min(r.y for r in rows)
    members = {}
    for x, y in registers:
        i0 = math.floor((x - core_x0) / pitch)
        j0 = math.floor((y - core_y0) / pitch)
        best = None
        for i in range(i0 - 1, i0 + 3):
            for j in range(j0 - 1, j0 + 3):
                if (i + j) % 2:
                    continue
                d = abs(x - core_x0 - i * pitch) + abs(y - core_y0 - j * pitch)
                if best is None or d < best[0]:
                    best = (d, i, j)
        members.setdefault(best[1:], []).append((x, y))

    def near_rows(x, y):
        """Rows that hold x, nearest first, within the searched count."""
        found = []
        for row in rows:
            if row.x <= x <= row.x + row.count * row.step:
                found.append(row)
        found.sort(key=lambda r: abs(r.y + height / 2 - y))
        return found[: 2 * arguments.rows]

    targets = []
    for key in sorted(members):
        i, j = key
        x = core_x0 + i * pitch
        y = core_y0 + j * pitch
        if not near_rows(x, y) or abs(near_rows(x, y)[0].y - y) > 2 * height:
            places = members[key]
            x = sum(p[0] for p in places) / len(places)
            y = sum(p[1] for p in places) / len(places)
        targets.append((x, y))

    group_cells = []
    for label, master, count in plan["cells"]:
        for k in range(count):
            group_cells.append((f"{label}_{k}", master))
    tie_master, tie_loads, tie_reach = plan["tie"]
    tie_reach *= units
    order = sorted(range(len(group_cells)), key=lambda k: -masters[group_cells[k][1]]["size"][0])

    def place_cell(master, tx, ty, reach):
        """The free place nearest (tx, ty): clear of Metal1 wires if there is
        one within the reach, else the nearest of all."""
        spot = nearest(master, tx, ty, True, reach * units)
        if spot is None:
            spot = nearest(master, tx, ty, False, None)
            if spot is not None:
                on_wires[0] += 1
        if spot is None:
            sys.exit(f"spare plan: no free place for a {master} near ({tx / units:.1f}, {ty / units:.1f}) um")
        cost, row, start, width, pad = spot
        row.take(start - pad, start + width + pad)
        return (row.x + start * row.step, row.y, ORIENT[row.orient],
                row.x + (start + width / 2) * row.step, row.y + height / 2)

    def nearest(master, tx, ty, clear, reach):
        width = -(-round(masters[master]["size"][0] * units) // rows[0].step)
        pad = 1 if padded(master) else 0
        best = None
        for row in rows:
            dy = abs(row.y + height / 2 - ty)
            if dy > arguments.rows * height or (reach is not None and dy > reach):
                continue
            if best is not None and dy >= best[0]:
                continue
            centre = round((tx - row.x) / row.step - width / 2)
            for offset in range(0, row.count):
                cost = dy + offset * row.step
                if (best is not None and cost >= best[0]) or (reach is not None and cost > reach):
                    break
                hit = None
                for start in (centre - offset, centre + offset):
                    if row.free(start, width, pad, clear):
                        hit = start
                        break
                if hit is not None:
                    cost = dy + abs(row.x + (hit + width / 2) * row.step - tx)
                    if best is None or cost < best[0]:
                        best = (cost, row, hit, width, pad)
                    break
        return best

    groups = []
    on_wires = [0]

    core_x1 = max(r.x + r.count * r.step for r in rows)
    core_y1 = max(r.y + height for r in rows)

    def place_group(tx, ty):
        """The group at its place, or, where the rows there are too full for a
        tie within its reach of every load, at places moved by a fifth of the
        tie reach at a time towards the core's centre."""
        for attempt in range(20):
            saved = [bytes(row.taken) for row in rows]
            placed = try_group(tx, ty)
            if all(abs(x - spot[3]) + abs(y - spot[4]) <= tie_reach
                   for name, master, spot, chunk in placed["ties"] for x, y in chunk["places"]):
                groups.append(placed)
                return
            for row, taken in zip(rows, saved):
                row.taken[:] = taken
            cx, cy = (core_x0 + core_x1) / 2, (core_y0 + core_y1) / 2
            length = abs(cx - tx) + abs(cy - ty)
            if length == 0:
                break
            step = min(1.0, tie_reach / 5 / length)
            tx, ty = tx + (cx - tx) * step, ty + (cy - ty) * step
        groups.append(placed)

    def try_group(tx, ty):
        """The group's cells, widest first, each at the free place nearest the
        group's place; then its ties, each for at most tie_loads inputs of
        cells within a third of the tie reach of the first such cell, placed at the
        mean place of its loads."""
        g = len(groups)
        cells = [None] * len(group_cells)
        for k in order:
            label, master = group_cells[k]
            cells[k] = (f"spare_{g}_{label}", master, place_cell(master, tx, ty, arguments.clear_reach))
        chunks = []
        for name, master, spot in sorted(cells, key=lambda c: (c[2][4], c[2][3])):
            for pin in masters[master]["inputs"]:
                for chunk in chunks:
                    ax, ay = chunk["anchor"]
                    if len(chunk["loads"]) < tie_loads and abs(spot[3] - ax) + abs(spot[4] - ay) <= tie_reach / 3:
                        break
                else:
                    chunk = {"anchor": (spot[3], spot[4]), "loads": [], "places": []}
                    chunks.append(chunk)
                chunk["loads"].append((name, pin))
                chunk["places"].append((spot[3], spot[4]))
        ties = []
        for t, chunk in enumerate(chunks):
            mx = sum(p[0] for p in chunk["places"]) / len(chunk["places"])
            my = sum(p[1] for p in chunk["places"]) / len(chunk["places"])
            ties.append((f"spare_{g}_tie_{t}", tie_master, place_cell(tie_master, mx, my, arguments.tie_clear_reach),
                         chunk))
        return {"cells": cells, "ties": ties}

    for tx, ty in targets:
        place_group(tx, ty)
    lattice_groups = len(groups)

    def covered(x, y):
        for group in groups:
            if all(abs(x - c[2][3]) + abs(y - c[2][4]) <= distance for c in group["cells"]):
                return True
        return False

    for _ in range(50):
        left = [r for r in registers if not covered(*r)]
        if not left:
            break
        place_group(*left[0])
    else:
        sys.exit(f"spare plan: {len(left)} registers still lie beyond {plan['distance']} um of every group")

    farthest_load = 0
    for group in groups:
        for name, master, spot, chunk in group["ties"]:
            for x, y in chunk["places"]:
                farthest_load = max(farthest_load, abs(x - spot[3]) + abs(y - spot[4]))
    if farthest_load > tie_reach:
        sys.exit(f"spare plan: a tie feeds an input {farthest_load / units:.1f} um away, beyond {plan['tie'][2]} um")

    cell_count = sum(len(g["cells"]) + len(g["ties"]) for g in groups)
    tie_count = sum(len(g["ties"]) for g in groups)
    with open(arguments.out, "w") as handle:
        handle.write(f"# Generated by flow/spares/plan.py from {arguments.def_path} and {arguments.group}\n")
        handle.write(f"set spare_groups {len(groups)}\n")
        handle.write(f"set spare_registers {len(registers)}\n")
        handle.write("set spare_cells {\n")
        for group in groups:
            for name, master, (x, y, orient, cx, cy) in group["cells"] + [t[:3] for t in group["ties"]]:
                handle.write(f"    {{{name} {master} {x} {y} {orient}}}\n")
        handle.write("}\n")
        handle.write("set spare_ties {\n")
        for group in groups:
            for name, master, spot, chunk in group["ties"]:
                loads = " ".join("{" + f"{cell} {pin}" + "}" for cell, pin in chunk["loads"])
                handle.write(f"    {{{name} {{{loads}}}}}\n")
        handle.write("}\n")
    spread = max(max(abs(p[2][3] - q[2][3]) + abs(p[2][4] - q[2][4]) for p in g["cells"] for q in g["cells"])
                 for g in groups)
    print(f"spare plan: {len(registers)} registers, {fill} fill cells left out, {len(groups)} groups "
          f"({lattice_groups} on the lattice, {len(groups) - lattice_groups} for registers left too far), "
          f"{cell_count} cells, {tie_count} of them ties; widest group {spread / units:.1f} um, "
          f"farthest tie load {farthest_load / units:.1f} um, {on_wires[0]} cells over released Metal1 wires")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy a routed DEF with breaks of each manufacturability rule, and list what the check must report."""

import argparse
import re
import sys

FLOP = re.compile(r"sg13g2_s?dfrbp")
LOGIC = re.compile(r"sg13g2_(nand|nor|and|or|xor|xnor|a2|o2|mux)")
FILL = re.compile(r"sg13g2_fill_\d+")
COMPONENT = re.compile(r"^    - (\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$")
VERTICAL = re.compile(r"^(\s+NEW )Metal4 \( (\d+) (\d+) \) \( \* (\d+) \)$")
HORIZONTAL = re.compile(r"^(\s+NEW )Metal5 \( (\d+) (\d+) \) \( (\d+) \* \)$")


def pattern(text):
    return re.sub(r"([\\.\[\]()*+?{}|^$])", r"\\\1", text)


def cell_widths(paths, units):
    widths = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    widths[name] = round(float(words[1]) * units)
                    name = None
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the cell widths")
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--expect", required=True, help="the report lines the check must print, one pattern a line")
    parser.add_argument("--garbled", help="a second copy with a DEF section that the check does not read")
    args = parser.parse_args()

    with open(args.def_path) as handle:
        lines = handle.read().split("\n")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50])).group(1))
    um = lambda value: f"{value / units:.3f}"
    widths = cell_widths(args.lef, units)
    done = {}
    expect = []

    # Trunk wiring, components and a routed signal net
    section = None
    net = None
    ruled = False
    rows = {}
    signal = None
    beside = None
    die = None
    for index, line in enumerate(lines):
        if line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, _ = match.groups()
                rows.setdefault(int(y), []).append((int(x), master, index, name))
            continue
        if section != "NETS":
            continue
        if line.startswith("    - "):
            net = words[1]
            ruled = False
        if "NONDEFAULTRULE" in line:
            ruled = True
        match = VERTICAL.match(line)
        if ruled and match and "layer" not in done and abs(int(match.group(4)) - int(match.group(3))) > 20 * units:
            lines[index] = line.replace("Metal4", "Metal2", 1)
            done["layer"] = f"{net}: {line.strip()} moved to Metal2"
            expect.append(f"^  {pattern(net)}: [0-9.]+ um on Metal2")
            continue
        if ruled and match and beside is None and net not in done.get("layer", "") \
                and abs(int(match.group(4)) - int(match.group(3))) > 20 * units:
            beside = (net, int(match.group(2)), int(match.group(3)), int(match.group(4)))
        match = HORIZONTAL.match(line)
        if ruled and match and "width" not in done and net not in done.get("layer", "") \
                and abs(int(match.group(4)) - int(match.group(2))) > 20 * units:
            x1, y, x2 = sorted((int(match.group(2)), int(match.group(4))))[0], int(match.group(3)), \
                max(int(match.group(2)), int(match.group(4)))
            lines[index] = line.replace("Metal5 (", "Metal5 TAPER (", 1)
            done["width"] = f"{net}: {line.strip()} at the LEF width"
            expect.append(pattern(f"{net}: Metal5 wire ({um(x1 - 100)}, {um(y - 100)})-({um(x2 + 100)}, "
                                  f"{um(y + 100)}) is 0.200 um wide"))
            continue
        if not ruled and signal is None and line.endswith(" ;") and "NEW Metal" in line:
            signal = (index, net)

    # A logic cell moved against the right side of a flop
    for y, cells in sorted(rows.items()):
        cells.sort()
        for position, (x, master, index, name) in enumerate(cells):
            if not FLOP.match(master) or "padding" in done:
                continue
            following = [cell for cell in cells[position + 1:position + 12] if not FILL.fullmatch(cell[1])]
            if not following or not LOGIC.match(following[0][1]):
                continue
            other_x, other_master, other_index, other_name = following[0]
            right = x + widths[master]
            if other_x - right > 10 * units:
                continue
            lines[other_index] = lines[other_index].replace(f"( {other_x} {y} )", f"( {right} {y} )")
            done["padding"] = f"{other_master} {other_name} moved from x {other_x} to {right}, against {name}"
            expect.append(pattern(f"{name} ({master}) at ({um(x)}, {um(y)}) has {other_master} {other_name} "
                                  f"in its right padding site"))

    # A signal wire beside a trunk, and a Metal5 wire on the reserved track
    # nearest the middle of the die, both added to one signal net
    if die and signal and beside:
        index, net = signal
        added = []
        trunk, x, y1, y2 = beside
        added.append(f"NEW Metal4 ( {x + 600} {y1} ) ( * {y2} )")
        done["spacing"] = f"{net}: a Metal4 wire 0.3 um beside {trunk} at x {x}"
        expect.append(f"^  {pattern(trunk)}: Metal4 wire .* is 0\\.[0-3][0-9]* um from wire of {pattern(net)} ")
        period = 5 * 420 * units // 1000
        y = die[1] + (die[3] - die[1]) // 2 // period * period
        x = (die[0] + die[2]) // 2
        added.append(f"NEW Metal5 ( {x} {y} ) ( {x + 10 * units} * )")
        done["track"] = f"{net}: a Metal5 wire from ({x} {y}) to ({x + 10 * units} {y})"
        expect.append(f"wire of {pattern(net)} .* overlaps the reserved track at {pattern(um(y))} ")
        lines[index] = lines[index][:-2] + "".join(f"\n      {wire}" for wire in added) + " ;"

    for key in ("layer", "width", "spacing", "padding", "track"):
        if key not in done:
            print(f"break_def: found no place for the {key} break", file=sys.stderr)
            return 1
        print(f"{key}: {done[key]}")
    text = "\n".join(lines)
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.expect, "w") as handle:
        handle.write("\n".join(expect) + "\n")
    if args.garbled:
        styles = "STYLES 1 ;\n    - STYLE 0 ( 30 10 ) ( 10 30 ) ( -10 30 ) ( -30 10 ) ;\nEND STYLES\n"
        with open(args.garbled, "w") as handle:
            handle.write(text.replace("\nCOMPONENTS ", "\n" + styles + "COMPONENTS ", 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())

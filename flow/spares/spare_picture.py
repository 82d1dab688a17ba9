#!/usr/bin/env python3
"""SVG picture of a level's spare cells: the outline and macros of the
routed DEF, its registers (grey), the spare gates (red), spare flip-flops
(purple) and ties (blue), and each group's number at its cells' mean
place."""

import argparse
import re

SPARE = re.compile(r"spare_(\d+)_(.+)_(\d+)$")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, components = 1000, None, []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components.append((words[1], words[2], int(match.group(1)), int(match.group(2)),
                                       match.group(3)))
    if die is None:
        raise SystemExit(f"spare picture: no DIEAREA in {path}")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for the registers")
    parser.add_argument("--title", default="")
    parser.add_argument("--height", type=float, default=600.0, help="picture height in pixels")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, die, components = read_def(arguments.def_path)
    flops = set()
    cell = None
    with open(arguments.liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*ff\s*\(", line):
                flops.add(cell)
    if not flops:
        raise SystemExit(f"spare picture: no flip-flop in {arguments.liberty}")
    width, height = die[2] - die[0], die[3] - die[1]
    scale = arguments.height / height
    dot = 2.0

    def size(master, orient):
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return w * units, h * units

    def box(x, y, w, h, fill, opacity=1.0):
        return (f'<rect x="{(x - die[0]) * scale:.1f}" y="{(die[3] - y - h) * scale:.1f}" '
                f'width="{max(w * scale, dot):.1f}" height="{max(h * scale, dot):.1f}" '
                f'fill="{fill}" fill-opacity="{opacity}"/>')

    shapes = [box(die[0], die[1], width, height, "#f4f4f4")]
    registers = []
    spares = []
    groups = {}
    for name, master, x, y, orient in components:
        w, h = size(master, orient)
        if not master.startswith("sg13g2_"):
            shapes.append(box(x, y, w, h, "#b8b8b8"))
            continue
        match = SPARE.match(name)
        if match:
            kind = "tie" if match.group(2) == "tie" else ("flop" if master in flops else "gate")
            spares.append((kind, x, y, w, h))
            groups.setdefault(int(match.group(1)), []).append((x + w / 2, y + h / 2))
        elif master in flops:
            registers.append((x, y, w, h))
    for x, y, w, h in registers:
        shapes.append(box(x, y, 0, 0, "#909090", 0.5))
    colours = {"gate": "#d02020", "flop": "#8020b0", "tie": "#1f5fd0"}
    for kind, x, y, w, h in spares:
        shapes.append(box(x, y, w, h, colours[kind], 0.9))
    for group, places in sorted(groups.items()):
        gx = sum(p[0] for p in places) / len(places)
        gy = sum(p[1] for p in places) / len(places)
        shapes.append(f'<text x="{(gx - die[0]) * scale + 3:.1f}" y="{(die[3] - gy) * scale - 3:.1f}" '
                      f'font-family="sans-serif" font-size="9" fill="#202020">{group}</text>')
    text_y = height * scale + 18
    legend = (f'<text x="0" y="{text_y:.0f}" font-family="sans-serif" font-size="12">{arguments.title} '
              f'{len(groups)} spare groups, {len(spares)} cells: gates red, flip-flops purple, ties blue; '
              f'{len(registers)} registers grey</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" height="{text_y + 8:.0f}">\n'
           f"<!-- drawn by flow/spares/spare_picture.py from the level's routed DEF -->\n"
           + "\n".join(shapes) + "\n" + legend + "\n</svg>\n")
    with open(arguments.out, "w") as handle:
        handle.write(svg)
    print(f"spare picture: {len(groups)} groups, {len(spares)} cells, {len(registers)} registers")


if __name__ == "__main__":
    main()

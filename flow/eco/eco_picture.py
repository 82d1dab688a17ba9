#!/usr/bin/env python3
"""SVG picture of an ECO on a level: the outline and macros of the routed
DEF, the cells that the ECO added (red) and the released cells it removed
(blue)."""

import argparse
import re


def read_def(path):
    units, die, components = 1000, None, {}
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
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)))
    if die is None:
        raise SystemExit(f"eco picture: no DIEAREA in {path}")
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--released", required=True, help="routed DEF before the ECO")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    parser.add_argument("--macro", action="append", default=[], help="NAME:WIDTH:HEIGHT in um of a macro master")
    parser.add_argument("--title", default="")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    units, die, released = read_def(arguments.released)
    _, _, eco = read_def(arguments.eco)
    sizes = {}
    for entry in arguments.macro:
        name, width, height = entry.split(":")
        sizes[name] = (float(width) * units, float(height) * units)

    width, height = die[2] - die[0], die[3] - die[1]
    scale = 600.0 / height
    dot = 2.5

    def box(x, y, w, h, fill, opacity=1.0):
        return (f'<rect x="{(x - die[0]) * scale:.1f}" y="{(die[3] - y - h) * scale:.1f}" '
                f'width="{max(w * scale, dot):.1f}" height="{max(h * scale, dot):.1f}" '
                f'fill="{fill}" fill-opacity="{opacity}"/>')

    shapes = [box(die[0], die[1], width, height, "#f4f4f4")]
    for name, (master, x, y) in sorted(eco.items()):
        if master in sizes:
            w, h = sizes[master]
            shapes.append(box(x, y, w, h, "#b8b8b8"))
    fill = lambda master: master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")
    added = [item for name, item in eco.items() if name not in released and not fill(item[0])]
    removed = [item for name, item in released.items() if name not in eco and not fill(item[0])]
    for master, x, y in removed:
        shapes.append(box(x, y, 0, 0, "#1f5fd0", 0.8))
    for master, x, y in added:
        shapes.append(box(x, y, 0, 0, "#d02020", 0.8))
    text_y = height * scale + 18
    legend = (f'<text x="0" y="{text_y:.0f}" font-family="sans-serif" font-size="12">'
              f'{arguments.title} {len(added)} cells added (red), {len(removed)} removed (blue)</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" '
           f'height="{text_y + 8:.0f}">\n<!-- drawn by flow/eco/eco_picture.py from the released and the ECO\'s routed DEF -->\n'
           + "\n".join(shapes) + "\n" + legend + "\n</svg>\n")
    with open(arguments.out, "w") as handle:
        handle.write(svg)
    print(f"eco picture: {len(added)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()

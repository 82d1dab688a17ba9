#!/usr/bin/env python3
"""SVG picture of a metal-only ECO: around the cells it touched, the wires
of the nets that changed as released (grey) and as routed now, by layer,
with the changed registers and the used spares outlined."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from metal_plan import read_def, net_pieces, read_lef, place_rect, plain  # noqa: E402

COLOURS = {"Metal1": "#3060ff", "Metal2": "#e03030", "Metal3": "#20a020", "Metal4": "#c0a000",
           "Metal5": "#a030c0"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--before", required=True, help="released DEF")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--report", required=True, help="the ECO stage's report")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    widths, cells = read_lef(arguments.lef)
    units, components, before = read_def(arguments.before)
    _, _, after = read_def(arguments.after)
    text = open(arguments.report).read()
    lists = {}
    for key in ("spares used", "nets given pieces of their wires back", "new nets",
                "released nets the router moved to make way"):
        match = re.search(rf"^metal eco: {key}(?: \d+:)? (.*)$", text, re.M)
        lists[key] = [name for name in re.split(r",\s*", match.group(1).strip()) if name] if match else []
    spares = lists["spares used"]
    nets = lists["nets given pieces of their wires back"] + lists["new nets"] + \
        lists["released nets the router moved to make way"]
    if not spares or not nets:
        raise SystemExit(f"metal picture: {arguments.report} names no used spare or changed net")
    registers = sorted({pin[0] for name in lists["new nets"] for pin in after[name]["pins"]} - set(spares))

    boxes = []
    for name in spares + registers:
        cell, x, y, orient = components[name]
        width, height = cells[cell]["size"]
        boxes.append((name, x, y, x + round(width * units), y + round(height * units)))
    x0 = min(b[1] for b in boxes) - 10 * units
    y0 = min(b[2] for b in boxes) - 10 * units
    x1 = max(b[3] for b in boxes) + 10 * units
    y1 = max(b[4] for b in boxes) + 10 * units
    scale = 900 / max(x1 - x0, y1 - y0)

    def sx(x):
        return (x - x0) * scale

    def sy(y):
        return (y1 - y) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{sx(x1) + 160:.0f}" height="{sy(y0) + 40:.0f}">',
           f'<rect width="100%" height="100%" fill="white"/>',
           f'<text x="4" y="{sy(y0) + 30:.0f}" font-size="13">{arguments.title} '
           f'{(x1 - x0) / units:.0f} x {(y1 - y0) / units:.0f} um</text>']

    def wires(netlist, colour=None, opacity=1.0):
        for name in nets:
            if name not in netlist:
                continue
            for piece in net_pieces(name, netlist[name]):
                if piece["kind"] != "segment":
                    continue
                (ax, ay), (bx, by) = piece["from"], piece["to"]
                width = max(1.0, widths.get(piece["layer"], 0.2) * units * scale)
                out.append(f'<line x1="{sx(ax):.1f}" y1="{sy(ay):.1f}" x2="{sx(bx):.1f}" y2="{sy(by):.1f}" '
                           f'stroke="{colour or COLOURS.get(piece["layer"], "black")}" stroke-width="{width:.1f}" '
                           f'stroke-opacity="{opacity}"/>')

    wires(before, "#b0b0b0", 0.9)
    wires(after)
    for name, bx0, by0, bx1, by1 in boxes:
        colour = "#008080" if name in spares else "black"
        out.append(f'<rect x="{sx(bx0):.1f}" y="{sy(by1):.1f}" width="{(bx1 - bx0) * scale:.1f}" '
                   f'height="{(by1 - by0) * scale:.1f}" fill="none" stroke="{colour}" stroke-width="1.5"/>')
        label = plain(name).replace("u_decode.u_dpll.", "").replace("$_DFF_PP0_", "")
        out.append(f'<text x="{sx(bx0):.1f}" y="{sy(by1) - 2:.1f}" font-size="9" fill="{colour}">{label}</text>')
    legend = [("released wire", "#b0b0b0")] + [(layer, colour) for layer, colour in COLOURS.items()] + \
        [("used spare", "#008080"), ("changed register", "black")]
    for index, (label, colour) in enumerate(legend):
        y = 20 + 16 * index
        out.append(f'<rect x="{sx(x1) + 10:.0f}" y="{y - 9}" width="12" height="10" fill="{colour}"/>')
        out.append(f'<text x="{sx(x1) + 28:.0f}" y="{y}" font-size="11">{label}</text>')
    out.append("</svg>")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()

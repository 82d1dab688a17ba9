#!/usr/bin/env python3
"""Writes a copy of a GDS with one shape of one layer moved, for the mask
list's bad-input run.

The shape is taken from the top cell when that has shapes of its own on the
layer. Otherwise it is taken from the cell with such shapes that is placed
the fewest times, and every placement of that cell moves with it."""

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

from mask_list import CheckError, kit_layers


def layer_key(name, table):
    match = re.fullmatch(r"(\d+)/(\d+)", name)
    if match:
        return int(match[1]), int(match[2])
    full = name if "." in name else name + ".drawing"
    for key, (kit_name, _) in table.items():
        if kit_name == full:
            return key
    raise CheckError(f"the kit's layer table names no {full}")


def placements(layout, top):
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index]:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.cell_inst.size()
    return counts


def own_shapes(cell, index):
    return [shape for shape in cell.shapes(index).each() if shape.is_box() or shape.is_polygon() or shape.is_path()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--layer", required=True, help="kit layer name (Activ, Metal2.pin) or layer/datatype")
    parser.add_argument("--cell", help="cell whose shape is moved, instead of the one chosen")
    parser.add_argument("--dx", type=float, default=0.5, help="move in x, um")
    parser.add_argument("--kit-tech", help="the kit's KLayout technology folder",
                        default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech"))
    arguments = parser.parse_args()

    try:
        table, _ = kit_layers(arguments.kit_tech)
        key = layer_key(arguments.layer, table)
    except CheckError as error:
        sys.exit(f"break_gds: {error}")
    layer_name = table.get(key, (f"unnamed {key[0]}/{key[1]}",))[0]

    if not os.path.isfile(arguments.gds):
        sys.exit(f"break_gds: no file {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"break_gds: {arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    index = layout.find_layer(*key)
    if index is None:
        sys.exit(f"break_gds: {arguments.gds} has no {layer_name} ({key[0]}/{key[1]})")

    # Cell to change
    counts = placements(layout, top)
    if arguments.cell:
        cell = layout.cell(arguments.cell)
        if cell is None:
            sys.exit(f"break_gds: no cell {arguments.cell}")
    elif own_shapes(top, index):
        cell = top
    else:
        holders = [layout.cell(held) for held in counts if own_shapes(layout.cell(held), index)]
        if not holders:
            sys.exit(f"break_gds: no cell under {top.name} has {layer_name} shapes")
        cell = min(holders, key=lambda holder: (counts[holder.cell_index()], holder.name))

    # The lowest, leftmost shape that the move shows in the merged layer.
    # One that other shapes cover before and after would leave the layer as
    # it was.
    step = db.Trans(db.Vector(int(round(arguments.dx / layout.dbu)), 0))
    before = db.Region(cell.shapes(index))
    for shape in sorted(own_shapes(cell, index), key=lambda shape: (shape.bbox().bottom, shape.bbox().left)):
        box = shape.dbbox()
        shape.transform(step)
        change = before ^ db.Region(cell.shapes(index))
        if not change.is_empty():
            break
        shape.transform(step.inverted())
    else:
        sys.exit(f"break_gds: no {layer_name} shape of {cell.name} changes the layer when moved")

    layout.write(arguments.output)
    print(f"break_gds: moved one {layer_name} ({key[0]}/{key[1]}) shape of {cell.name} ({counts[cell.cell_index()]} "
          f"placements under {top.name}) by {arguments.dx} um in x: {box} um, {change.area() * layout.dbu ** 2:.3f} um2 changed")


if __name__ == "__main__":
    main()

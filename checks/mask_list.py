#!/usr/bin/env python3
"""Layers in which a new GDS differs from the released one, and the masks
that must be made again. Exits 0 when only metal and via layers differ, 1
when a base layer does, 2 when the check cannot run."""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
KIT_TECHNOLOGY = "sg13g2.lyt"
LISTED = 4


class CheckError(Exception):
    pass


def kit_layers(tech_dir):
    technology = os.path.join(tech_dir, KIT_TECHNOLOGY)
    try:
        properties_name = ElementTree.parse(technology).getroot().findtext("layer-properties_file")
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's technology: {error}")
    if not properties_name:
        raise CheckError(f"{technology} names no layer properties file")
    path = os.path.join(tech_dir, properties_name.strip())
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer table: {error}")

    table = {}
    for properties in root.iter("properties"):
        name = (properties.findtext("name") or "").strip()
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", properties.findtext("source") or "")
        if name and match:
            table.setdefault((int(match[1]), int(match[2])), (name, len(table)))

    masks = {name.split(".")[0] for name, _ in table.values()}
    missing = [layer for layer in METAL_LAYERS if layer not in masks]
    if missing:
        raise CheckError(f"the kit's layer table {path} names no {', '.join(missing)}")
    return table, path


class Layer:
    def __init__(self, key, table):
        self.key = key
        self.gds = f"{key[0]}/{key[1]}"
        name, self.order = table.get(key, (None, len(table)))
        self.name = name or f"unnamed {self.gds}"
        self.mask = name.split(".")[0] if name else self.gds
        self.metal = self.mask in METAL_LAYERS


class Side:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
        self.path = path
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        self.sha256 = digest.hexdigest()

        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            raise CheckError(f"cannot read {path}: {error}")
        if self.layout.cells() == 0:
            raise CheckError(f"{path} holds no cell")
        self.cells = {cell.name: cell for cell in self.layout.each_cell()}
        if len(self.cells) != self.layout.cells():
            raise CheckError(f"{path} holds two cells of one name")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.tops = sorted(cell.name for cell in self.layout.top_cells())
        self.subtrees = {}

    def region(self, cell, key):
        index = self.layers.get(key)
        return db.Region() if index is None else db.Region(cell.shapes(index))

    def texts(self, cell, key):
        index = self.layers.get(key)
        if index is None:
            return Counter()
        return Counter((shape.text.string, str(shape.text.trans), shape.text.size)
                       for shape in cell.shapes(index).each(db.Shapes.STexts))

    def instance(self, array):
        trans = array.cplx_trans
        return (self.layout.cell_name(array.cell_index), str(trans), array.na, array.nb,
                str(array.a), str(array.b), array.size(), trans.mag)

    def instances(self, cell):
        return Counter(self.instance(instance.cell_inst) for instance in cell.each_inst())

    def subtree(self, name):
        if name not in self.subtrees:
            cell = self.cells[name]
            layers = {}
            for key, index in self.layers.items():
                # Filled by insert: a region made from the iterator counts
                # the shapes of every placement in the layout.
                region, texts = db.Region(), db.Texts()
                region.insert(cell.begin_shapes_rec(index))
                texts.insert(cell.begin_shapes_rec(index))
                count = region.count() + texts.count()
                if count:
                    layers[key] = (count, region.area())
            self.subtrees[name] = layers
        return self.subtrees[name]


class Differences:
    def __init__(self, dbu):
        self.area_unit = dbu * dbu
        self.shapes = Counter()
        self.area = Counter()
        self.cells = defaultdict(dict)
        self.changes = defaultdict(list)
        self.notes = []

    def add(self, key, shapes, area, cell):
        self.shapes[key] += shapes
        self.area[key] += area * self.area_unit
        self.cells[key][cell] = True

    def add_subtree(self, side, child, times, magnification, cell):
        for key, (shapes, area) in side.subtree(child).items():
            self.add(key, shapes * times, area * times * magnification ** 2, cell)


def exact_comparison(new, old):
    """Runs klayout's exact comparison of the two hierarchies and returns,
    for each cell it finds changed, the layers of its own shapes that
    differ and its instances found in one file alone."""
    diff = db.LayoutDiff()
    state = {"cell": None, "layer": None}
    layers = defaultdict(set)
    instances = defaultdict(lambda: (Counter(), Counter()))

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape_only(shape, properties):
        layers[state["cell"]].add(state["layer"])

    def instance_new(array, properties):
        instances[state["cell"]][0][new.instance(array)] += 1

    def instance_old(array, properties):
        instances[state["cell"]][1][old.instance(array)] += 1

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shape_only)
        setattr(diff, f"on_{kind}_in_b_only", shape_only)
    diff.on_instance_in_a_only = instance_new
    diff.on_instance_in_b_only = instance_old

    # Silent would also mute the events above. A box that became an equal
    # polygon is left to the XOR, which is faster than the flags that would
    # have the comparison see them as one.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.DontSummarizeMissingLayers)
    same = diff.compare(new.layout, old.layout, flags)
    return same, layers, instances


def compare(new, old, every_cell):
    if abs(new.layout.dbu - old.layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {new.layout.dbu} and {old.layout.dbu} um")
    differences = Differences(new.layout.dbu)
    both = set(new.cells) & set(old.cells)
    only = {"new": sorted(set(new.cells) - both), "released": sorted(set(old.cells) - both)}

    # Cells to compare
    if not every_cell:
        same, layers, instances = exact_comparison(new, old)
        if not same and not layers and not instances and not only["new"] and not only["released"]:
            differences.notes.append("the exact comparison found a difference in no cell, so every cell was compared")
            every_cell = True
    if every_cell:
        every_layer = set(new.layers) | set(old.layers)
        layers = {name: every_layer for name in both}
        instances = {name: (new.instances(new.cells[name]), old.instances(old.cells[name])) for name in both}
    changed = sorted(both & (set(layers) | set(instances)))

    # Own shapes of each changed cell
    for name in changed:
        cell_new, cell_old = new.cells[name], old.cells[name]
        shape_layers = []
        for key in sorted(layers.get(name, ())):
            xor = new.region(cell_new, key) ^ old.region(cell_old, key)
            texts_new, texts_old = new.texts(cell_new, key), old.texts(cell_old, key)
            texts = sum(((texts_new - texts_old) + (texts_old - texts_new)).values())
            if not xor.is_empty() or texts:
                differences.add(key, xor.count() + texts, xor.area(), name)
                shape_layers.append(key)
        if shape_layers:
            differences.changes[name].append(("shapes", shape_layers))

        # Instances in one file alone, each with all that it places
        keys_new, keys_old = instances.get(name, (Counter(), Counter()))
        for side, extra, label in ((new, keys_new - keys_old, "only new"), (old, keys_old - keys_new, "only released")):
            children = Counter()
            for key, count in extra.items():
                child, size, magnification = key[0], key[6], key[7]
                children[child] += count * size
                differences.add_subtree(side, child, count * size, magnification, name)
            if children:
                differences.changes[name].append((label, children))

    # Cells in one file alone. One that is placed somewhere came in with a
    # changed instance and is counted there.
    for label, side in (("new", new), ("released", old)):
        for name in only[label]:
            if side.cells[name].parent_cells() == 0:
                differences.add_subtree(side, name, 1, 1.0, name)
            differences.changes[name].append((f"cell only {label}", None))
    return differences, both, only, changed, every_cell


def listed(names):
    names = list(names)
    more = f" and {len(names) - LISTED} more" if len(names) > LISTED else ""
    return ", ".join(names[:LISTED]) + more


def report(arguments, new, old, table, table_path, result, seconds):
    differences, both, only, changed, every_cell = result
    layers = sorted((Layer(key, table) for key in differences.shapes), key=lambda layer: (layer.order, layer.key))
    masks = []
    for layer in layers:
        if layer.mask not in masks:
            masks.append(layer.mask)
    base = [mask for mask in masks if mask not in METAL_LAYERS]

    # Files
    lines = [f"Mask list of {arguments.new} against {arguments.old}", ""]
    rows = [("", "new", "released"),
            ("file", new.path, old.path),
            ("sha256", new.sha256, old.sha256),
            ("top cells", " ".join(new.tops), " ".join(old.tops)),
            ("cells", str(len(new.cells)), str(len(old.cells))),
            ("layers", str(len(new.layers)), str(len(old.layers)))]
    width = max(len(row[1]) for row in rows)
    lines += [f"{row[0]:<10} {row[1]:<{width}}  {row[2]}".rstrip() for row in rows]
    lines += ["",
              f"Layer names are the kit's, from {table_path}.",
              f"Cells by name: {len(both)} in both, {len(only['new'])} only new, {len(only['released'])} only released.",
              "Cells compared shape by shape: " + ("every one." if every_cell else
                                                     f"{len(changed)}. The exact comparison found the other "
                                                     f"{len(both) - len(changed)} equal."),
              "Time: " + ", ".join(f"{step} {value:.1f} s" for step, value in seconds.items()) + "."]
    lines += [f"Note: {note}." for note in differences.notes]

    # Layers
    lines += ["", "Layers that differ"]
    if layers:
        rows = [("layer", "gds", "class", "shapes", "area um2", "cells")]
        rows += [(layer.name, layer.gds, "metal" if layer.metal else "base", str(differences.shapes[layer.key]),
                  f"{differences.area[layer.key]:.3f}", listed(differences.cells[layer.key])) for layer in layers]
        widths = [max(len(row[column]) for row in rows) for column in range(5)]
        for row in rows:
            left = [f"{row[column]:<{widths[column]}}" for column in range(3)]
            right = [f"{row[column]:>{widths[column]}}" for column in range(3, 5)]
            lines.append("  ".join(left + right + [row[5]]))
        lines += ["Shapes and area are counted once a cell, not once a placement. For an instance that differs",
                  "they are those of the whole cell placed, and the cell named is the one that holds the instance."]
    else:
        lines.append("none")

    # Cells
    lines += ["", "Cells that differ"]
    for name in sorted(differences.changes):
        parts = []
        for label, content in differences.changes[name]:
            if label == "shapes":
                parts.append("own shapes on " + ", ".join(Layer(key, table).name for key in content))
            elif content is None:
                parts.append(label)
            else:
                children = listed(f"{child} {count}" for child, count in content.most_common())
                parts.append(f"{sum(content.values())} placements {label} ({children})")
        lines.append(f"{name}: " + "; ".join(parts))
    if not differences.changes:
        lines.append("none")

    lines += ["", "Masks to make again"] + (masks or ["none"])
    verdict = "base layers changed: " + ", ".join(base) if base else "base layers unchanged"
    lines += ["", f"mask list: {len(masks)} layers differ, {verdict}"]
    return lines, masks, base


def write(path, lines):
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--new", required=True, help="GDS of the new release")
    parser.add_argument("--old", required=True, help="GDS of the released level")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", help="file for the mask list alone")
    parser.add_argument("--kit-tech", help="the kit's KLayout technology folder",
                        default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech"))
    parser.add_argument("--every-cell", action="store_true",
                        help="compare every cell shape by shape, with no exact comparison first")
    arguments = parser.parse_args()

    # A stale report or list must not outlive a run that stops
    for path in (arguments.report, arguments.list):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        table, table_path = kit_layers(arguments.kit_tech)
        seconds = {}
        start = time.time()
        new, old = Side(arguments.new), Side(arguments.old)
        seconds["read"] = time.time() - start
        start = time.time()
        result = compare(new, old, arguments.every_cell)
        seconds["compare"] = time.time() - start
        lines, masks, base = report(arguments, new, old, table, table_path, result, seconds)
        write(arguments.report, lines)
        write(arguments.list, masks)
    except Exception as error:
        message = f"mask list: error: {error}"
        try:
            write(arguments.report, [message])
        except OSError:
            pass
        print(message, file=sys.stderr)
        sys.exit(2)

    print("\n".join(lines))
    sys.exit(1 if base else 0)


if __name__ == "__main__":
    main()

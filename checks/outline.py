#!/usr/bin/env python3
"""Outline, areas, utilization and partition channels of a routed level, against the level's settings."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from check_floorplan import box_of, read_def, read_lef_sizes  # noqa: E402


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        with open(path) as lef:
            for found in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", lef.read(), re.M | re.S):
                kind = re.search(r"^\s*CLASS\s+([^;]+);", found.group(2), re.M)
                classes[found.group(1)] = " ".join(kind.group(1).split()) if kind else ""
    return classes


def kind_of(master, classes):
    text = classes.get(master, "")
    if text.startswith("BLOCK") or text.startswith("RING") or text.startswith("PAD"):
        return "macro"
    if "WELLTAP" in text:
        return "tap"
    if "ANTENNACELL" in text:
        return "diode"
    if "SPACER" in text:
        return "decap" if "decap" in master else "fill"
    return "logic"


def area_of(item, sizes):
    width, height = sizes[item["master"]]
    return width * height


def row_boxes(design, row_height):
    return [(x, y, x + count * step, y + row_height) for x, y, count, step in design["rows"]]


def free_length(row, blocks):
    spans = sorted((max(row[0], block[0]), min(row[2], block[2])) for block in blocks
                   if block[0] < row[2] and row[0] < block[2] and block[1] < row[3] and row[1] < block[3])
    covered = 0
    reach = row[0]
    for start, end in spans:
        start = max(start, reach)
        if end > start:
            covered += end - start
            reach = end
    return row[2] - row[0] - covered


def read_settings(path):
    """The numeric settings of a level's settings file, {name: value}."""
    values = {}
    with open(path) as text:
        for found in re.finditer(r"^set (\w+) (-?[0-9]+(?:\.[0-9]*)?)\s*$", text.read(), re.M):
            values[found.group(1)] = float(found.group(2))
    return values


def plan_core(design, partitions, row_height, level):
    """The floorplan check's core: the die's width over the rows for a partition, and the
    strip under the partitions at the top."""
    rows = row_boxes(design, row_height)
    bottom = min(row[1] for row in rows)
    if level == "lane":
        die = design["die"]
        return (die[0], bottom, die[2], max(row[3] for row in rows))
    top = min(item["y"] for item in partitions.values()) if partitions else max(row[3] for row in rows)
    return (min(row[0] for row in rows), bottom, max(row[2] for row in rows), top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs or patterns")
    parser.add_argument("--settings", required=True, help="the level's settings file, with the frozen outline")
    parser.add_argument("--partition-settings", help="the partition's settings file, at the top")
    parser.add_argument("--partition", default="sdt_lane", help="master of the partitions at the top")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--aspect", type=float, default=2.0, help="die width over height at the top")
    parser.add_argument("--channel", type=float, default=40.0, help="widest channel between partitions, um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    misses = []

    def say(text=""):
        lines.append(text)
        print(text)

    def expect(condition, text):
        say(("ok    " if condition else "MISS  ") + text)
        if not condition:
            misses.append(text)

    def finish():
        say()
        say(f"{len(misses)} missed")
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
        return 1 if misses else 0

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    settings_files = [args.settings] + ([args.partition_settings] if args.partition_settings else [])
    absent = [path for path in (args.def_file, args.floorplan_def, *settings_files) if not os.path.isfile(path)]
    absent += [pattern for pattern in args.lef if not glob.glob(pattern)]
    if absent:
        for path in absent:
            expect(False, f"input {path} exists")
        return finish()

    say(f"level       {args.level}, routed {args.def_file}")
    say(f"            floorplan {args.floorplan_def}")
    say(f"            settings {', '.join(settings_files)}")
    say()
    settings = read_settings(args.settings)
    wanted = ["die_width", "die_height"] + (["strip", "channel"] if args.level == "top" else [])
    missing = [name for name in wanted if name not in settings]
    if args.level == "top" and not args.partition_settings:
        missing.append("--partition-settings")
    partition_settings = read_settings(args.partition_settings) if args.partition_settings else {}
    missing += [f"partition {name}" for name in ("die_width", "die_height")
                if args.partition_settings and name not in partition_settings]
    expect(not missing, f"the settings give the outline ({', '.join(missing) or 'none missing'})")
    if missing:
        return finish()
    sizes = read_lef_sizes(lefs)
    classes = read_lef_classes(lefs)
    routed = read_def(args.def_file)
    floorplan = read_def(args.floorplan_def)
    dbu = routed["dbu"]
    unknown = sorted({item["master"] for design in (routed, floorplan)
                      for item in design["components"].values() if item["master"] not in sizes})
    expect(not unknown, f"every master has a LEF view ({', '.join(unknown) or 'none missing'})")
    if unknown:
        return finish()
    row_height = round(min(height for name, (_, height) in sizes.items() if kind_of(name, classes) == "logic") * dbu)
    site = min(step for _, _, _, step in routed["rows"])
    um = lambda value: value / dbu
    area = lambda box: (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu

    # Outline
    die = routed["die"]
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    rows = row_boxes(routed, row_height)
    blocks = {name: item for name, item in routed["components"].items() if kind_of(item["master"], classes) == "macro"}
    partitions = {name: item for name, item in blocks.items() if item["master"] == args.partition}
    memories = {name: item for name, item in blocks.items() if item["master"] != args.partition}
    boxes = [box_of(item, sizes, dbu) for item in blocks.values()] + rows
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    say()
    say(f"{'':28} {'x1':>9} {'y1':>9} {'x2':>9} {'y2':>9} {'width':>9} {'height':>9} {'area mm2':>9}")
    for label, box in (("die", die), ("core (rows and macros)", core)):
        say(f"{label:28} {um(box[0]):9.2f} {um(box[1]):9.2f} {um(box[2]):9.2f} {um(box[3]):9.2f} "
            f"{um(box[2] - box[0]):9.2f} {um(box[3] - box[1]):9.2f} {area(box) / 1e6:9.4f}")
    say(f"aspect ratio {width / height:.4f} (width over height), placement site {um(site):.2f} um")

    # Outline against the settings, within half a database unit
    def same(value, setting):
        return abs(value - setting) * dbu < 0.5

    say()
    say(f"      {'outline':30} {'routed um':>9} {'setting':>9}")
    for label, value, name in (("die width", width, "die_width"), ("die height", height, "die_height")):
        expect(same(value, settings[name]), f"{label:30} {value:9.2f} {settings[name]:9.2f}")

    # Macros and their halos
    say()
    say(f"{'macro':38} {'master':32} {'orient':6} {'x':>9} {'y':>9} {'area um2':>11}  halo W S E N (um)")
    hard = [rect for kind, _, soft, rect in routed["blockages"] if kind == "placement" and not soft]
    macro_area = 0.0
    for name, item in sorted(blocks.items(), key=lambda pair: (pair[1]["y"], pair[1]["x"])):
        box = box_of(item, sizes, dbu)
        macro_area += area_of(item, sizes)
        around = [rect for rect in hard if rect[0] <= box[0] and rect[1] <= box[1] and rect[2] >= box[2] and rect[3] >= box[3]]
        halo = "none"
        if around:
            keep = min(around, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
            halo = " ".join(f"{um(value):.2f}" for value in
                            (box[0] - keep[0], box[1] - keep[1], keep[2] - box[2], keep[3] - box[3]))
        say(f"{name:38} {item['master']:32} {item['orient']:6} {um(box[0]):9.2f} {um(box[1]):9.2f} "
            f"{area_of(item, sizes):11.1f}  {halo}")
    say(f"{'macros and partitions':38} {'':32} {'':6} {'':9} {'':9} {macro_area:11.1f}")

    # Standard cells
    say()
    say(f"{'standard cells':20} {'count':>8} {'area um2':>12}")
    totals = {}
    for kind in ("logic", "tap", "diode", "decap", "fill"):
        chosen = [item for item in routed["components"].values()
                  if item["master"] not in blocks and kind_of(item["master"], classes) == kind]
        totals[kind] = sum(area_of(item, sizes) for item in chosen)
        say(f"{kind:20} {len(chosen):8} {totals[kind]:12.1f}")
    without_fill = totals["logic"] + totals["tap"] + totals["diode"]
    say(f"{'without fill':20} {'':8} {without_fill:12.1f}")
    say(f"{'with fill':20} {'':8} {without_fill + totals['decap'] + totals['fill']:12.1f}")

    # Utilization
    say()
    placeable = sum(free_length(row, hard) * (row[3] - row[1]) for row in rows) / dbu / dbu
    say("The outline is fixed, so utilization is a result. Starting and routed utilization use the floorplan")
    say("check's definition, standard cells without fill and SRAMs over the core, which is the die's width over")
    say("the rows in a partition and the strip under the partitions at the top. The placeable figure is")
    say("standard cells without fill over the rows' area less the hard placement blockages that keep the")
    say("macros' halos.")
    fp_partitions = {name: item for name, item in floorplan["components"].items() if item["master"] == args.partition}
    fp_core = plan_core(floorplan, fp_partitions, row_height, args.level)
    fp_cells = sum(area_of(item, sizes) for item in floorplan["components"].values()
                   if kind_of(item["master"], classes) not in ("macro", "fill", "decap"))
    fp_memories = sum(area_of(item, sizes) for item in floorplan["components"].values()
                      if kind_of(item["master"], classes) == "macro" and item["master"] != args.partition)
    routed_core = plan_core(routed, partitions, row_height, args.level)
    memory_area = sum(area_of(item, sizes) for item in memories.values())
    say(f"{'utilization':34} {'area um2':>12} {'core um2':>12} {'percent':>8}")
    starting = 100 * (fp_cells + fp_memories) / area(fp_core)
    say(f"{'starting, at the floorplan':34} {fp_cells + fp_memories:12.1f} {area(fp_core):12.1f} {starting:8.1f}")
    say(f"{'routed':34} {without_fill + memory_area:12.1f} {area(routed_core):12.1f} "
        f"{100 * (without_fill + memory_area) / area(routed_core):8.1f}")
    say(f"{'routed, placeable':34} {without_fill:12.1f} {placeable:12.1f} {100 * without_fill / placeable:8.1f}")
    say()
    if args.level == "lane":
        steps = height / 18.9
        say(f"partition height {height:.2f} um, {steps:.2f} steps of 18.9 um")
        return finish()

    # Partitions in a row
    expect(abs(width - args.aspect * height) <= um(site),
           f"die {width:.2f} x {height:.2f} um is {args.aspect:g}:1 within one site "
           f"({width - args.aspect * height:+.3f} um)")
    ordered = sorted(partitions.items(), key=lambda pair: pair[1]["x"])
    names = [name for name, _ in ordered]
    lane_boxes = [box_of(item, sizes, dbu) for _, item in ordered]
    expect(len(ordered) == args.partitions, f"{len(ordered)} partitions of {args.partition} ({args.partitions} expected)")
    expect(names == sorted(names, key=lambda text: [int(n) for n in re.findall(r"\d+", text)]),
           f"partitions from west to east: {', '.join(names)}")
    expect(len({box[1] for box in lane_boxes}) <= 1 and len({box[3] for box in lane_boxes}) <= 1,
           f"partitions aligned in one row (south edges at {', '.join(sorted({f'{um(box[1]):.2f}' for box in lane_boxes}))} um)")
    expect(len({item["orient"] for _, item in ordered}) <= 1,
           f"partitions in one orientation ({', '.join(sorted({item['orient'] for _, item in ordered}))})")
    for name, box in zip(names, lane_boxes):
        size = (um(box[2] - box[0]), um(box[3] - box[1]))
        expect(same(size[0], partition_settings["die_width"]) and same(size[1], partition_settings["die_height"]),
               f"{name} is {size[0]:.2f} x {size[1]:.2f} um, its settings' outline "
               f"{partition_settings['die_width']:.2f} x {partition_settings['die_height']:.2f} um")
    say()
    say(f"      {'space':30} {'width um':>9} {'setting':>9} {'limit':>6}")
    for (left, left_box), (right, right_box) in zip(zip(names, lane_boxes), zip(names[1:], lane_boxes[1:])):
        gap = um(right_box[0] - left_box[2])
        expect(0 <= gap <= args.channel and same(gap, settings["channel"]),
               f"{'channel ' + left + ' to ' + right:30} {gap:9.2f} {settings['channel']:9.2f} {args.channel:6g}")
    if lane_boxes:
        below = [row for row in rows if row[3] <= min(box[1] for box in lane_boxes)]
        strip = um(min(box[1] for box in lane_boxes) - min(row[1] for row in below)) if below else 0.0
        expect(same(strip, settings["strip"]), f"{'strip under the partitions':30} {strip:9.2f} {settings['strip']:9.2f}")
    if lane_boxes:
        edges = [
            (f"core west to {names[0]}", lane_boxes[0][0] - core[0]),
            (f"die west to {names[0]}", lane_boxes[0][0] - die[0]),
            (f"{names[-1]} to core east", core[2] - lane_boxes[-1][2]),
            (f"{names[-1]} to die east", die[2] - lane_boxes[-1][2]),
            ("partitions to core north", core[3] - max(box[3] for box in lane_boxes)),
            ("partitions to die north", die[3] - max(box[3] for box in lane_boxes)),
            ("rows to partitions", min(box[1] for box in lane_boxes) - max((row[3] for row in below), default=die[1])),
            ("die south to rows", min(row[1] for row in rows) - die[1]),
        ]
        lane_top = max(box[3] for box in lane_boxes)
        above = [row for row in rows if row[1] >= lane_top]
        if above:
            edges.append(("partitions to the row above", min(row[1] for row in above) - lane_top))
            edges.append(("row above to die north", die[3] - max(row[3] for row in above)))
        for label, gap in edges:
            say(f"      {label:30} {um(gap):9.2f}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())

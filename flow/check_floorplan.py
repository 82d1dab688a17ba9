#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets."""

import argparse
import glob
import math
import re
import sys

ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "tracks": []}
    section = None
    item = None
    with open(path) as text:
        content = text.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = [int(value) for value in die.groups()]
    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", content, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"].append((layer, axis, int(start), int(step)))
    design["rows"] = [
        (int(x), int(y), int(count), int(step))
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", content, re.M)
    ]
    content = re.sub(r"^(END \w+)[ \t]*$", r"\1 ;", content, flags=re.M)
    for statement in content.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            design["components"][words[1].replace("\\", "")] = {
                "master": words[2],
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": ORIENT[place.group(4)] if place else None,
            }
        elif section == "PINS" and words[0] == "-":
            name = words[1].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "net": words[4] if len(words) > 4 and words[2] == "+" and words[3] == "NET" else name,
            }
        elif section == "BLOCKAGES" and words[0] == "-":
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            kind = "layer" if words[1] == "LAYER" else "placement"
            soft = "SOFT" in words
            design["blockages"].append((kind, words[2] if kind == "layer" else None, soft,
                                        [int(value) for value in rect.groups()]))
        elif section == "NETS" and words[0] == "-":
            name = words[1].replace("\\", "")
            design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    return design


class Check:
    def __init__(self):
        self.misses = 0

    def expect(self, condition, text):
        print(("ok    " if condition else "MISS  ") + text)
        if not condition:
            self.misses += 1


def box_of(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def side_of(pin, die):
    x1, y1, x2, y2 = die
    distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
    return min(distances, key=distances.get)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def scan_chains(design):
    """Follow each scan_in port through SCD and Q pins, and any buffers, to a scan_out port."""
    components = design["components"]
    loads = {}
    outputs = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("SCD", "A"):
                loads.setdefault(net, []).append((inst, pin))
            if pin in ("Q", "X"):
                outputs[inst] = net

    def next_flops(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            master = components.get(inst, {}).get("master", "")
            if pin == "SCD":
                found.append(inst)
            elif depth < 8 and re.match(r"sg13g2_(buf|dlygate)", master) and inst in outputs:
                found += next_flops(outputs[inst], depth + 1)
        return found

    def reaches(net, port_net, depth=0):
        if net == port_net:
            return True
        return depth < 8 and any(reaches(outputs[inst], port_net, depth + 1) for inst, pin in loads.get(net, [])
                                 if pin == "A" and inst in outputs
                                 and re.match(r"sg13g2_(buf|dlygate)", components.get(inst, {}).get("master", "")))

    port_nets = {name: pin["net"].replace("\\", "") for name, pin in design["pins"].items()}
    chains = {}
    for name, net in port_nets.items():
        found = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if not found:
            continue
        index = int(found.group(1))
        members = []
        seen = set()
        while True:
            following = next_flops(net)
            if len(following) != 1 or following[0] in seen:
                break
            seen.add(following[0])
            members.append(following[0])
            net = outputs.get(following[0])
        end = port_nets.get(f"scan_out[{index}]")
        chains[index] = (members, bool(members) and net is not None and reaches(net, end))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan stage, for utilization")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or patterns")
    parser.add_argument("--utilization", type=float, required=True, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points")
    parser.add_argument("--halo", type=float, default=4.0, help="least halo on a side without pins, um")
    parser.add_argument("--pin-halo", type=float, default=10.0, help="least halo on the pin side, um")
    parser.add_argument("--aspect", type=float, default=2.0, help="die width over height at the top")
    parser.add_argument("--grid", type=float, default=18.9, help="partition grid, um")
    parser.add_argument("--channel", type=float, default=40.0, help="widest channel between partitions, um")
    parser.add_argument("--chains", type=int, nargs="+", required=True, help="scan chain indices of the level")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--pin-layers", nargs="+", default=["Metal3", "Metal4"])
    parser.add_argument("--metal5-pitch", type=float, default=0.42)
    args = parser.parse_args()

    sizes = read_lef_sizes([path for pattern in args.lef for path in sorted(glob.glob(pattern))])
    floorplan = read_def(args.floorplan_def)
    placed = read_def(args.placed_def)
    dbu = placed["dbu"]
    die = placed["die"]
    check = Check()
    components = placed["components"]
    macros = {name: item for name, item in components.items() if name and item["master"] in sizes
              and (item["master"].startswith("RM_") or item["master"].startswith("sdt_"))}
    cells = {name: item for name, item in components.items() if name not in macros and item["x"] is not None}

    # Utilization at the floorplan
    rows = floorplan["rows"]
    row_height = None
    core = [min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows), 0, 0]
    core[2] = max(x + count * step for x, _, count, step in rows)
    for name in sizes:
        if name.startswith("sg13g2_"):
            row_height = round(sizes[name][1] * dbu)
            break
    core[3] = max(y for _, y, _, _ in rows) + row_height
    fp_components = floorplan["components"]
    area = lambda item: sizes[item["master"]][0] * sizes[item["master"]][1]
    cell_area = sum(area(item) for item in fp_components.values() if item["master"].startswith("sg13g2_"))
    buffer_area = sum(area(item) for item in fp_components.values() if item["master"].startswith("RM_"))
    if args.level == "lane":
        core_area = (floorplan["die"][2] - floorplan["die"][0]) / dbu * (core[3] - core[1]) / dbu
        utilization = 100 * (cell_area + buffer_area) / core_area
        check.expect(abs(utilization - args.utilization) <= args.tolerance,
                     f"utilization {utilization:.1f}% against {args.utilization:.1f}% at the floorplan")
    else:
        # Strip: the core's width times the height under the partitions. The
        # only other row is the one above the partitions, for the north ports.
        lanes = [item for item in fp_components.values() if item["master"].startswith("sdt_")]
        lane_bottom = min(item["y"] for item in lanes) if lanes else core[1]
        lane_top = max(item["y"] + round(sizes[item["master"]][1] * dbu) for item in lanes) if lanes else core[3]
        strip_height = lane_bottom - core[1]
        above = [y for _, y, _, _ in rows if y >= lane_top + round(args.halo * dbu)]
        check.expect(all(y + row_height <= lane_bottom or y in above for _, y, _, _ in rows) and len(set(above)) <= 1,
                     f"rows only in the strip and in one row above the partitions ({len(set(above))} above)")
        strip_area = (core[2] - core[0]) / dbu * strip_height / dbu
        utilization = 100 * (cell_area + buffer_area) / strip_area if strip_area > 0 else 0
        check.expect(abs(utilization - args.utilization) <= args.tolerance,
                     f"utilization {utilization:.1f}% of the strip against {args.utilization:.1f}% at the floorplan")
        width = (die[2] - die[0]) / dbu
        height = (die[3] - die[1]) / dbu
        check.expect(abs(width / height - args.aspect) < 0.001, f"die {width:.2f} x {height:.2f} um, {args.aspect}:1")

    # Every cell placed, none in a macro's halo
    check.expect(all(item["x"] is not None for item in components.values()), "every instance placed")
    for name, item in sorted(macros.items()):
        box = box_of(item, sizes, dbu)
        halo = round(args.halo * dbu)
        pin_halo = round(args.pin_halo * dbu)
        if item["master"].startswith("sdt_"):
            keep = (box[0], box[1] - halo, box[2], box[3])
        elif item["orient"] == "R90":
            keep = (box[0] - halo, box[1] - halo, box[2] + pin_halo, box[3] + halo)
        else:
            keep = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + pin_halo)
        intruders = [cell for cell, place in cells.items() if place["master"] in sizes
                     and overlaps(keep, box_of(place, sizes, dbu))]
        check.expect(not intruders, f"halo of {name} clear of cells ({len(intruders)} inside)")

    # Macro orientation and position
    memories = {name: item for name, item in macros.items() if item["master"].startswith("RM_")}
    if args.level == "lane":
        qualifier = [item for item in memories.values() if "256x32" in item["master"]]
        pattern = [item for item in memories.values() if "256x64" in item["master"]]
        check.expect(len(qualifier) == 1 and len(pattern) == 1, "one qualifier and one pattern table")
        for name, item in sorted(memories.items()):
            check.expect(item["orient"] == "R90", f"{name} turned R90, pins east (is {item['orient']})")
            check.expect(box_of(item, sizes, dbu)[0] - die[0] <= round(args.halo * 1.5 * dbu), f"{name} at the west edge")
        if qualifier and pattern:
            check.expect(qualifier[0]["y"] > pattern[0]["y"], "qualifier table above pattern table")
        height = (die[3] - die[1]) / dbu
        check.expect(abs(height / args.grid - round(height / args.grid)) < 1e-6,
                     f"lane height {height:.2f} um on the {args.grid} um grid")
        check.expect(height >= 1209.6, f"lane height {height:.2f} um holds one memory column (1209.6 um)")
    else:
        lanes = sorted((item for item in macros.values() if item["master"].startswith("sdt_")), key=lambda item: item["x"])
        check.expect(len(lanes) == 4, f"four partitions ({len(lanes)})")
        lane_boxes = [box_of(item, sizes, dbu) for item in lanes]
        names = [name for item in lanes for name, other in macros.items() if other is item]
        check.expect(names == sorted(names, key=lambda text: [int(n) for n in re.findall(r"\d+", text)]),
                     "partitions in order, lane 0 at the west")
        for name, item, box in zip(names, lanes, lane_boxes):
            check.expect(item["orient"] == "R0", f"{name} unturned")
            offset = (box[1] - die[1]) / dbu / args.grid
            check.expect(abs(offset - round(offset)) < 1e-6, f"{name} on the {args.grid} um grid")
        for left, right in zip(lane_boxes, lane_boxes[1:]):
            gap = (right[0] - left[2]) / dbu
            check.expect(0 <= gap <= args.channel, f"channel of {gap:.2f} um")
        for name, item in sorted(memories.items()):
            box = box_of(item, sizes, dbu)
            check.expect(item["orient"] == "MX", f"{name} mirrored, pins north (is {item['orient']})")
            check.expect(box[1] == core[1], f"{name} at the core's south edge")
            check.expect(box[0] == core[0] or core[2] - box[2] < round(dbu), f"{name} at the core's west or east end")

    # Pin sides and layers
    pins = placed["pins"]
    signal_pins = {name: pin for name, pin in pins.items() if name not in ("VDD", "VSS")}
    for name in ("VDD", "VSS"):
        check.expect(name in pins and pins[name]["layer"] == args.supply_layer, f"{name} pin on {args.supply_layer}")
    wrong_layer = [name for name, pin in signal_pins.items() if pin["layer"] not in args.pin_layers]
    check.expect(not wrong_layer, f"signal pins on {', '.join(args.pin_layers)} ({len(wrong_layer)} elsewhere)")

    def expect_side(pattern, side, span=None, label=""):
        chosen = {name: pin for name, pin in signal_pins.items() if re.fullmatch(pattern, name)}
        wrong = [name for name, pin in chosen.items() if side_of(pin, die) != side
                 or (span and not span[0] <= pin["x"] <= span[1])]
        check.expect(chosen and not wrong, f"{len(chosen)} pins {pattern} on the {side} edge{label} ({len(wrong)} not)")

    if args.level == "lane":
        expect_side(r"in_.*", "north")
        expect_side(r"(?!in_).*", "south")
    else:
        for index, box in enumerate(lane_boxes):
            expect_side(rf"lane{index}_.*", "north", (box[0], box[2]), f" above lane {index}")
        expect_side(r"timebase_.*", "east")
        expect_side(r"ahb_.*", "south", (lane_boxes[1][0], lane_boxes[1][2]), " under lane 1")
        expect_side(r"record_.*", "south", (lane_boxes[2][0], lane_boxes[2][2]), " under lane 2")
        expect_side(r"(clk|rst)_.*", "south")
        expect_side(r"scan_.*|test_mode", "west")

    # Routing layers: tracks and reserved Metal5 tracks
    tracks = {(layer, axis): (start, step) for layer, axis, start, step in placed["tracks"]}
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        check.expect(tracks.get((layer, "X"), (0, 0))[1] == round(0.48 * dbu)
                     and tracks.get((layer, "Y"), (0, 0))[1] == round(0.42 * dbu),
                     f"{layer} tracks at 0.48 um in x and 0.42 um in y")
    reserved_pitch = round(5 * args.metal5_pitch * dbu)
    reserved = sorted((rect[1] + rect[3]) // 2 for kind, layer, _, rect in placed["blockages"]
                      if kind == "layer" and layer == "Metal5" and rect[0] <= die[0] and rect[2] >= die[2])
    expected = math.floor((die[3] - die[1]) / reserved_pitch) + 1
    regular = all((y - die[1]) % reserved_pitch == 0 for y in reserved[1:-1])
    check.expect(len(reserved) == expected and regular,
                 f"{len(reserved)} reserved Metal5 tracks across the outline every {reserved_pitch / dbu} um ({expected} expected)")

    # Scan chains
    chains = scan_chains(placed)
    scan_flops = {name for name, item in components.items() if item["master"].startswith("sg13g2_sdf")}
    on_chains = set()
    for index in args.chains:
        members, closed = chains.get(index, ([], False))
        on_chains.update(members)
        check.expect(closed, f"scan chain {index} runs from scan_in[{index}] to scan_out[{index}] through {len(members)} flops")
    check.expect(scan_flops and scan_flops <= on_chains,
                 f"every scan flop on a chain ({len(scan_flops - on_chains)} of {len(scan_flops)} left out)")
    plain = [name for name, item in components.items() if re.fullmatch(r"sg13g2_df\S*", item["master"])]
    check.expect(not plain, f"no flop without scan ({len(plain)})")

    print(f"{check.misses} missed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Holds a placed level to the plan's spare cells (Boucle-SDT design plan,
Spare cells), from its DEF alone:

- every group is complete: the plan's cells, by name and master, and ties;
- every register lies within the plan's distance (Manhattan, between cell
  centres) of every cell of one complete group;
- every input of a spare cell is on a net that a tie cell of its own group
  drives, with at most the plan's loads a tie, within the plan's reach;
- no output of a spare cell is connected, but those of the spares that a
  metal-only ECO used (--used), each of which must drive cells of the
  design and no spare;
- cells that such an ECO took out of the logic (--freed) are placed, with
  their outputs open.

Registers are the cells with a flip-flop in the Liberty file, spares aside.
Prints one line a check and a verdict, writes them to the report, and exits
nonzero on any miss. With --list it also writes the spare list of the
hand-off: instance, cell, place, orientation, tie and state (free, used
with the net it drives, or freed).""" 

import argparse
import re
import sys

SPARE = re.compile(r"spare_(\d+)_(.+)_(\d+)$")


def read_group(path):
    plan = {"cells": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] in ("distance", "pitch") and len(words) == 2:
                plan[words[0]] = float(words[1])
            elif words[0] == "tie" and len(words) == 4:
                plan["tie"] = (words[1], int(words[2]), float(words[3]))
            elif words[0] == "cell" and len(words) == 4:
                plan["cells"].append((words[1], words[2], int(words[3])))
            else:
                raise SystemExit(f"spares: unread line {number} of {path}")
    if "distance" not in plan or "tie" not in plan or not plan["cells"]:
        raise SystemExit(f"spares: {path} gives no distance, tie or cell")
    return plan


def read_lef(path):
    masters = {}
    name = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "inputs": set(), "outputs": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                kind = words[1].rstrip(";")
                if kind == "INPUT":
                    masters[name]["inputs"].add(pin)
                elif kind == "OUTPUT":
                    masters[name]["outputs"].add(pin)
            elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                masters[name]["inputs"].discard(pin)
                masters[name]["outputs"].discard(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_flops(path):
    flops = set()
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                name = match.group(1)
            elif name and re.match(r"\s*(ff|ff_bank)\s*\(", line):
                flops.add(name)
    if not flops:
        raise SystemExit(f"spares: no flip-flop in {path}")
    return flops


def clock_wires(path):
    """The routing statements of every clock net of a DEF, by net."""
    wires = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"NETS \d+", stripped):
                section = "NETS"
            elif stripped.startswith("END NETS"):
                break
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    statements = [stripped]
                else:
                    statements.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statements)
                    if "+ USE CLOCK" in text:
                        wires[net] = text
                    net = None
    if not wires:
        raise SystemExit(f"spares: no clock net in {path}")
    return wires


def read_def(path):
    """Units, components (master, x, y, orientation) and, for each net, its
    pins as (instance, pin) pairs."""
    units = None
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif re.match(r"(COMPONENTS|NETS|SPECIALNETS) \d+", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    raise SystemExit(f"spares: unread component in {path}: {stripped[:80]}")
                components[match.group(1)] = (match.group(2), int(match.group(4)), int(match.group(5)),
                                              match.group(6))
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                if net is not None and not stripped.startswith(("+", "NEW")):
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                        nets[net].append((inst.replace("\\", ""), pin))
                if stripped.endswith(";"):
                    net = None
    if units is None or not components:
        raise SystemExit(f"spares: {path} has no units or components")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the cells' LEF")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for the registers")
    parser.add_argument("--group", required=True, help="the plan's group (flow/spares/group.txt)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", help="spare list to write for the hand-off")
    parser.add_argument("--released", help="the released DEF, whose clock nets must keep their pins and wires")
    parser.add_argument("--typical", help="the cells' typical Liberty, for the spares' leakage")
    parser.add_argument("--signoff-report", help="the level's sign-off report.json, for the share of its power")
    parser.add_argument("--used", default="", help="spares that an ECO used, comma-separated")
    parser.add_argument("--freed", default="", help="cells that an ECO freed, comma-separated")
    arguments = parser.parse_args()

    used = {name for name in arguments.used.split(",") if name}
    freed = {name for name in arguments.freed.split(",") if name}
    plan = read_group(arguments.group)
    masters = read_lef(arguments.lef)
    flops = read_flops(arguments.liberty)
    units, components, nets = read_def(arguments.def_path)
    tie_master, tie_loads, tie_reach = plan["tie"]
    misses = []
    lines = []

    def centre(name):
        master, x, y, orient = components[name]
        if master not in masters or masters[master]["size"] is None:
            raise SystemExit(f"spares: no LEF size of {master}")
        width, height = masters[master]["size"]
        return x / units + width / 2, y / units + height / 2

    # Groups
    groups = {}
    for name, (master, x, y, orient) in components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[f"{match.group(2)}_{match.group(3)}"] = name
    if not groups:
        misses.append("no spare cell in the layout")
    complete = []
    for g in sorted(groups):
        cells = groups[g]
        wanted = {f"{label}_{k}": master for label, master, count in plan["cells"] for k in range(count)}
        missing = [key for key, master in wanted.items()
                   if key not in cells or components[cells[key]][0] != master]
        ties = [key for key in cells if key.startswith("tie_")]
        extra = [key for key in cells if key not in wanted and not key.startswith("tie_")]
        if missing or extra or not ties:
            misses.append(f"group {g} is not complete: missing {', '.join(missing) or 'none'}, "
                          f"extra {', '.join(extra) or 'none'}, {len(ties)} ties")
        else:
            complete.append(g)
    spare_names = {name for cells in groups.values() for name in cells.values()}
    lines.append(f"groups {len(groups)}, complete {len(complete)}; spare cells {len(spare_names)}")

    # Registers against complete groups
    logic = {g: [groups[g][f"{label}_{k}"] for label, master, count in plan["cells"] for k in range(count)]
             for g in complete}
    places = {g: [centre(name) for name in logic[g]] for g in complete}
    registers = [name for name, (master, x, y, orient) in components.items()
                 if master in flops and name not in spare_names]
    if not registers:
        misses.append("no register in the layout")
    farthest = 0.0
    single = {}
    uncovered = []
    for name in registers:
        rx, ry = centre(name)
        reaches = []
        for g in complete:
            reach = max(abs(rx - x) + abs(ry - y) for x, y in places[g])
            reaches.append((reach, g))
        near = [g for reach, g in reaches if reach <= plan["distance"]]
        best = min(reaches)[0] if reaches else float("inf")
        if not near:
            uncovered.append((name, best))
        else:
            farthest = max(farthest, min(reach for reach, g in reaches if reach <= plan["distance"]))
            if len(near) == 1:
                single[near[0]] = single.get(near[0], 0) + 1
    lines.append(f"registers {len(registers)}, within {plan['distance']:g} um of every cell of a complete "
                 f"group: {len(registers) - len(uncovered)}; farthest register from its nearest group "
                 f"{farthest:.1f} um")
    for name, best in sorted(uncovered, key=lambda u: -u[1])[:20]:
        misses.append(f"register {name} lies {best:.1f} um from the farthest cell of its nearest complete group")
    if len(uncovered) > 20:
        misses.append(f"and {len(uncovered) - 20} more registers beyond {plan['distance']:g} um")
    if single:
        lines.append(f"groups that alone serve some register: {len(single)} "
                     f"(group {max(single, key=single.get)} alone serves {max(single.values())})")

    # Ties and outputs
    pins = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
    drivers = {}
    loads = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in components and components[inst][0] == tie_master and \
                    pin in masters[tie_master]["outputs"]:
                drivers[net] = inst
            else:
                loads.setdefault(net, []).append((inst, pin))
    inputs = 0
    farthest_tie = 0.0
    tie_of = {}
    state_of = {}
    unknown = sorted(used - spare_names)
    if unknown:
        misses.append(f"spares named as used are not spares of the layout: {', '.join(unknown)}")
    for g, cells in sorted(groups.items()):
        for key, name in sorted(cells.items()):
            master = components[name][0]
            if master == tie_master and key.startswith("tie_"):
                continue
            for pin in sorted(masters[master]["inputs"]):
                inputs += 1
                net = pins.get((name, pin))
                tie = drivers.get(net)
                if tie is None and name in used and net:
                    tie_of[name] = tie_of.get(name, []) + [f"{pin}=net:{net}"]
                    continue
                if tie is None:
                    misses.append(f"{name}/{pin} is not tied" + (f" (net {net})" if net else ""))
                    continue
                match = SPARE.match(tie)
                if not match or int(match.group(1)) != g:
                    misses.append(f"{name}/{pin} is tied by {tie}, not by a tie of its own group")
                tx, ty = centre(tie)
                cx, cy = centre(name)
                farthest_tie = max(farthest_tie, abs(tx - cx) + abs(ty - cy))
                tie_of[name] = tie_of.get(name, []) + [f"{pin}={tie}"]
            for pin in sorted(masters[master]["outputs"]):
                if (name, pin) in pins and name not in used:
                    misses.append(f"output {name}/{pin} is connected to {pins[(name, pin)]}")
                elif name in used:
                    net = pins.get((name, pin))
                    targets = [load for load in loads.get(net, []) if load != (name, pin)] if net else []
                    if not targets:
                        misses.append(f"used spare {name} drives nothing from {pin}")
                    for inst, load_pin in targets:
                        if inst in spare_names:
                            misses.append(f"used spare {name} drives {inst}/{load_pin}, which is a spare")
                    state_of[name] = f"used:{net}:" + ",".join(f"{inst}/{load_pin}" for inst, load_pin in targets)
    for net, tie in drivers.items():
        if tie in spare_names:
            count = len(loads.get(net, []))
            if count > tie_loads:
                misses.append(f"tie {tie} feeds {count} inputs, more than {tie_loads}")
            for inst, pin in loads.get(net, []):
                if inst not in spare_names:
                    misses.append(f"tie {tie} of the spares feeds {inst}/{pin}, which is no spare")
    if farthest_tie > tie_reach:
        misses.append(f"a tie feeds an input {farthest_tie:.1f} um away, beyond {tie_reach:g} um")
    connected = sum(1 for name in spare_names for pin in masters[components[name][0]]["outputs"]
                    if (name, pin) in pins and components[name][0] != tie_master)
    lines.append(f"spare inputs {inputs}, each on a tie of its group or, for a used spare, on its logic, "
                 f"at most {tie_loads} a tie, farthest {farthest_tie:.1f} um; spare outputs connected: "
                 f"{connected}, used spares named: {len(used)}")
    for name in sorted(used & spare_names):
        lines.append(f"used spare {name} ({components[name][0]}): {state_of.get(name, 'open')}")

    # Cells freed by an ECO: placed, outputs open
    for name in sorted(freed):
        if name not in components:
            misses.append(f"freed cell {name} is not in the layout")
            continue
        master = components[name][0]
        for pin in sorted(masters.get(master, {}).get("outputs", [])):
            if (name, pin) in pins:
                misses.append(f"freed cell {name} still drives {pins[(name, pin)]} from {pin}")
        state_of[name] = "freed"
    lines.append(f"freed cells: {len(freed)}" + (f" ({', '.join(sorted(freed))})" if freed else ""))

    # Groups whose every cell is still free, after the spares an ECO used
    free_groups = [g for g in complete if not set(logic[g]) & used]
    if used:
        reach_free = 0.0
        beyond = 0
        for name in registers:
            rx, ry = centre(name)
            best = min((max(abs(rx - x) + abs(ry - y) for x, y in places[g]) for g in free_groups),
                       default=float("inf"))
            if best > plan["distance"]:
                beyond += 1
            else:
                reach_free = max(reach_free, best)
        lines.append(f"groups with every cell free: {len(free_groups)} of {len(complete)}; registers beyond "
                     f"{plan['distance']:g} um of such a group: {beyond}")

    # Clock nets as released: pins and wires, statement for statement
    if arguments.released:
        before = clock_wires(arguments.released)
        after = clock_wires(arguments.def_path)
        changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        for name in changed[:10]:
            misses.append(f"clock net {name} differs from the released one"
                          + ("" if name in before and name in after else " (in one layout only)"))
        if len(changed) > 10:
            misses.append(f"and {len(changed) - 10} more clock nets differ")
        lines.append(f"clock nets: {len(after)}, {len(changed)} differ from the released DEF")

    # Power: every spare input is static and no spare is clocked, so the
    # spares draw leakage alone
    if arguments.typical:
        leakage = {}
        unit = None
        cell = None
        with open(arguments.typical) as handle:
            for line in handle:
                match = re.match(r'\s*leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?', line)
                if match:
                    unit = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[match.group(1)]
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                match = re.match(r"\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", line)
                if match and cell:
                    leakage[cell] = float(match.group(1))
        if unit is None:
            misses.append(f"no leakage unit in {arguments.typical}")
        else:
            watts = 0.0
            for name in spare_names:
                master = components[name][0]
                if master not in leakage:
                    misses.append(f"no leakage of {master} in {arguments.typical}")
                    continue
                watts += leakage[master] * unit
            line = f"spare leakage at the typical corner {watts * 1e6:.3f} uW, and no switching"
            if arguments.signoff_report:
                import json
                with open(arguments.signoff_report) as handle:
                    figures = json.load(handle).get("figures", {})
                if "power_mw" not in figures:
                    misses.append(f"no power_mw figure in {arguments.signoff_report}")
                else:
                    line += (f": {100 * watts * 1e3 / figures['power_mw']:.5f}% of the level's "
                             f"{figures['power_mw']:.2f} mW")
            lines.append(line)

    verdict = "FAIL" if misses else "PASS"
    with open(arguments.report, "w") as handle:
        handle.write(f"spares of {arguments.def_path} against {arguments.group}\n")
        for line in lines:
            handle.write(line + "\n")
        for miss in misses:
            handle.write(f"miss: {miss}\n")
        handle.write(f"{verdict}  spares: {len(misses)} misses\n")
    for line in lines:
        print(line)
    for miss in misses[:40]:
        print(f"miss: {miss}")
    print(f"{verdict}  spares: {len(misses)} misses")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(f"# Spare cells of {components and arguments.def_path}, written by checks/spares.py\n")
            handle.write("# instance cell x_um y_um orientation ties (input=tie cell) state "
                         "(free, used:net:loads, freed)\n")
            for g, cells in sorted(groups.items()):
                for key, name in sorted(cells.items(), key=lambda item: item[0]):
                    master, x, y, orient = components[name]
                    ties = ",".join(tie_of.get(name, [])) or "-"
                    state = state_of.get(name, "free")
                    handle.write(f"{name} {master} {x / units:.3f} {y / units:.3f} {orient} {ties} {state}\n")
            for name in sorted(freed & set(components)):
                master, x, y, orient = components[name]
                handle.write(f"{name} {master} {x / units:.3f} {y / units:.3f} {orient} - freed\n")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Endpoints whose logic differs between two synthesized netlists of a level.

Registers, clock gates and macros match by instance name, ports by name. Each
endpoint's input cone is evaluated on random words at the cone's leaves
(register and macro outputs, input ports and constants) in both netlists, and
an endpoint whose values differ in any bit is changed. Equal values are
taken as equal logic: the equivalence check of the finished layout decides.
"""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))

from netlist import Design, NetlistError, read_cell_ports, read_netlist  # noqa: E402

WORDS = 64
MASK = (1 << 64) - 1


def read_liberty(path):
    """Output functions of the combinational cells, and the sequential cells."""
    functions = {}
    sequential = set()
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                sequential.add(cell)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    for cell in sequential:
        functions.pop(cell, None)
    return functions, sequential


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", str(MASK), expression)
    return eval(f"lambda v: ({expression}) & {MASK}")  # noqa: S307


class Evaluator:
    def __init__(self, view, functions, seed):
        self.view = view
        self.functions = functions
        self.seed = seed
        self.values = {}
        self.compiled = {}
        self.leaves = set()

    def leaf(self, key):
        self.leaves.add(key)
        rng = random.Random(f"{self.seed}:{key}")
        return [rng.getrandbits(64) for _ in range(WORDS)]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return [0] * WORDS
        if net == "1'b1":
            return [MASK] * WORDS
        driver = self.view.drivers.get(net)
        if driver is None:
            value = [0] * WORDS
        elif driver[0] == "port":
            value = self.leaf(("port", driver[1]))
        else:
            instance = self.view.module.instances[driver[0]]
            functions = self.functions.get(instance.cell)
            if functions is None or driver[1] not in functions:
                value = self.leaf(("pin", driver[0], driver[1]))
            else:
                key = (instance.cell, driver[1])
                if key not in self.compiled:
                    self.compiled[key] = compile_function(functions[driver[1]])
                self.values[net] = None
                inputs = {pin: self.net(self.view.pin_bits[driver[0], pin])
                          for pin in instance.pins if (driver[0], pin) in self.view.pin_bits
                          and pin not in functions}
                value = [self.compiled[key]({pin: bits[w] for pin, bits in inputs.items()})
                         for w in range(WORDS)]
        self.values[net] = value
        return value


def endpoints(view, sequential, macros):
    """Input pins of registers, clock gates and macros, and output ports."""
    result = {}
    for name, instance in view.module.instances.items():
        if instance.cell in sequential or instance.cell in macros:
            for pin in instance.pins:
                if (name, pin) in view.pin_bits and view.drivers.get(view.pin_bits[name, pin]) != (name, pin):
                    result[("pin", name, pin)] = view.pin_bits[name, pin]
    for port in view.module.ports:
        if view.module.directions[port] == "output":
            for bit in view.module.port_bits(port):
                result[("port", bit)] = view.net(bit)
    return result


def cone(view, functions, endpoint_net):
    """Combinational cells behind a net, leaves first, and the leaves."""
    cells, leaves, seen = [], set(), set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        driver = view.drivers.get(net)
        if net.startswith("1'b") or driver is None or driver[0] == "port":
            leaves.add(net)
            return
        instance = view.module.instances[driver[0]]
        if instance.cell not in functions:
            leaves.add(net)
            return
        for pin in instance.pins:
            if pin in functions[instance.cell]:
                continue
            for bit in instance.pins[pin]:
                visit(view.net(bit))
        if driver[0] not in cells:
            cells.append(driver[0])

    visit(endpoint_net)
    return cells, leaves


def tcl_word(text):
    return "{" + text + "}"


def leaf_reference(view, net):
    """How the layout finds a leaf net: a port, an instance's output pin, or a constant."""
    if net in ("1'b0", "1'b1"):
        return f"const {net[-1]}"
    driver = view.drivers.get(net)
    if driver is None:
        raise NetlistError(f"leaf net {net} has no driver")
    if driver[0] == "port":
        return f"port {tcl_word(driver[1].lstrip(chr(92)).replace(' ', ''))}"
    return f"pin {tcl_word(driver[0].lstrip(chr(92)))} {driver[1]}"


def write_patch(path, view, functions, changed, prefix):
    """Tcl lists for the layout stage: new cells with their connections, and
    the endpoint pins that move to the new cones."""
    order, leaves = [], set()
    for key in changed:
        if key[0] != "pin":
            raise NetlistError(f"changed output port {key[1]} is not handled")
        cells, cone_leaves = cone(view, functions, view.pin_bits[key[1], key[2]])
        order += [cell for cell in cells if cell not in order]
        leaves |= cone_leaves
    internal = {}
    for name in order:
        instance = view.module.instances[name]
        for pin, bits in instance.pins.items():
            if bits and pin in functions[instance.cell]:
                internal[view.net(bits[0])] = f"{prefix}net_{len(internal)}"

    def reference(net):
        net = view.net(net)
        if net in internal:
            return f"new {internal[net]}"
        return leaf_reference(view, net)

    with open(path, "w") as handle:
        handle.write("# written by flow/eco/changed_registers.py from the patched netlist\n")
        handle.write("set eco_cells {\n")
        for number, name in enumerate(order):
            instance = view.module.instances[name]
            pins = " ".join(f"{pin} {tcl_word(reference(bits[0]))}"
                            for pin, bits in instance.pins.items() if bits)
            handle.write(f"    {{{prefix}{number} {instance.cell} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_endpoints {\n")
        for key in changed:
            net = view.pin_bits[key[1], key[2]]
            handle.write(f"    {{{tcl_word(key[1].lstrip(chr(92)))} {key[2]} {tcl_word(reference(net))}}}\n")
        handle.write("}\n")
    return len(order), len(leaves)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models (Verilog)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro", action="append", default=[], help="macro model (Verilog)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="Tcl lists of the new cones for the layout")
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    cells = read_cell_ports(arguments.cells)
    macros = set()
    for path in arguments.macro:
        models = read_cell_ports(path)
        macros.update(models)
        cells.update(models)

    views = []
    for path in (arguments.released, arguments.patched):
        modules = read_netlist(path)
        if arguments.top not in modules:
            raise NetlistError(f"{path}: no module {arguments.top}")
        views.append(Design(modules, cells).view(arguments.top))
    released, patched = views

    seed = 1
    old_points = endpoints(released, sequential, macros)
    new_points = endpoints(patched, sequential, macros)
    old_eval = Evaluator(released, functions, seed)
    new_eval = Evaluator(patched, functions, seed)
    changed, removed, added = [], [], []
    for key in sorted(set(old_points) | set(new_points), key=str):
        if key not in new_points:
            removed.append(key)
        elif key not in old_points:
            added.append(key)
        elif old_eval.net(old_points[key]) != new_eval.net(new_points[key]):
            changed.append(key)

    def instances(keys):
        return sorted({key[1] for key in keys if key[0] == "pin"})

    old_registers = {n for n, i in released.module.instances.items() if i.cell in sequential}
    new_registers = {n for n, i in patched.module.instances.items() if i.cell in sequential}
    report = {
        "changed_pins": [list(key) for key in changed],
        "changed_instances": instances(changed),
        "removed_instances": sorted(old_registers - new_registers),
        "added_instances": sorted(new_registers - old_registers),
        "removed_pins": [list(key) for key in removed],
        "added_pins": [list(key) for key in added],
        "endpoints": len(new_points),
    }
    with open(arguments.out, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"changed registers: {len(old_points)} endpoints in the released netlist, "
          f"{len(new_points)} in the patched one, {len(changed)} changed on "
          f"{len(report['changed_instances'])} instances, {len(report['removed_instances'])} "
          f"registers removed, {len(report['added_instances'])} added")
    # Released cells that only the changed endpoints read, which the layout
    # stage will find dead
    def cone_cells(view, points):
        cells = set()
        for net in points:
            cells.update(cone(view, functions, net)[0])
        return cells
    changed_nets = [old_points[key] for key in changed]
    kept_nets = [net for key, net in old_points.items() if key not in changed]
    exclusive = cone_cells(released, changed_nets) - cone_cells(released, kept_nets)
    report["released_exclusive_cells"] = len(exclusive)
    print(f"released cells read only by the changed endpoints: {len(exclusive)}")

    if arguments.patch:
        if report["removed_instances"] or report["added_instances"]:
            raise NetlistError("registers were added or removed, which the layout stage does not handle")
        cells, leaves = write_patch(arguments.patch, patched, functions, changed, arguments.prefix)
        print(f"patch: {cells} cells in the new cones, {leaves} leaf nets")
    for name in report["changed_instances"]:
        print(f"  changed {name}")
    for name in report["removed_instances"]:
        print(f"  removed {name}")
    for name in report["added_instances"]:
        print(f"  added {name}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"changed registers: {error}")

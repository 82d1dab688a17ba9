#!/usr/bin/env python3
"""Endpoints whose logic differs between two synthesized netlists of a level.

Registers, clock gates and macros match by instance name, ports by name. Each
endpoint's input cone is evaluated on random words at the cone's leaves
(register and macro outputs, input ports and constants) in both netlists, and
an endpoint whose values differ in any bit is changed. An endpoint with equal
values and at most 20 leaves is then evaluated on every value of its leaves;
one with more is taken as unchanged on the random values alone, and the
equivalence check of the finished layout decides.

With --layout, the new cones reuse the released layout's logic: a net of a
new cone whose random values equal those of a net in the routed netlist, on
the same leaves, and which is then proved equal on every value of those
leaves, is read from that net, and only the logic above it is copied.
Nearly constant nets and nets of more than 20 leaves are not matched, and
a released net is not given more than a few loads, since its driver is not
resized. The layout stage buffers a released net that new cells read from
afar.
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
# A candidate net has at least this many ones and as many zeros in its
# 4096 random values: nearly constant nets, such as a wide AND, share their
# values with too many others to prove each pair.
LEAST_SPLIT = 256
# Loads that a released net may have after the new ones
MOST_LOADS = 6
# A match is proved on every value of its leaves, so a net with more
# leaves than this is copied
MOST_PROVED_LEAVES = 20


# Clock pins of the Liberty cells, which a forced change leaves alone
CLOCK_PINS = set()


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
            if re.match(r"\s*clock\s*:\s*true\s*;", line) and cell and pin:
                CLOCK_PINS.add((cell, pin))
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    for cell in sequential:
        functions.pop(cell, None)
    return functions, sequential


def compile_function(text):
    """A Liberty function as a Python function of the pins' words and of the
    mask of a word's width."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", "m", expression)
    return eval(f"lambda v, m: ({expression}) & m")  # noqa: S307


class Evaluator:
    def __init__(self, view, functions, seed, words=WORDS, mask=MASK):
        self.words = words
        self.mask = mask
        self.view = view
        self.functions = functions
        self.seed = seed
        self.values = {}
        self.compiled = {}
        self.leaves = set()

    def leaf(self, key):
        self.leaves.add(key)
        rng = random.Random(f"{self.seed}:{key}")
        return [rng.getrandbits(64) for _ in range(self.words)]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return [0] * self.words
        if net == "1'b1":
            return [self.mask] * self.words
        driver = self.view.drivers.get(net)
        if driver is None:
            value = [0] * self.words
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
                value = [self.compiled[key]({pin: bits[w] for pin, bits in inputs.items()}, self.mask)
                         for w in range(self.words)]
        self.values[net] = value
        return value


class Exhaustive(Evaluator):
    """Every assignment of the given leaves, one bit each, in a single word of
    2**n bits: leaf i of the order is bit i of the assignment's number."""

    def __init__(self, view, functions, order):
        self.width = 1 << len(order)
        super().__init__(view, functions, None, 1, (1 << self.width) - 1)
        self.order = {key: index for index, key in enumerate(order)}

    def leaf(self, key):
        if key not in self.order:
            raise NetlistError(f"leaf {key} is outside the support being proved")
        # Runs of 2**i zeros and 2**i ones, doubled up to the word's width
        run = 1 << self.order[key]
        pattern, width = ((1 << run) - 1) << run, 2 * run
        while width < self.width:
            pattern |= pattern << width
            width *= 2
        return [pattern & self.mask]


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


def cone(view, functions, endpoint_net, stop=None):
    """Combinational cells behind a net, leaves first, and the leaves. A net
    for which stop() is true is taken as a leaf."""
    cells, leaves, seen = [], set(), set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        driver = view.drivers.get(net)
        if net.startswith("1'b") or driver is None or driver[0] == "port" or (stop and stop(net)):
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


def leaf_key(view, functions, net):
    """A leaf net as the evaluator names its random values."""
    if net.startswith("1'b"):
        return ("const", net)
    driver = view.drivers.get(net)
    if driver is None:
        return ("undriven", net)
    if driver[0] == "port":
        return ("port", driver[1])
    instance = view.module.instances[driver[0]]
    if instance.cell not in functions or driver[1] not in functions[instance.cell]:
        return ("pin", driver[0], driver[1])
    return None


class Support:
    """The leaves behind each net of a view, by the evaluator's names."""

    def __init__(self, view, functions):
        self.view = view
        self.functions = functions
        self.memo = {}

    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        key = leaf_key(self.view, self.functions, net)
        if key is not None:
            result = frozenset([key])
        else:
            self.memo[net] = frozenset()
            driver = self.view.drivers[net]
            instance = self.view.module.instances[driver[0]]
            result = set()
            for pin, bits in instance.pins.items():
                if pin in self.functions[instance.cell]:
                    continue
                for bit in bits:
                    result |= self(self.view.net(bit))
            result = frozenset(result)
        self.memo[net] = result
        return result


class Reuse:
    """Nets of the released layout that new cones may read."""

    def __init__(self, layout, patched, functions, seed):
        self.layout = layout
        self.patched = patched
        self.functions = functions
        self.values = Evaluator(layout, functions, seed)
        self.patched_values = Evaluator(patched, functions, seed)
        self.layout_support = Support(layout, functions)
        self.patched_support = Support(patched, functions)
        self.by_values = {}
        self.added_loads = {}
        self.matches = {}
        self.unproved = 0
        self.disproved = 0
        for net, driver in layout.drivers.items():
            if driver[0] == "port":
                continue
            instance = layout.module.instances[driver[0]]
            if instance.cell not in functions or driver[1] not in functions[instance.cell]:
                continue
            if any(load[0] == "port" for load in layout.loads.get(net, [])):
                continue
            values = tuple(self.values.net(net))
            ones = sum(bin(word).count("1") for word in values)
            if min(ones, 64 * WORDS - ones) < LEAST_SPLIT:
                continue
            self.by_values.setdefault(values, []).append(net)

    def loads(self, net):
        return len(self.layout.loads.get(net, [])) + self.added_loads.get(net, 0)

    def proved(self, net, other, support):
        """The patched net and the layout net are equal on every value of
        their leaves."""
        if len(support) > MOST_PROVED_LEAVES:
            self.unproved += 1
            return False
        order = sorted(support, key=str)
        equal = (Exhaustive(self.patched, self.functions, order).net(net)
                 == Exhaustive(self.layout, self.functions, order).net(other))
        if not equal:
            self.disproved += 1
        return equal

    def match(self, net, new_loads):
        """A layout net equal to the patched net, or None."""
        if net in self.matches:
            return self.matches[net]
        found = None
        candidates = self.by_values.get(tuple(self.patched_values.net(net)), [])
        if candidates:
            support = self.patched_support(net)
            fitting = [other for other in candidates
                       if self.loads(other) + new_loads <= MOST_LOADS
                       and self.layout_support(other) == support]
            fitting.sort(key=lambda other: (self.loads(other), other))
            for other in fitting:
                if self.proved(net, other, support):
                    found = other
                    self.added_loads[found] = self.added_loads.get(found, 0) + new_loads
                    break
        self.matches[net] = found
        return found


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


def write_patch(path, view, functions, changed, prefix, reuse=None, registers=(), removed=()):
    """Tcl lists for the layout stage: new cells with their connections, the
    endpoint pins and output ports that move to the new cones, and the new
    registers, which keep their names and whose clock pins the layout stage
    joins to the nearest leaf of their clock's tree."""
    order, leaves = [], set()
    reused = {}

    def stop(net):
        if reuse is None:
            return False
        if net not in reused:
            # Every cell that reads the net in the patched netlist may become
            # a new load
            readers = {load[0] for load in view.loads.get(net, [])}
            reused[net] = reuse.match(net, max(1, len(readers)))
        return reused[net] is not None

    def endpoint_net(key):
        if key[0] == "pin":
            return view.pin_bits[key[1], key[2]]
        return view.net(key[1])

    for key in changed:
        cells, cone_leaves = cone(view, functions, endpoint_net(key), stop)
        order += [cell for cell in cells if cell not in order]
        leaves |= cone_leaves
    internal = {}
    for name in registers:
        instance = view.module.instances[name]
        for pin, bits in instance.pins.items():
            if bits and view.drivers.get(view.net(bits[0])) == (name, pin):
                internal[view.net(bits[0])] = f"{prefix}net_{len(internal)}"
    for name in order:
        instance = view.module.instances[name]
        for pin, bits in instance.pins.items():
            if bits and pin in functions[instance.cell]:
                internal[view.net(bits[0])] = f"{prefix}net_{len(internal)}"

    def reference(net):
        net = view.net(net)
        if net in internal:
            return f"new {internal[net]}"
        if reused.get(net):
            return leaf_reference(reuse.layout, reused[net])
        return leaf_reference(view, net)

    with open(path, "w") as handle:
        handle.write("# written by flow/eco/changed_registers.py from the patched netlist\n")
        handle.write("set eco_registers {\n")
        for name in registers:
            instance = view.module.instances[name]
            pins = " ".join(f"{pin} {tcl_word(reference(bits[0]))}"
                            for pin, bits in instance.pins.items() if bits)
            handle.write(f"    {{{tcl_word(name.lstrip(chr(92)))} {instance.cell} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed {\n")
        for name in removed:
            handle.write(f"    {tcl_word(name.lstrip(chr(92)))}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for number, name in enumerate(order):
            instance = view.module.instances[name]
            pins = " ".join(f"{pin} {tcl_word(reference(bits[0]))}"
                            for pin, bits in instance.pins.items() if bits)
            handle.write(f"    {{{prefix}{number} {instance.cell} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_endpoints {\n")
        for key in changed:
            if key[0] == "pin":
                handle.write(f"    {{{tcl_word(key[1].lstrip(chr(92)))} {key[2]} {tcl_word(reference(endpoint_net(key)))}}}\n")
        handle.write("}\n")
        handle.write("set eco_ports {\n")
        for key in changed:
            if key[0] == "port":
                name = key[1].lstrip(chr(92)).replace(" ", "")
                handle.write(f"    {{{tcl_word(name)} {tcl_word(reference(endpoint_net(key)))}}}\n")
        handle.write("}\n")
    return len(order) + len(registers), len(leaves), len({net for net in reused.values() if net})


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
    parser.add_argument("--layout", help="the released routed netlist, whose nets the new cones may read")
    parser.add_argument("--force", action="append", default=[],
                        help="a register of the RTL whose inputs are taken as changed although they were equal "
                             "on the random values, for a change that those values do not reach")
    parser.add_argument("--expect", action="append", default=[],
                        help="a register bit of the RTL, such as u_block.count[3], that the change must reach; "
                             "with any given, the run fails unless exactly these registers changed")
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    cells = read_cell_ports(arguments.cells)
    macros = set()
    for path in arguments.macro:
        models = read_cell_ports(path)
        macros.update(models)
        cells.update(models)

    netlists = []
    for path in (arguments.released, arguments.patched):
        modules = read_netlist(path)
        if arguments.top not in modules:
            raise NetlistError(f"{path}: no module {arguments.top}")
        netlists.append(modules)
    renamed = match_register_names(netlists[0][arguments.top], netlists[1][arguments.top], sequential)
    views = [Design(modules, cells).view(arguments.top) for modules in netlists]
    released, patched = views

    seed = 1
    old_points = endpoints(released, sequential, macros)
    new_points = endpoints(patched, sequential, macros)
    old_eval = Evaluator(released, functions, seed)
    new_eval = Evaluator(patched, functions, seed)
    old_support = Support(released, functions)
    new_support = Support(patched, functions)
    changed, removed, added = [], [], []
    proved = unproved = caught = 0
    for key in sorted(set(old_points) | set(new_points), key=str):
        if key not in new_points:
            removed.append(key)
        elif key not in old_points:
            added.append(key)
        elif old_eval.net(old_points[key]) != new_eval.net(new_points[key]):
            changed.append(key)
        else:
            # Equal on the random values: proved on every value of the
            # leaves where they are few enough
            leaves = old_support(old_points[key]) | new_support(new_points[key])
            if len(leaves) > MOST_PROVED_LEAVES:
                unproved += 1
                continue
            order = sorted(leaves, key=str)
            if (Exhaustive(released, functions, order).net(old_points[key])
                    == Exhaustive(patched, functions, order).net(new_points[key])):
                proved += 1
            else:
                caught += 1
                changed.append(key)

    # An endpoint that reads a removed register has changed, even where
    # the random values could not tell
    old_registers = {n for n, i in released.module.instances.items() if i.cell in sequential}
    new_registers = {n for n, i in patched.module.instances.items() if i.cell in sequential}
    gone = old_registers - new_registers
    reading_removed = 0
    for key in sorted(set(old_points) & set(new_points), key=str):
        if key in changed:
            continue
        if any(leaf[0] == "pin" and leaf[1] in gone for leaf in old_support(old_points[key])):
            changed.append(key)
            reading_removed += 1

    forced = 0
    for key in sorted(set(old_points) & set(new_points), key=str):
        if key in changed or key[0] != "pin":
            continue
        instance = patched.module.instances[key[1]]
        if (instance.cell, key[2]) in CLOCK_PINS:
            continue
        if any(in_register(key[1], bit) for bit in arguments.force):
            changed.append(key)
            forced += 1
    for bit in arguments.force:
        if not any(in_register(name, bit) for name in patched.module.instances):
            raise NetlistError(f"no register {bit} to force")

    def instances(keys):
        return sorted({key[1] for key in keys if key[0] == "pin"})

    report = {
        "renamed_registers": renamed,
        "changed_pins": [list(key) for key in changed],
        "changed_instances": instances(changed),
        "removed_instances": sorted(old_registers - new_registers),
        "added_instances": sorted(new_registers - old_registers),
        "removed_pins": [list(key) for key in removed],
        "added_pins": [list(key) for key in added],
        "endpoints": len(new_points),
        "unchanged_proved": proved,
        "unchanged_on_random_values_only": unproved,
        "changed_found_by_proof": caught,
        "changed_by_force": forced,
        "changed_reading_removed": reading_removed,
    }
    with open(arguments.out, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"changed registers: {len(old_points)} endpoints in the released netlist, "
          f"{len(new_points)} in the patched one, {len(changed)} changed on "
          f"{len(report['changed_instances'])} instances, {len(report['removed_instances'])} "
          f"registers removed, {len(report['added_instances'])} added")
    for old_name, new_name in renamed:
        print(f"changed registers: {new_name} of the patched netlist is the released {old_name}")
    print(f"changed registers: {reading_removed} endpoints that read a removed register, {forced} named with --force")
    print(f"changed registers: {proved} unchanged endpoints proved on every value of their leaves, "
          f"{unproved} with over {MOST_PROVED_LEAVES} leaves equal on the random values only, "
          f"{caught} changes that only the proof found")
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
        reuse = None
        if arguments.layout:
            modules = read_netlist(arguments.layout)
            if arguments.top not in modules:
                raise NetlistError(f"{arguments.layout}: no module {arguments.top}")
            reuse = Reuse(Design(modules, cells).view(arguments.top), patched, functions, seed)
        # A new register's inputs are endpoints of the patch like a changed
        # register's
        endpoints_new = changed + [key for key in added if key[0] == "pin"]
        count, leaves, matched = write_patch(arguments.patch, patched, functions, endpoints_new,
                                             arguments.prefix, reuse, report["added_instances"],
                                             report["removed_instances"])
        report["patch_cells"] = count
        report["reused_nets"] = matched
        if reuse:
            report["matches_disproved"] = reuse.disproved
            report["matches_too_wide"] = reuse.unproved
        with open(arguments.out, "w") as handle:
            json.dump(report, handle, indent=1)
        print(f"patch: {count} cells in the new cones, {leaves} leaf nets, "
              f"{matched} of them nets of the released layout")
        if reuse:
            print(f"patch: {reuse.disproved} matches on random values disproved, "
                  f"{reuse.unproved} not tried for over {MOST_PROVED_LEAVES} leaves")
    for name in report["changed_instances"]:
        print(f"  changed {name}")
    for name in report["removed_instances"]:
        print(f"  removed {name}")
    for name in report["added_instances"]:
        print(f"  added {name}")

    if arguments.expect:
        faults = unexpected_changes(report, arguments.expect)
        for fault in faults:
            print(f"  {fault}")
        if faults:
            sys.exit(f"changed registers: not exactly the {len(arguments.expect)} expected registers")
        print(f"changed registers: exactly the {len(arguments.expect)} expected registers changed")


def in_register(instance, register):
    """Whether a synthesized register instance holds a bit of the RTL
    register, or the register itself for a single bit."""
    name = instance.lstrip("\\")
    rest = name[len(register):]
    return name.startswith(register) and not re.match(r"\w", rest)


def register_stem(name):
    """A register's RTL name without the cell-type suffix that synthesis
    appends, such as $_DFF_PN0_ for a flop with an asynchronous clear."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def match_register_names(released, patched, sequential):
    """Gives a patched register the released name where only the suffix
    differs, as when the patch takes away a register's asynchronous reset,
    so that the layout's register is changed and not replaced. Returns the
    pairs renamed."""
    def registers(module):
        return {name for name, instance in module.instances.items() if instance.cell in sequential}

    old_only = registers(released) - registers(patched)
    new_only = registers(patched) - registers(released)
    old_stems, new_stems = {}, {}
    for name in old_only:
        old_stems.setdefault(register_stem(name), []).append(name)
    for name in new_only:
        new_stems.setdefault(register_stem(name), []).append(name)
    renamed = []
    for stem, names in sorted(new_stems.items()):
        if len(names) != 1 or len(old_stems.get(stem, [])) != 1:
            continue
        old, new = old_stems[stem][0], names[0]
        if new in patched.instances and old not in patched.instances:
            instance = patched.instances.pop(new)
            instance.name = old
            patched.instances[old] = instance
            renamed.append([old, new])
    return renamed


def is_register(instance, bit):
    """Whether a synthesized register instance holds the RTL register bit.
    Synthesis keeps the RTL name and may add a suffix after it."""
    name = instance.lstrip("\\")
    rest = name[len(bit):]
    return name.startswith(bit) and not re.match(r"[\w\[]", rest)


def unexpected_changes(report, expected):
    faults = []
    for key in report["changed_pins"]:
        if key[0] != "pin" or not any(is_register(key[1], bit) for bit in expected):
            faults.append(f"unexpected change at {' '.join(key[1:])}")
    for bit in expected:
        if not any(is_register(name, bit) for name in report["changed_instances"]):
            faults.append(f"no change reached {bit}")
    for kind in ("removed", "added"):
        for name in report[f"{kind}_instances"]:
            faults.append(f"register {kind}: {name}")
        for key in report[f"{kind}_pins"]:
            faults.append(f"endpoint {kind}: {' '.join(key[1:])}")
    return faults


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        main()
    except NetlistError as error:
        sys.exit(f"changed registers: {error}")

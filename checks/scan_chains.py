#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write their table for the flush testbench."""

import argparse
import sys

import netlist

CLOCKS = ("clk_sample", "clk_fabric")


def kind_of(definition):
    pins = set(definition.directions)
    if len(pins) == 1 and "output" in definition.directions.values():
        return "tie"
    if {"SCD", "SCE", "CLK"} <= pins:
        return "scan flop"
    if "GCLK" in pins:
        return "clock gate"
    if {"CLK", "D", "Q"} <= pins:
        return "flop"
    if pins & {"GATE", "GATE_N"} and "D" in pins:
        return "latch"
    if pins == {"A", "X"}:
        return "buffer"
    if pins == {"A", "Y"}:
        return "inverter"
    return "logic"


class Tracer:
    def __init__(self, design, top):
        self.design = design
        self.top = top
        self.kinds = {}

    def kind(self, cell):
        if cell not in self.kinds:
            definition = self.design.definition(cell)
            self.kinds[cell] = "partition" if cell in self.design.modules else kind_of(definition)
        return self.kinds[cell]

    def walk(self, frames, net, step):
        """Follow a net back to its source, crossing partition boundaries.

        frames is the list of (module, instance) from the top down. step gets
        each driving cell and returns the input pin to follow, or None to stop
        there. The result is (what, frames, detail).
        """
        frames = list(frames)
        for _ in range(100000):
            view = self.design.view(frames[-1][0])
            driver = view.driver(net)
            if driver is None:
                return "undriven", frames, net
            owner, pin = driver
            if owner == "constant":
                return "constant", frames, pin
            if owner == "port":
                if len(frames) == 1:
                    return "port", frames, pin
                _, instance = frames.pop()
                net = self.design.view(frames[-1][0]).pin(instance, pin)
                if net is None:
                    return "open", frames, f"{instance}.{pin}"
                continue
            instance = view.module.instances[owner]
            if self.kind(instance.cell) == "partition":
                frames.append((instance.cell, owner))
                net = self.design.view(instance.cell).net(pin)
                continue
            follow = step(frames, instance, pin)
            if follow is None:
                return "cell", frames, (instance, pin)
            net = view.pin(owner, follow)
            if net is None:
                return "open", frames, f"{owner}.{follow}"
        return "loop", frames, net

    @staticmethod
    def path(frames, instance):
        return "/".join([name for _, name in frames[1:]] + [instance.name])

    def flops(self, frames=None):
        """Every register of the design, flattened: (path, frames, instance, kind)."""
        frames = frames or [(self.top, None)]
        module = self.design.modules[frames[-1][0]]
        for instance in module.instances.values():
            kind = self.kind(instance.cell)
            if kind == "partition":
                yield from self.flops(frames + [(instance.cell, instance.name)])
            elif kind in ("scan flop", "flop", "latch", "clock gate"):
                yield self.path(frames, instance), frames, instance, kind

    def pin_net(self, frames, instance, pin):
        return self.design.view(frames[-1][0]).pin(instance.name, pin)

    def buffered_source(self, frames, instance, pin):
        """Source of an input pin through buffers and inverters: (what, detail, inversions)."""
        inversions = 0

        def step(_, cell, _pin):
            nonlocal inversions
            kind = self.kind(cell.cell)
            if kind == "inverter":
                inversions += 1
            return "A" if kind in ("buffer", "inverter") else None

        net = self.pin_net(frames, instance, pin)
        if net is None:
            return "open", f"{instance.name}.{pin}", 0
        what, where, detail = self.walk(frames, net, step)
        if what == "cell":
            cell, out = detail
            detail = (self.path(where, cell), cell, out, where)
        return what, detail, inversions

    def clock_source(self, frames, instance):
        """Clock port of a register through the tree and clock gates: (port or None, inverted)."""
        inversions = 0

        def step(_, cell, _pin):
            nonlocal inversions
            kind = self.kind(cell.cell)
            if kind == "inverter":
                inversions += 1
            if kind in ("buffer", "inverter"):
                return "A"
            return "CLK" if kind == "clock gate" else None

        pin = "CLK" if "CLK" in instance.pins else ("GATE" if "GATE" in instance.pins else "GATE_N")
        net = self.pin_net(frames, instance, pin)
        if net is None:
            return None, False
        what, _, detail = self.walk(frames, net, step)
        return (detail if what == "port" else None), bool(inversions % 2)

    def chain(self, index):
        """Stages of chain index from scan_in to scan_out, and how the walk ended."""
        stages = []
        inversions = 0
        seen = set()
        problem = None

        def step(frames, cell, pin):
            nonlocal inversions, problem
            kind = self.kind(cell.cell)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                return "A"
            if kind == "scan flop" and pin in ("Q", "Q_N"):
                path = self.path(frames, cell)
                if path in seen:
                    problem = f"loops back to {path}"
                    return None
                seen.add(path)
                inversions += pin == "Q_N"
                stages.append((path, list(frames), cell, "flop"))
                return "SCD"
            if kind == "latch":
                stages.append((self.path(frames, cell), list(frames), cell, "latch"))
                return "D"
            problem = f"passes through {cell.cell} {self.path(frames, cell)}.{pin}"
            return None

        top = self.design.view(self.top)
        what, _, detail = self.walk([(self.top, None)], top.net(f"scan_out[{index}]"), step)
        stages.reverse()
        if what == "port" and detail != f"scan_in[{index}]":
            problem = f"starts at {detail}"
        elif what == "undriven":
            problem = f"is cut: net {detail} has no driver"
        elif what == "constant":
            problem = f"is tied to {detail}"
        elif what == "open":
            problem = f"is cut: pin {detail} is open"
        elif what == "loop":
            problem = "does not end"
        return stages, inversions, problem


def shown(what, detail):
    return detail[0] if what == "cell" else detail


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True,
                        help="routed netlist; the partition's after the top's")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", action="append", required=True,
                        help="cell and macro models, for their pin directions")
    parser.add_argument("--table", required=True, help="chain table for the testbench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            modules.update(netlist.read_netlist(path))
        cells = {}
        for path in args.models:
            cells.update(netlist.read_cell_ports(path))
        if args.top not in modules:
            raise netlist.NetlistError(f"no module {args.top} in {' '.join(args.netlist)}")
        tracer = Tracer(netlist.Design(modules, cells), args.top)
        top = modules[args.top]
        if "scan_out" not in top.ranges:
            raise netlist.NetlistError(f"{args.top} has no scan_out bus")
        left, right = top.ranges["scan_out"]
        count = max(left, right) + 1
        registers = list(tracer.flops())
    except (netlist.NetlistError, OSError) as error:
        print(f"scan chains: cannot read the design: {error}", file=sys.stderr)
        return 2

    misses = []
    notes = []
    lines = []

    # Chains
    chains = []
    owner = {}
    for index in range(count):
        stages, inversions, problem = tracer.chain(index)
        if problem:
            misses.append(f"chain {index} {problem}")
        clocks = set()
        for path, frames, cell, kind in stages:
            port, inverted = tracer.clock_source(frames, cell)
            clocks.add((port, inverted))
            if path in owner:
                misses.append(f"{path} is on chains {owner[path]} and {index}")
            owner[path] = index
        if len(clocks) > 1:
            names = ", ".join(sorted(f"{port}{' falling' if inverted else ''}" for port, inverted in clocks))
            misses.append(f"chain {index} crosses clocks: {names}")
        port, inverted = next(iter(clocks)) if len(clocks) == 1 else (None, False)
        if stages and port not in CLOCKS:
            misses.append(f"chain {index} is clocked from {port or 'no port'}")
        if inverted:
            misses.append(f"chain {index} shifts on the falling edge of {port}")
        chains.append((index, stages, inversions, port, problem))

        # The last flop must not be a synchronizer's first stage
        flops = [stage for stage in stages if stage[3] == "flop"]
        if not flops:
            continue
        path, frames, cell, _ = flops[-1]
        what, detail, _ = tracer.buffered_source(frames, cell, "D")
        if what in ("port", "constant", "undriven"):
            notes.append(f"chain {index} ends on {path}, whose data comes from {what} {detail}")
        elif what == "cell":
            source_path, source, _, source_frames = detail
            if tracer.kind(source.cell) == "tie":
                notes.append(f"chain {index} ends on {path}, whose data is tied by {source_path}")
            elif tracer.kind(source.cell) in ("scan flop", "flop"):
                source_port, _ = tracer.clock_source(source_frames, source)
                if source_port != port:
                    notes.append(f"chain {index} ends on {path}, whose data comes from "
                                 f"{source_path} on {source_port}")

    # Every register on a chain, with scan_en at its enable. A scan flop
    # whose clock is tied to a constant is a spare: it is no clock sink, and
    # joins no chain, with its scan enable tied too.
    def tied(frames, instance, pin):
        what, detail, _ = tracer.buffered_source(frames, instance, pin)
        return what == "constant" or (what == "cell" and tracer.kind(detail[1].cell) == "tie")

    spare_flops = [entry for entry in registers
                   if entry[3] == "scan flop" and tied(entry[1], entry[2], "CLK")]
    spare_paths = {entry[0] for entry in spare_flops}
    for path, frames, instance, _ in spare_flops:
        if path in owner:
            misses.append(f"spare flop {path}, whose clock is tied, is on chain {owner[path]}")
        if not tied(frames, instance, "SCE"):
            misses.append(f"spare flop {path}, whose clock is tied, has its scan enable untied")
    scan_flops = [entry for entry in registers if entry[3] == "scan flop" and entry[0] not in spare_paths]
    off_chain = [path for path, _, _, _ in scan_flops if path not in owner]
    for path in off_chain[:5]:
        misses.append(f"{path} is on no chain")
    if len(off_chain) > 5:
        misses.append(f"{len(off_chain) - 5} more scan flops are on no chain")
    for path, _, instance, kind in registers:
        if kind == "flop":
            misses.append(f"{path} ({instance.cell}) has no scan input")
        elif kind == "latch" and path not in owner:
            notes.append(f"{path} ({instance.cell}) is a latch off the chains")

    enabled = 0
    for path, frames, instance, _ in scan_flops:
        what, detail, inversions = tracer.buffered_source(frames, instance, "SCE")
        if what == "port" and detail == "scan_en" and inversions % 2 == 0:
            enabled += 1
        else:
            misses.append(f"{path} takes its scan enable from {what} {shown(what, detail)}"
                          f"{' inverted' if inversions % 2 else ''}")

    gates = {}
    for path, frames, instance, kind in registers:
        if kind == "clock gate" and "SCE" in instance.pins:
            what, detail, inversions = tracer.buffered_source(frames, instance, "SCE")
            source = detail if what == "port" and inversions % 2 == 0 else "logic"
            gates[source] = gates.get(source, 0) + 1
            if source not in ("scan_en", "test_mode"):
                misses.append(f"clock gate {path} opens from {what} {shown(what, detail)}, "
                              f"not from a test port")

    # Report
    lines.append(f"netlist: {' '.join(args.netlist)}")
    lines.append("")
    lines.append(f"{'chain':>5}  {'clock':<10}  {'flops':>5}  {'latches':>7}  {'inverted':<8}  last flop")
    for index, stages, inversions, port, problem in chains:
        flops = sum(1 for stage in stages if stage[3] == "flop")
        latches = len(stages) - flops
        last = stages[-1][0] if stages else "-"
        lines.append(f"{index:>5}  {port or '-':<10}  {flops:>5}  {latches:>7}  "
                     f"{'yes' if inversions % 2 else 'no':<8}  {last}"
                     f"{'  (' + problem + ')' if problem else ''}")
    lines.append("")
    lines.append(f"scan flops: {len(scan_flops)}, on chains: {len(scan_flops) - len(off_chain)}, "
                 f"on no chain: {len(off_chain)}")
    lines.append(f"scan_en reaches {enabled} of {len(scan_flops)} scan flops")
    if spare_flops:
        lines.append(f"spare flops (clock and scan enable tied, on no chain): {len(spare_flops)}")
    lines.append("clock gates: " + (", ".join(f"{number} open from {source}"
                                               for source, number in sorted(gates.items())) or "none"))
    for note in notes:
        lines.append(f"note: {note}")
    for miss in misses:
        lines.append(f"miss: {miss}")
    lines.append(f"scan chains: {'FAILED' if misses else 'passed'}, {count} chains, {len(misses)} misses")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # Table for the testbench, also for a broken chain, so that the
    # simulation shows what the cut does
    lengths = [sum(1 for stage in stages if stage[3] == "flop") for _, stages, _, _, _ in chains]
    clocks = [CLOCKS.index(port) if port in CLOCKS else 0 for _, _, _, port, _ in chains]
    inverted = [inversions % 2 for _, _, inversions, _, _ in chains]
    with open(args.table, "w") as handle:
        handle.write(f"// Scan chains of {args.top}, traced from {' '.join(args.netlist)}\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam int CHAIN_CLOCK [CHAINS] = '{{{', '.join(map(str, clocks))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

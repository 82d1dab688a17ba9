#!/usr/bin/env python3
"""Write a copy of a routed netlist with one known fault, on which a check must fail."""

import argparse
import re
import sys

import netlist
import scan_chains


def instance_span(text, name):
    """Start and end of an instance's connection list in the netlist text."""
    match = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise netlist.NetlistError(f"instance {name} not found in the text")
    end = text.index(";", match.end())
    return match.end(), end


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    body = text[start:end]
    pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
    if len(pattern.findall(body)) != 1:
        raise netlist.NetlistError(f"{name} has no single .{pin} connection")
    return text[:start] + pattern.sub(lambda _: f".{pin}({net})", body) + text[end:]


def declare(text, module, net):
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b[^;]*;", text)
    return text[:match.end()] + f"\n wire {net};" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a partition that the top instantiates")
    parser.add_argument("--models", action="append", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-chain", type=int, metavar="INDEX",
                       help="leave the scan input of the chain's middle flop undriven")
    fault.add_argument("--unreset", metavar="PORT",
                       help="tie off the reset of the flop that drives an output port")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        modules = netlist.read_netlist(args.netlist)
        for path in args.partition:
            modules.update(netlist.read_netlist(path))
        cells = {}
        for path in args.models:
            cells.update(netlist.read_cell_ports(path))
        design = netlist.Design(modules, cells)
        tracer = scan_chains.Tracer(design, args.top)

        if args.cut_chain is not None:
            stages, _, problem = tracer.chain(args.cut_chain)
            flops = [stage for stage in stages if stage[3] == "flop" and len(stage[1]) == 1]
            if problem or not flops:
                raise netlist.NetlistError(f"chain {args.cut_chain} cannot be cut here: {problem}")
            victim = flops[len(flops) // 2][2]
            text = declare(reconnect(text, victim.name, "SCD", "scan_cut"), args.top, "scan_cut")
            print(f"break: chain {args.cut_chain} cut at {victim.name}, "
                  f"flop {len(flops) // 2 + 1} of {len(flops)}")
        else:
            view = design.view(args.top)
            driver = view.driver(args.unreset)
            while driver and driver[0] not in ("port", "constant"):
                instance = modules[args.top].instances[driver[0]]
                if tracer.kind(instance.cell) not in ("buffer", "inverter"):
                    break
                driver = view.driver(view.pin(instance.name, "A"))
            if not driver or driver[0] in ("port", "constant") or "RESET_B" not in instance.pins:
                raise netlist.NetlistError(f"{args.unreset} is not driven by a flop with a reset")
            text = reconnect(text, instance.name, "RESET_B", "1'b1")
            print(f"break: reset of {instance.name} ({args.unreset}) tied off")
    except (netlist.NetlistError, OSError) as error:
        print(f"break: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

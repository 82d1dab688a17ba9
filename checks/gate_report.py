#!/usr/bin/env python3
"""Read a gate-level check's logs and write its short report; exit 1 on any miss."""

import argparse
import re
import sys

CHAIN = re.compile(r"scan flush: chain (\d+) on (clk_sample|clk_fabric), length (\d+): "
                   r"(\d+) bits compared, (\d+) wrong, (\d+) early$")
CHAIN_MISS = re.compile(r"scan flush: chain \d+ cycle \d+: (scan_out [01xz], expected [01]|"
                        r"known bit [01] before the chain's length)$")
FLUSH_END = re.compile(r"scan flush: (passed|FAILED), (\d+)( of \d+)? chains$")
CONTROL = re.compile(r"reset x: control (\w+) on (clk_sample|clk_fabric): (\d+) cycles checked, "
                     r"(\d+) unknown, last ([01xz])$")
CONTROL_MISS = re.compile(r"reset x: (\w+) is [xz] at \d+\.\d ns$")
DATA = re.compile(r"reset x: data ([\w\[\]:]+): (\d+) of (\d+) bits stay x$")
RESET_END = re.compile(r"reset x: (passed|FAILED), (\d+)( of \d+)? control outputs( unknown)?$")
# The simulator's own lines of a failed $error or $fatal
SIMULATOR_ERROR = re.compile(r"(ERROR|FATAL): \S+: ")
SIMULATOR_PLACE = re.compile(r"\s+Time: \d+ +Scope: \S+$")
REPEAT_BITS = 64


def read(path, misses):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        misses.append(f"cannot read {path}: {error.strerror}")
        return []


def simulation_lines(lines, patterns, misses):
    """Lines of the log by pattern; any other line is a miss."""
    found = {pattern: [] for pattern in patterns}
    after_error = False
    for line in lines:
        if SIMULATOR_ERROR.match(line):
            misses.append(f"simulator: {line.strip()}")
            after_error = True
            continue
        if after_error and SIMULATOR_PLACE.match(line):
            after_error = False
            continue
        after_error = False
        for pattern in patterns:
            match = pattern.match(line)
            if match:
                found[pattern].append(match)
                break
        else:
            misses.append(f"unparsed line: {line.strip()}")
    return found


def status_miss(status, misses):
    if status == 124:
        misses.append("the simulation timed out")
    elif status != 0:
        misses.append(f"the simulation ended with status {status}")


TRACE_ROW = re.compile(r" *(\d+)  (\S+) +(\d+) +(\d+)  (yes|no) +(\S+)( +\(.*\))?$")
TRACE_LINE = re.compile(r"(netlist: |scan flops: |scan_en reaches |clock gates: |spare flops |note: |miss: |"
                        r"scan chains: |chain +clock )|$")


def scan_flush(args, misses, lines):
    table = "\n".join(read(args.table, misses))
    lengths = re.search(r"CHAIN_LENGTH \[CHAINS\] = '\{([\d, ]*)\}", table)
    lengths = [int(value) for value in lengths.group(1).split(",")] if lengths else []
    if not lengths:
        misses.append("no chain table")

    # Chain trace
    if args.trace_status != 0:
        misses.append(f"the chain trace ended with status {args.trace_status}")
    traced = {}
    summary = []
    for line in read(args.trace, misses):
        row = TRACE_ROW.match(line)
        if row:
            traced[int(row.group(1))] = row
        elif not TRACE_LINE.match(line):
            misses.append(f"unparsed line of the chain trace: {line.strip()}")
        elif line.startswith(("scan flops", "scan_en", "clock gates", "spare flops", "note", "miss")):
            summary.append(line)
    if args.trace_status == 0 and (not traced or len(traced) != len(lengths)):
        misses.append("the chain trace gave no table")

    # Simulation
    found = simulation_lines(read(args.log, misses), [CHAIN, CHAIN_MISS, FLUSH_END], misses)
    results = {int(match.group(1)): match for match in found[CHAIN]}
    for index, match in sorted(results.items()):
        _, clock, length, compared, wrong, early = match.groups()
        if int(wrong) or int(early):
            misses.append(f"chain {index}: {wrong} wrong bits, {early} known before its length")
        if index >= len(lengths) or int(length) != lengths[index] or \
                int(compared) != lengths[index] + REPEAT_BITS:
            misses.append(f"chain {index}: simulated {length} flops and {compared} bits, "
                          f"not the traced table's")
    missing = sorted(set(range(len(lengths))) - set(results))
    if missing:
        misses.append(f"no simulation result for chains {', '.join(map(str, missing))}")
    ends = found[FLUSH_END]
    if len(ends) != 1 or ends[0].group(1) != "passed":
        misses.append("the testbench did not pass")

    lines.append(f"{'chain':>5}  {'clock':<10}  {'flops':>5}  {'latches':>7}  {'inverted':<8}  "
                 f"{'compared':>8}  {'wrong':>5}  {'early':>5}  last flop")
    for index in sorted(set(traced) | set(results)):
        row = traced.get(index)
        clock, flops, latches, inverted, last = (row.group(2, 3, 4, 5, 6) if row else ("-",) * 5)
        compared, wrong, early = results[index].group(4, 5, 6) if index in results else ("-",) * 3
        lines.append(f"{index:>5}  {clock:<10}  {flops:>5}  {latches:>7}  {inverted:<8}  "
                     f"{compared:>8}  {wrong:>5}  {early:>5}  {last}")
    lines.append("")
    lines += summary
    lines += [match.group(0) for match in found[CHAIN_MISS]]


def reset_x(args, misses, lines):
    found = simulation_lines(read(args.log, misses), [CONTROL, CONTROL_MISS, DATA, RESET_END], misses)
    lines.append(f"{'control output':<18}  {'clock':<10}  {'cycles':>6}  {'unknown':>7}  last")
    for match in found[CONTROL]:
        name, clock, cycles, unknown, last = match.groups()
        lines.append(f"{name:<18}  {clock:<10}  {cycles:>6}  {unknown:>7}  {last}")
        if int(unknown) or int(cycles) == 0:
            misses.append(f"{name} unknown in {unknown} of {cycles} cycles")
    lines += [match.group(0) for match in found[CONTROL_MISS]]
    lines.append("")
    lines.append(f"{'data output':<24}  bits that stay x")
    for match in found[DATA]:
        name, stays, width = match.groups()
        lines.append(f"{name:<24}  {stays} of {width}")
    names = [match.group(1) for match in found[CONTROL]]
    if sorted(names) != sorted(args.controls):
        misses.append(f"controls checked: {' '.join(names) or 'none'}, "
                      f"expected {' '.join(args.controls)}")
    ends = found[RESET_END]
    if len(ends) != 1 or ends[0].group(1) != "passed":
        misses.append("the testbench did not pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan-flush", "reset-x"])
    parser.add_argument("--title", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--log", required=True, help="simulation log")
    parser.add_argument("--status", type=int, required=True, help="simulation exit status")
    parser.add_argument("--seconds", type=int, default=0)
    parser.add_argument("--trace", help="chain trace report")
    parser.add_argument("--trace-status", type=int, default=0)
    parser.add_argument("--table", help="chain table given to the testbench")
    parser.add_argument("--controls", nargs="*", default=[], help="control outputs to be checked")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    misses = []
    lines = []
    status_miss(args.status, misses)
    if args.check == "scan-flush":
        if not args.trace or not args.table:
            parser.error("scan-flush needs --trace and --table")
        scan_flush(args, misses, lines)
    else:
        reset_x(args, misses, lines)

    head = [args.title, "", f"netlist: {' '.join(args.netlist)}",
            f"result: {'FAILED' if misses else 'passed'}, simulation {args.seconds} s", ""]
    tail = [""] + [f"miss: {miss}" for miss in misses] if misses else []
    text = "\n".join(head + lines + tail) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

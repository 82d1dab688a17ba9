#!/usr/bin/env python3
"""Clock insertion delay, skew and SRAM lead of a routed level at each corner, from the level's own SPEF."""

import argparse
import os
import shlex
import statistics
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_figures.tcl")


def read_figures(path):
    figures = {"clock": {}, "register": [], "memory": [], "partition": [], "fail": []}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                figures["clock"][fields[1]] = float(fields[2])
            elif kind == "register":
                figures["register"].append((fields[1], fields[2], float(fields[3]), fields[4] == "1"))
            elif kind in ("memory", "partition"):
                figures[kind].append((fields[1], fields[2], float(fields[3])))
            elif kind == "fail":
                figures["fail"].append(fields[1])
            else:
                raise ValueError(f"unread line in {path}: {line.strip()}")
    return figures


def port_skew_limit(period, with_memories):
    """The sign-off's bar on port registers: a share of the period or a floor, whichever is larger."""
    share, least = (0.03, 0.5) if with_memories else (0.02, 0.3)
    return max(share * period, least)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="command that runs one Tcl script and exits")
    parser.add_argument("--level", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef-dir", required=True, help="folder of final_CORNER.spef")
    parser.add_argument("--cell-lib-dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", action="append", default=[], metavar=("CORNER", "LIB"),
                        help="a corner and its memory and partition views; once a corner")
    parser.add_argument("--partition", default="sdt_lane")
    parser.add_argument("--out", required=True, help="folder for the logs and the report")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "clock_figures.rpt")
    lines = []
    faults = []

    def say(text=""):
        lines.append(text)
        print(text)

    def finish():
        for fault in faults:
            say(f"FAIL: {fault}")
        say(f"{'FAIL' if faults else 'pass'}: clock figures of {args.design}, {len(faults)} faults")
        with open(report_path, "w") as report:
            report.write("\n".join(lines) + "\n")
        return 1 if faults else 0

    # Inputs, every one for every corner
    views = {words[0]: words[1:] for words in args.macro_libs}
    needed = [args.netlist, args.sdc, SCRIPT]
    for corner in args.corners:
        if corner not in views:
            faults.append(f"no views given for the corner {corner}")
        needed.append(os.path.join(args.spef_dir, f"final_{corner}.spef"))
        needed.append(os.path.join(args.cell_lib_dir, f"sg13g2_stdcell_{corner}.lib"))
        needed += views.get(corner, [])
    faults += [f"no file {path}" for path in needed if not os.path.isfile(path)]
    say(f"Clock figures of {args.design} ({args.level}), func mode, from {args.netlist}")
    say(f"and {os.path.join(args.spef_dir, 'final_CORNER.spef')}, in ns.")
    if faults:
        return finish()

    # One session a corner
    results = {}
    for corner in args.corners:
        figures_path = os.path.join(args.out, f"clock_figures_{corner}.tsv")
        log_path = os.path.join(args.out, f"clock_figures_{corner}.log")
        if os.path.exists(figures_path):
            os.remove(figures_path)
        environment = dict(os.environ, CORNER=corner, FIGURES=figures_path, NETLIST=args.netlist,
                           DESIGN=args.design, SPEF=os.path.join(args.spef_dir, f"final_{corner}.spef"),
                           SDC_FILE=args.sdc, CELL_LIB_DIR=args.cell_lib_dir, MACRO_LIBS=" ".join(views[corner]),
                           PARTITION=args.partition)
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(args.pnr) + [SCRIPT], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        if not os.path.isfile(figures_path):
            faults.append(f"{corner}: no figures, see {log_path}")
            continue
        figures = read_figures(figures_path)
        faults += [f"{corner}: {text}" for text in figures["fail"]]
        if status != 0 and not figures["fail"]:
            faults.append(f"{corner}: the session ended with status {status}, see {log_path}")
        if not figures["clock"]:
            faults.append(f"{corner}: no clock")
        for clock in figures["clock"]:
            if not any(row[0] == clock for row in figures["register"]):
                faults.append(f"{corner}: {clock} reaches no register")
        results[corner] = figures
    missing = [corner for corner in args.corners if corner not in results]
    if missing:
        return finish()

    # Insertion delay and skew
    say("Arrival is the clock's arrival at a pin from the port, midway between early and late, as the")
    say("port budgets count it. Skew is the spread over the registers; port skew is the largest distance of")
    say("a port register from the registers' mean, against the sign-off's bar.")
    say()
    say(f"{'corner':16} {'clock':10} {'registers':>9} {'earliest':>8} {'mean':>8} {'latest':>8} {'skew':>7}"
        f" {'port reg':>8} {'port skew':>9} {'bar':>6}")
    for corner, figures in results.items():
        with_memories = bool(figures["memory"]) or bool(figures["partition"])
        for clock, period in sorted(figures["clock"].items()):
            arrivals = [row[2] for row in figures["register"] if row[0] == clock]
            at_ports = [(row[2], row[1]) for row in figures["register"] if row[0] == clock and row[3]]
            mean = statistics.mean(arrivals)
            if at_ports:
                offset = max(abs(arrival - mean) for arrival, _ in at_ports)
                port_text = f"{len(at_ports):8} {offset:9.3f} {port_skew_limit(period, with_memories):6.3f}"
            else:
                port_text = f"{0:8} {'-':>9} {'-':>6}"
            say(f"{corner:16} {clock:10} {len(arrivals):9} {min(arrivals):8.3f} {mean:8.3f} {max(arrivals):8.3f} "
                f"{max(arrivals) - min(arrivals):7.3f} {port_text}")

    # Memories and partitions
    say()
    say("SRAM lead is the registers' mean arrival less the arrival at the SRAM's clock pin.")
    say()
    say(f"{'corner':16} {'clock':10} {'clock pin':48} {'arrival':>8} {'lead':>7}")
    for corner, figures in results.items():
        for clock, pin, arrival in sorted(figures["memory"], key=lambda row: row[1]):
            mean = statistics.mean(row[2] for row in figures["register"] if row[0] == clock)
            say(f"{corner:16} {clock:10} {pin:48} {arrival:8.3f} {mean - arrival:7.3f}")
    if any(figures["partition"] for figures in results.values()):
        say()
        say("Partition clock pins, whose own tree adds its insertion delay inside")
        say()
        say(f"{'corner':16} {'clock':10} {'clock pin':48} {'arrival':>8}")
        for corner, figures in results.items():
            for clock, pin, arrival in sorted(figures["partition"], key=lambda row: row[1]):
                say(f"{corner:16} {clock:10} {pin:48} {arrival:8.3f}")
    say()
    return finish()


if __name__ == "__main__":
    sys.exit(main())

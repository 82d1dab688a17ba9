#!/usr/bin/env python3
"""Worst slack of each level, mode and corner with the project's SDC and the hand-off SDC, against sign-off."""

import argparse
import json
import os
import sys

TOLERANCE_NS = 0.001


def read_result(path):
    values = {}
    with open(path) as result:
        for number, line in enumerate(result, 1):
            words = line.split()
            if len(words) != 2 or words[0] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
            values[words[0]] = float(words[1])
    if set(values) != {"setup", "hold"}:
        raise ValueError(f"{path}: setup or hold missing")
    return values


def constraints(path):
    with open(path) as sdc:
        return [line for line in sdc.read().splitlines() if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the timing sessions")
    parser.add_argument("--signoff", required=True, help="folder of sign-off's runs, one a level")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    misses = []

    def say(text=""):
        lines.append(text)
        print(text)

    figures = {}
    for level in args.levels:
        path = os.path.join(args.signoff, level, "report.json")
        try:
            with open(path) as report:
                figures[level] = json.load(report)["figures"]
        except (OSError, ValueError, KeyError) as error:
            say(f"{level}: no sign-off figures in {path} ({error})")
            misses.append(level)

    say("Worst slack in ns on sign-off's SPEF: project SDC, hand-off SDC and sign-off's own figure")
    say(f"Each pair must agree within {TOLERANCE_NS * 1000:.0f} ps, and the constraints as read must be the same.")
    say()
    say(f"{'':34} {'setup':>26}   {'hold':>26}")
    say(f"{'level':9} {'mode':6} {'corner':17} {'project':>8} {'hand-off':>8} {'sign-off':>8}   "
        f"{'project':>8} {'hand-off':>8} {'sign-off':>8}  {'constraints':11} result")

    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                stem = os.path.join(args.results, f"{level}_{mode}_{corner}")
                row = f"{level:9} {mode:6} {corner:17}"
                faults = []
                try:
                    project = read_result(stem + "_project.txt")
                    handoff = read_result(stem + "_handoff.txt")
                    same = constraints(stem + "_project.sdc") == constraints(stem + "_handoff.sdc")
                except (OSError, ValueError) as error:
                    say(f"{row} {'no result':>61}  {'-':11} MISS  {error}")
                    misses.append(row)
                    continue
                signoff = {}
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    if key in figures.get(level, {}):
                        signoff[side] = figures[level][key]
                    else:
                        faults.append(f"sign-off has no {key}")
                    if abs(project[side] - handoff[side]) >= TOLERANCE_NS:
                        faults.append(f"{side} differs by {1000 * (handoff[side] - project[side]):+.1f} ps")
                    if side in signoff and abs(project[side] - signoff[side]) >= TOLERANCE_NS:
                        faults.append(f"{side} is {1000 * (project[side] - signoff[side]):+.1f} ps from sign-off's")
                if not same:
                    faults.append("the constraints as read differ")
                cells = []
                for side in ("setup", "hold"):
                    text = f"{signoff[side]:8.4f}" if side in signoff else f"{'-':>8}"
                    cells.append(f"{project[side]:8.4f} {handoff[side]:8.4f} {text}")
                result = "MISS" if faults else "ok"
                say(f"{row} {cells[0]}   {cells[1]}  {'same' if same else 'differ':11} {result}"
                    + (f"  {'; '.join(faults)}" if faults else ""))
                if faults:
                    misses.append(row)

    say()
    say("FAIL" if misses else "PASS")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

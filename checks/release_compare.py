#!/usr/bin/env python3
"""Compares the own checks of two releases of the same layout: the clock
figures of both levels and their scan chains must come out as before, and
the flat timing's worst setup and hold slack of every mode and corner must
lie within a share of the period of the earlier release's.

Reads, under each checks folder: lane/ and top/clock_figures.rpt,
lane/ and top/scan_flush/chains.txt, and top/flat_timing.rpt. A missing file,
table or row fails."""

import argparse
import os
import re
import sys


class Unread(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Unread(f"no file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def clock_figures(path):
    """Rows of the register table and of the SRAM table, by key."""
    registers = {}
    leads = {}
    for line in read(path):
        words = line.split()
        if len(words) == 10 and re.match(r"(slow|typ|fast)_", words[0]):
            registers[(words[0], words[1])] = [float(w) for w in words[2:]]
        elif len(words) in (4, 5) and re.match(r"(slow|typ|fast)_", words[0]):
            leads[(words[0], words[1], words[2])] = [float(w) for w in words[3:]]
    if not registers:
        raise Unread(f"no register table in {path}")
    return registers, leads


def chains(path):
    rows = {}
    totals = None
    for line in read(path):
        words = line.split()
        if len(words) == 6 and words[0].isdigit():
            rows[int(words[0])] = words[1:]
        match = re.match(r"scan flops: (\d+), on chains: (\d+), on no chain: (\d+)", line)
        if match:
            totals = tuple(int(v) for v in match.groups())
    if not rows or totals is None:
        raise Unread(f"no chain table or totals in {path}")
    return rows, totals


def flat(path):
    rows = {}
    for line in read(path):
        words = line.split()
        if len(words) == 11 and words[0] in ("func", "shift"):
            rows[(words[0], words[1])] = {"setup": float(words[2]), "hold": float(words[4])}
    if not rows:
        raise Unread(f"no slack table in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--before", required=True, help="checks folder of the earlier release")
    parser.add_argument("--after", required=True, help="checks folder of the new release")
    parser.add_argument("--period", type=float, required=True, help="clock period in ns")
    parser.add_argument("--share", type=float, default=0.02, help="share of the period that flat slack may move")
    parser.add_argument("--clock-tolerance", type=float, default=0.001,
                        help="ns that a clock figure may move (the reports' last digit)")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    misses = []
    try:
        for level in ("lane", "top"):
            before, before_leads = clock_figures(os.path.join(arguments.before, level, "clock_figures.rpt"))
            after, after_leads = clock_figures(os.path.join(arguments.after, level, "clock_figures.rpt"))
            names = ["registers", "earliest", "mean", "latest", "skew", "port registers", "port skew", "bar"]
            worst = 0.0
            for key in sorted(set(before) | set(after)):
                if key not in before or key not in after:
                    misses.append(f"{level} clock figures: {' '.join(key)} is in one release only")
                    continue
                for name, a, b in zip(names, before[key], after[key]):
                    if name in ("registers", "port registers"):
                        if a != b:
                            misses.append(f"{level} {' '.join(key)}: {name} {a:g} before, {b:g} now")
                    elif abs(a - b) > arguments.clock_tolerance + 1e-9:
                        misses.append(f"{level} {' '.join(key)}: {name} {a:.3f} before, {b:.3f} now")
                    else:
                        worst = max(worst, abs(a - b))
            for key in sorted(set(before_leads) | set(after_leads)):
                if key not in before_leads or key not in after_leads:
                    misses.append(f"{level} clock pins: {' '.join(key)} is in one release only")
                    continue
                if len(before_leads[key]) != len(after_leads[key]):
                    misses.append(f"{level} {key[2]} at {key[0]}: the rows differ in form")
                for name, a, b in zip(("arrival", "lead"), before_leads[key], after_leads[key]):
                    if abs(a - b) > arguments.clock_tolerance + 1e-9:
                        misses.append(f"{level} {key[2]} at {key[0]}: {name} {a:.3f} before, {b:.3f} now")
                    else:
                        worst = max(worst, abs(a - b))
            lines.append(f"{level} clock figures: {len(after)} register rows and {len(after_leads)} clock pin rows, "
                         f"largest change {worst:.3f} ns")

            before_rows, before_totals = chains(os.path.join(arguments.before, level, "scan_flush", "chains.txt"))
            after_rows, after_totals = chains(os.path.join(arguments.after, level, "scan_flush", "chains.txt"))
            if before_rows != after_rows:
                for index in sorted(set(before_rows) | set(after_rows)):
                    if before_rows.get(index) != after_rows.get(index):
                        misses.append(f"{level} scan chain {index}: {before_rows.get(index)} before, "
                                      f"{after_rows.get(index)} now")
            if before_totals != after_totals:
                misses.append(f"{level} scan flops (all, on chains, on none): {before_totals} before, "
                              f"{after_totals} now")
            lines.append(f"{level} scan chains: {len(after_rows)} chains, {after_totals[1]} flops on them")

        before = flat(os.path.join(arguments.before, "top", "flat_timing.rpt"))
        after = flat(os.path.join(arguments.after, "top", "flat_timing.rpt"))
        bound = arguments.share * arguments.period
        for key in sorted(set(before) | set(after)):
            if key not in before or key not in after:
                misses.append(f"flat timing: {' '.join(key)} is in one release only")
                continue
            for kind in ("setup", "hold"):
                a, b = before[key][kind], after[key][kind]
                text = f"flat {kind} {' '.join(key)}: {a:+.3f} before, {b:+.3f} now ({b - a:+.3f})"
                if abs(b - a) > bound + 1e-9:
                    misses.append(f"{text}, more than {bound:.3f} ns")
                else:
                    lines.append(text)
    except Unread as error:
        misses.append(f"cannot compare: {error}")

    verdict = "FAIL" if misses else "PASS"
    text = [f"Own checks of {arguments.after} against {arguments.before}"] + lines + \
        [f"miss: {miss}" for miss in misses] + [f"{verdict}  release comparison: {len(misses)} misses"]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

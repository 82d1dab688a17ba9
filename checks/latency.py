#!/usr/bin/env python3
"""Latency of each level, as the testbench measured it, against the specification."""

import argparse
import glob
import os
import re
import sys


def read_figures(paths):
    figures = {}
    for path in paths:
        with open(path, errors="replace") as log:
            for number, line in enumerate(log, 1):
                found = re.match(r"FIGURE\s+(\S+)(?:\s+(.*?))?\s*$", line)
                if found:
                    figures.setdefault(found.group(1), []).append((found.group(2) or "", f"{path}:{number}"))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", nargs="+", required=True, help="the bench run's folder or its logs")
    parser.add_argument("--trigger-limit", type=int, default=32, help="the specification's trigger latency, cycles")
    parser.add_argument("--lane-latency", type=int, default=18, help="the specification's lane latency L, cycles")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    paths = []
    for item in args.logs:
        paths += sorted(glob.glob(os.path.join(item, "run.*.log"))) if os.path.isdir(item) else sorted(glob.glob(item))
    figures = read_figures(paths)
    lines = []
    misses = []

    def say(text=""):
        lines.append(text)
        print(text)

    say(f"logs        {' '.join(args.logs)} ({len(paths)} runs)")
    say()
    say(f"{'level':9} {'figure':24} {'measured':>9}  {'bound':14} {'result':6} source")

    def judge(level, name, parse, bound, text):
        values = figures.get(name, [])
        if not values:
            say(f"{level:9} {name:24} {'-':>9}  {text:14} {'MISS':6} not printed by any run")
            misses.append(name)
            return
        for raw, source in values:
            try:
                value = parse(raw)
            except ValueError:
                say(f"{level:9} {name:24} {raw or '-':>9}  {text:14} {'MISS':6} {source}, not a number")
                misses.append(name)
                continue
            good = bound(value)
            say(f"{level:9} {name:24} {raw:>9}  {text:14} {'ok' if good else 'MISS':6} {source}")
            if not good:
                misses.append(name)

    if not paths:
        say(f"no bench logs in {' '.join(args.logs)}")
        misses.append("logs")
    judge("sdt_lane", "lane_latency_cycles", int, lambda value: value == args.lane_latency,
          f"exactly {args.lane_latency}")
    judge("sdt_top", "trigger_latency_cycles", int, lambda value: 0 < value <= args.trigger_limit,
          f"at most {args.trigger_limit}")
    judge("sdt_top", "lane_words_per_cycle", float, lambda value: True, "read only")
    say()
    say("FAIL" if misses else "PASS")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one spare group taken out: its cells
leave the components and their pins leave the nets, and the group's tie
nets go. The bad input of the spare check (make checks-bad-spares)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--group", type=int, required=True, help="the group's number")
    parser.add_argument("-o", dest="out", required=True)
    arguments = parser.parse_args()

    prefix = f"spare_{arguments.group}_"
    pin = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)\s*")
    removed = 0
    section = None
    skipping = False
    with open(arguments.def_path) as source, open(arguments.out, "w") as target:
        for line in source:
            stripped = line.strip()
            if re.match(r"(COMPONENTS|NETS) \d+", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            if section == "COMPONENTS" and stripped.startswith(f"- {prefix}"):
                removed += 1
                continue
            if section == "NETS":
                if stripped.startswith("- "):
                    skipping = stripped.split()[1].startswith(prefix)
                if skipping:
                    if stripped.endswith(";"):
                        skipping = False
                    continue
                line = pin.sub("", line)
            target.write(line)
    if not removed:
        sys.exit(f"break spares: no cell of group {arguments.group} in {arguments.def_path}")
    print(f"break spares: group {arguments.group} taken out, {removed} cells")


if __name__ == "__main__":
    main()

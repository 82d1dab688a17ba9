#!/usr/bin/env python3
"""Antenna check of a GDS that counts no diode it cannot see.

The kit's antenna deck takes a gate as protected when any diode shares its
net, counting nets that only a higher metal joins, so it passes most nets of
a partition's edge, where the abstract carries no antenna values and the
router's own check is blind too. 'deck' writes a stricter copy of the kit's
deck into the build folder: a diode counts only on the layers below the one
being judged. 'report' reads the marker database of a run and fails on any
marker, on a missing or unread database, and on a run that failed.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# Each change, the text it replaces and how many times it must be found
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>", 1),
    (r"^ *script_dir = .*$", None, 1),
]


def deck(arguments):
    with open(arguments.kit_deck) as handle:
        text = handle.read()
    folder = os.path.dirname(os.path.abspath(arguments.kit_deck))
    for pattern, replacement, count in CHANGES:
        if replacement is None:
            replacement = f"script_dir = '{folder}'"
        text, found = re.subn(pattern, replacement, text, flags=re.M)
        if found != count:
            sys.exit(f"antenna deck: '{pattern}' found {found} times in {arguments.kit_deck}, "
                     f"not {count}: the kit's deck has changed")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


def report(arguments):
    lines = [f"Strict antenna check of {arguments.title}"]
    failed = False
    if arguments.status != 0:
        lines.append(f"FAIL: the DRC run ended with status {arguments.status}")
        failed = True
    counts = {}
    try:
        root = ElementTree.parse(arguments.database).getroot()
        rules = [category.findtext("name") for category in root.iter("category")]
        if not any(rule and rule.startswith("Ant.") for rule in rules):
            raise ValueError("no antenna rule in the database")
        for item in root.iter("item"):
            rule = (item.findtext("category") or "").strip("'")
            counts[rule] = counts.get(rule, 0) + 1
        lines.append(f"{len([r for r in rules if r])} rules judged")
    except (OSError, ElementTree.ParseError, ValueError) as error:
        lines.append(f"FAIL: cannot read {arguments.database}: {error}")
        failed = True
    for rule, count in sorted(counts.items()):
        lines.append(f"FAIL: {rule}: {count} markers")
        failed = True
    lines.append("FAIL" if failed else "PASS: no marker")
    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("deck")
    write.add_argument("--kit-deck", required=True)
    write.add_argument("--out", required=True)
    read = commands.add_parser("report")
    read.add_argument("--database", required=True)
    read.add_argument("--status", type=int, required=True)
    read.add_argument("--title", required=True)
    read.add_argument("--report", required=True)
    arguments = parser.parse_args()
    return deck(arguments) if arguments.command == "deck" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())

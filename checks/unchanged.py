#!/usr/bin/env python3
"""A level's files equal their released versions byte for byte, where the
frozen check refuses a start equal to the final layout."""

import argparse
import filecmp
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--pair", nargs=2, action="append", metavar=("RELEASED", "NOW"), required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines, failed = [], False
    for released, now in arguments.pair:
        missing = [path for path in (released, now) if not os.path.isfile(path)]
        if missing:
            lines.append(f"FAIL  {now}: no file {missing[0]}")
            failed = True
        elif filecmp.cmp(released, now, shallow=False):
            lines.append(f"PASS  {now} equals {released} ({os.path.getsize(now)} bytes)")
        else:
            lines.append(f"FAIL  {now} differs from {released}")
            failed = True
    lines.append("RESULT " + ("FAIL" if failed else "PASS"))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

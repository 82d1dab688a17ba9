#!/usr/bin/env python3
"""Copy a hand-off abstract with one opened track of a layer obstructed again."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("--track", type=int, required=True, help="which opening, counted from 0 at the bottom")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.abstract) as handle:
        lines = handle.read().splitlines(keepends=True)

    # The plain group of the layer in OBS, and the gaps between its strips
    size = None
    in_obs = False
    group = None
    strips = []
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if words[:1] == ["SIZE"]:
            size = (words[1], float(words[3]))
        elif words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            group = number if words[1:] == [args.layer, ";"] else None
            if group is not None:
                place = number
        elif in_obs and group is not None and words[:1] == ["RECT"]:
            strips.append((float(words[2]), float(words[4])))
            place = number
    if size is None or not strips:
        print(f"close_track: no plain {args.layer} obstruction in {args.abstract}", file=sys.stderr)
        return 1
    gaps = []
    reach = 0.0
    for low, high in sorted(strips):
        if low > reach:
            gaps.append((reach, low))
        reach = max(reach, high)
    if reach < size[1]:
        gaps.append((reach, size[1]))
    if not 0 <= args.track < len(gaps):
        print(f"close_track: the abstract has {len(gaps)} openings, none numbered {args.track}", file=sys.stderr)
        return 1

    low, high = gaps[args.track]
    indent = re.match(r"\s*", lines[place]).group(0)
    lines.insert(place + 1, f"{indent}RECT  0 {low:g} {size[0]} {high:g} ;\n")
    with open(args.out, "w") as handle:
        handle.write("".join(lines))
    print(f"closed the opening from y {low:g} to {high:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

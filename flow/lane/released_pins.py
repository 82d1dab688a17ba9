#!/usr/bin/env python3
"""Signal pins of a released DEF as a Tcl list for the lane floorplan: name,
layer and the pin's box in database units, and its placement status. A run
that must keep a released boundary places its pins from this list."""

import argparse
import re
import sys

ROTATE = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"released pins: no PINS section in {arguments.def_path}")
    pins = []
    for entry in section.group(2).split(";"):
        if "+ SPECIAL" in entry or not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (name and layer and place):
            sys.exit(f"released pins: unread pin entry: {' '.join(entry.split())[:120]}")
        x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
        corners = [ROTATE[orient](int(layer.group(2)), int(layer.group(3))),
                   ROTATE[orient](int(layer.group(4)), int(layer.group(5)))]
        x0, x1 = sorted(x + c[0] for c in corners)
        y0, y1 = sorted(y + c[1] for c in corners)
        pins.append((name.group(1), layer.group(1), x0, y0, x1, y1, place.group(1)))
    with open(arguments.out, "w") as handle:
        handle.write(f"# written by flow/lane/released_pins.py from {arguments.def_path}\n")
        handle.write("set released_pins {\n")
        for pin in pins:
            handle.write("    {{%s} %s %d %d %d %d %s}\n" % pin)
        handle.write("}\n")
    print(f"released pins: {len(pins)} signal pins")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Router markers by type, layer and place, from a detailed route's DRC report."""

import argparse
import collections
import re
import sys

MARKER = re.compile(r"violation type:\s*(.+)")
BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read_markers(path):
    markers = []
    kind = None
    with open(path) as report:
        for line in report:
            found = MARKER.search(line)
            if found:
                kind = found.group(1).strip()
                continue
            found = BOX.search(line)
            if found and kind is not None:
                x1, y1, x2, y2 = map(float, found.group(1, 2, 3, 4))
                markers.append((kind, found.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=50.0, help="map bin in um")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    arguments = parser.parse_args()

    markers = read_markers(arguments.report)
    if not markers:
        print("no markers read", file=sys.stderr)
        return 1
    print(f"{len(markers)} markers")
    for (kind, layer), count in collections.Counter((m[0], m[1]) for m in markers).most_common(12):
        print(f"  {count:7d}  {kind} on {layer}")

    columns = int(arguments.width // arguments.bin) + 1
    lines = int(arguments.height // arguments.bin) + 1
    grid = collections.Counter((int(m[2] // arguments.bin), int(m[3] // arguments.bin)) for m in markers)
    print(f"markers per {arguments.bin:g} um bin, north up (. none, digits up to 9, then a-z for tens, # 360 and more)")
    for j in reversed(range(lines)):
        row = ""
        for i in range(columns):
            count = grid.get((i, j), 0)
            row += "." if count == 0 else str(count) if count < 10 else chr(ord("a") + min(25, count // 10 - 1)) if count < 360 else "#"
        print(f"{j * arguments.bin:6.0f} {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

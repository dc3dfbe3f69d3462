#!/usr/bin/env python3
"""Sums the overflow of a global routing congestion report in square bins and prints the map, north up.

Usage: congestion_map.py REPORT WIDTH HEIGHT [BIN_UM]
"""
import collections
import re
import sys

ENTRY = re.compile(r"overflow:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    width, height = float(sys.argv[2]), float(sys.argv[3])
    size = float(sys.argv[4]) if len(sys.argv) == 5 else 5.0
    entries = ENTRY.findall(text)
    if "violation type" in text and not entries:
        sys.exit("no entry of the report could be read")
    bins = collections.Counter()
    for overflow, x0, y0, x1, y1 in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        bins[int(x // size), int(y // size)] += int(overflow)
    print(f"total overflow {sum(bins.values())} in {len(entries)} entries, bins of {size:g} um")
    for row in range(int(height // size), -1, -1):
        print("".join(f"{bins[col, row]:5d}" if bins[col, row] else "    ." for col in range(int(width // size) + 1)))


if __name__ == "__main__":
    main()

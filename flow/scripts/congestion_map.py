"""Sums the overflow of a global-route congestion report in square bins and prints a map.

usage: congestion_map.py REPORT [BIN_UM]
Rows run from the top of the die down; '.' is under 20, 'o' under 100, 'O' under 400, '#' more.
"""
import collections
import re
import sys

ITEM = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: [^\n]*\n\tcomment: capacity:(\d+) usage:\d+ overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\)")


def main():
    text = open(sys.argv[1]).read()
    size = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    items = ITEM.findall(text)
    if not items and "violation type" in text:
        sys.exit("congestion_map: the report has entries that this script cannot read")
    bins = collections.Counter()
    kinds = collections.Counter()
    blocked = 0
    for kind, capacity, overflow, x, y in items:
        bins[(int(float(x) // size), int(float(y) // size))] += int(overflow)
        kinds[kind] += int(overflow)
        if capacity == "0":
            blocked += int(overflow)
    print(f"{len(items)} tiles, overflow {sum(kinds.values())} "
          f"({', '.join(f'{k.lower()} {v}' for k, v in sorted(kinds.items()))}), {blocked} in tiles of no capacity")
    if not bins:
        return
    columns = max(i for i, _ in bins) + 1
    rows = max(j for _, j in bins) + 1
    for j in range(rows - 1, -1, -1):
        line = ""
        for i in range(columns):
            value = bins[(i, j)]
            line += " " if value == 0 else "." if value < 20 else "o" if value < 100 else "O" if value < 400 else "#"
        print(f"{j * size:6.0f} |{line}|")


if __name__ == "__main__":
    main()

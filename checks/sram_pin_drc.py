#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

M4 = (40, 0)
RULE = "M4.W.3"


def fail(message):
    print(f"FAIL sram pin drc: {message}")
    sys.exit(1)


def lef_pins(path, layer):
    """The pin rectangles (um) on one layer of each macro in a LEF file."""
    macros = {}
    macro = None
    in_pin = False
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            macros[macro] = []
        elif words[0] == "PIN":
            in_pin = True
        elif words[0] == "END" and in_pin and len(words) == 2 and words[1] != "PORT":
            in_pin = False
        elif in_pin and words[0] == "LAYER":
            current = words[1]
        elif in_pin and words[0] == "RECT" and current == layer:
            macros[macro].append([float(value) for value in words[1:5]])
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--no-pins", action="store_true")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    layer = layout.find_layer(*M4)
    if layer is None:
        fail(f"no M4 layer {M4} in {args.gds}")

    # The SRAMs' layout cells are empty, so their M4 pins are drawn from their LEFs, as the
    # sign-off DRC does for SRAMs that sit in the top cell.
    drawn = 0
    for lef in args.lef:
        for name, rects in lef_pins(Path(lef), "M4").items():
            cell = layout.cell(name)
            if cell is None:
                continue
            if not rects:
                fail(f"no M4 pins of {name} in {lef}")
            if args.no_pins:
                continue
            for x1, y1, x2, y2 in rects:
                cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
            drawn += 1
            print(f"pins: {len(rects)} M4 rectangles drawn into {name}")
    if drawn == 0 and not args.no_pins:
        fail("no SRAM cell of the LEFs is in the layout")

    # M4 vertical width may not be an even multiple of the 24 nm minimum, up to 480 nm
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(layer))
    region.merge()
    dbu = layout.dbu
    checked = region.width_check(round(0.481 / dbu), False, db.Metrics.Projection)
    edges = checked.edges().with_angle(90, False)
    markers = []
    for step in range(2, 21, 2):
        length = round(0.024 * step / dbu)
        for edge in edges.with_length(length, False).each():
            markers.append(edge)
    print(f"checked: {region.count()} merged M4 polygons in {time.time() - start:.0f} s")
    for edge in markers[:10]:
        box = edge.bbox().to_dtype(dbu)
        print(f"  {RULE} at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    if markers:
        fail(f"{len(markers)} {RULE} markers")
    print(f"SRAM-PIN-DRC PASS {RULE}: no marker with the SRAMs' M4 pins drawn")


if __name__ == "__main__":
    main()

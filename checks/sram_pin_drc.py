#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

M4 = (40, 0)
RULE = "M4.W.3"
MARKER = re.compile(r"^(\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$")


def fail(message):
    print(f"FAIL sram pin drc: {message}")
    sys.exit(1)


def read_lef(path, layer):
    """Each macro's size and its pin rectangles (um) on one layer."""
    macros = {}
    macro = None
    in_pin = False
    current = None
    in_properties = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = words != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "MACRO":
            macro = words[1]
            macros[macro] = {"size": None, "pins": []}
        elif words[0] == "SIZE" and macro and not in_pin:
            macros[macro]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            in_pin = True
        elif words[0] == "END" and in_pin and len(words) == 2 and words[1] != "PORT":
            in_pin = False
        elif in_pin and words[0] == "LAYER":
            current = words[1]
        elif in_pin and words[0] == "RECT" and current == layer:
            macros[macro]["pins"].append([float(value) for value in words[1:5]])
    return macros


def nested_outlines(layout, macros):
    """Outlines (um) of the SRAMs that sit below the top cell, inside a hardened partition."""
    top = layout.top_cell()
    outlines = []
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index)
        for nested in child.each_inst():
            name = layout.cell(nested.cell_index).name
            if name not in macros:
                continue
            if inst.is_regular_array() or nested.is_regular_array():
                fail(f"array instance of {name} under {child.name}")
            width, height = macros[name]["size"]
            box = (inst.dcplx_trans * nested.dcplx_trans) * db.DBox(0, 0, width, height)
            outlines.append((f"{inst.cell.name}/{name}", box))
    return outlines


def read_markers(path, die):
    """The sign-off DRC's markers of RULE; every line must read."""
    markers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = MARKER.match(line.strip())
        if not match:
            fail(f"{path} line {number} does not read as 'RULE x1 y1 x2 y2': {line!r}")
        if match.group(1) != RULE:
            continue
        box = db.DBox(*(float(match.group(i)) for i in range(2, 6)))
        if not die.contains(box.p1) or not die.contains(box.p2):
            fail(f"{path} line {number}: marker {box} lies outside the die {die}")
        markers.append(box)
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--markers", required=True, help="drc/violations.txt of the level's sign-off run")
    parser.add_argument("--no-pins", action="store_true")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    layer = layout.find_layer(*M4)
    if layer is None:
        fail(f"no M4 layer {M4} in {args.gds}")
    dbu = layout.dbu
    die = layout.top_cell().dbbox()

    macros = {}
    for lef in args.lef:
        for name, macro in read_lef(Path(lef), "M4").items():
            if not macro["pins"] or macro["size"] is None:
                fail(f"no M4 pins or no size of {name} in {lef}")
            macros[name] = macro
    outlines = nested_outlines(layout, macros)
    if not outlines:
        fail("no SRAM below the top cell, so the check has nothing to judge on this level")
    print(f"outlines: {len(outlines)} SRAMs inside partitions")

    # sign-off's own markers of the rule count wherever the reason does not hold
    markers_path = Path(args.markers)
    if not markers_path.is_file():
        fail(f"no sign-off DRC markers at {markers_path}")
    signoff_markers = read_markers(markers_path, die)
    outside = [box for box in signoff_markers if not any(outline.contains(box.center()) for _, outline in outlines)]
    print(f"sign-off: {len(signoff_markers)} {RULE} markers, {len(outside)} outside the partitions' SRAM outlines")
    for box in outside[:10]:
        print(f"  {RULE} outside at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

    # The SRAMs' layout cells are empty, so their M4 pins are drawn from their LEFs, as the
    # sign-off DRC does for SRAMs that sit in the top cell.
    drawn = 0
    for name, macro in macros.items():
        cell = layout.cell(name)
        if cell is None or args.no_pins:
            continue
        for x1, y1, x2, y2 in macro["pins"]:
            cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))
        drawn += 1
        print(f"pins: {len(macro['pins'])} M4 rectangles drawn into {name}")
    if drawn == 0 and not args.no_pins:
        fail("no SRAM cell of the LEFs is in the layout")

    # M4 vertical width may not be an even multiple of the 24 nm minimum, up to 480 nm,
    # judged inside the partitions' SRAM outlines only
    region = db.Region(layout.top_cell().begin_shapes_rec(layer))
    region.merge()
    checked = region.width_check(round(0.481 / dbu), False, db.Metrics.Projection)
    edges = checked.edges().with_angle(90, False)
    inside = []
    for step in range(2, 21, 2):
        length = round(0.024 * step / dbu)
        for edge in edges.with_length(length, False).each():
            box = edge.bbox().to_dtype(dbu)
            if any(outline.contains(box.center()) for _, outline in outlines):
                inside.append(box)
    print(f"checked: {region.count()} merged M4 polygons in {time.time() - start:.0f} s")
    for box in inside[:10]:
        print(f"  {RULE} inside at {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")

    if outside:
        fail(f"{len(outside)} sign-off {RULE} markers outside the partitions' SRAM outlines")
    if inside:
        fail(f"{len(inside)} {RULE} markers inside the partitions' SRAM outlines with their pins drawn")
    print(f"SRAM-PIN-DRC PASS {RULE}: no sign-off marker outside the partitions' SRAM outlines, "
          f"none inside them with the pins drawn")


if __name__ == "__main__":
    main()

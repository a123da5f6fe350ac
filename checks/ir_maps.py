#!/usr/bin/env python3
import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
LANDING_UM = 25.0

# a 3 x 5 pixel font, one string of five rows per glyph
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "-": "000000111000000", ":": "000010000010000", "m": "000101111101101",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111", "l": "010010010010010",
    "i": "010000010010010", ",": "000000000010100", "t": "010111010010011", "w": "000101101111101", "o": "000111101101111",
    "r": "000111100100100", "s": "000111110011111", "a": "000011101101011", "x": "000101010101101",
    "e": "000111111100111",
}


def fail(message):
    print(f"FAIL ir maps: {message}")
    sys.exit(1)


def read_supply(log):
    match = re.search(r"Supply voltage\s*:\s*([-0-9.e+]+)\s*V", log.read_text())
    if not match:
        fail(f"no supply voltage in {log}")
    return float(match.group(1))


def read_points(path, rail, supply):
    """(x, y, drop in volts) for every pin that the solver reports on the rail."""
    points = []
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} has no columns {sorted(needed)}")
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                fail(f"{path} line {reader.line_num} cannot be read")
            points.append((x, y, supply - volts if rail == "VDD" else volts))
    if not points:
        fail(f"{path} holds no point")
    return points


def landings(config):
    """Bump landing centres by rail, from the feed points of a sign-off configuration."""
    sources = tomllib.loads(config.read_text()).get("power", {}).get("sources", {})
    found = {}
    for rail in RAILS:
        centres = []
        for layer, x, y in sources.get(rail, []):
            for centre in centres:
                if abs(centre[0] - x) < LANDING_UM and abs(centre[1] - y) < LANDING_UM:
                    centre[2].append((x, y))
                    break
            else:
                centres.append([x, y, [(x, y)]])
        found[rail] = []
        for _, _, members in centres:
            xs = [x for x, _ in members]
            ys = [y for _, y in members]
            found[rail].append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return found


def def_placements(top_def, master):
    """Origin and orientation of each instance of master in a DEF, in um, and the DEF's units."""
    text = top_def.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no distance units in {top_def}")
    scale = float(units.group(1))
    pattern = rf"-\s+(\S+)\s+{master}\b[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    return [(name, int(x) / scale, int(y) / scale, orientation)
            for name, x, y, orientation in re.findall(pattern, text)]


def def_die(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        fail(f"no units or die area in {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x0, y0, x1, y1


def to_partition(x, y, origin_x, origin_y, orientation, width, height):
    """A point of the top in the frame of one partition copy."""
    local_x = x - origin_x
    local_y = y - origin_y
    if orientation in ("FN", "S"):
        local_x = width - local_x
    if orientation in ("FS", "S"):
        local_y = height - local_y
    if orientation not in ("N", "FN", "FS", "S"):
        fail(f"partition orientation {orientation} is not handled")
    return local_x, local_y


def colour(value):
    """Dark blue through green to yellow for 0 to 1."""
    stops = [(0.0, (40, 20, 90)), (0.35, (30, 110, 140)), (0.65, (60, 180, 100)), (1.0, (250, 230, 40))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = [[background] * width for _ in range(height)]

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = rgb

    def box(self, x0, y0, x1, y1, rgb, fill=False):
        for y in range(min(y0, y1), max(y0, y1) + 1):
            for x in range(min(x0, x1), max(x0, x1) + 1):
                if fill or x in (x0, x1) or y in (y0, y1):
                    self.dot(x, y, rgb)

    def text(self, x, y, words, rgb, size=2):
        for char in words:
            glyph = FONT.get(char, FONT[" "])
            for row in range(5):
                for column in range(3):
                    if glyph[row * 3 + column] == "1":
                        self.box(x + column * size, y + row * size,
                                 x + column * size + size - 1, y + row * size + size - 1, rgb, fill=True)
            x += 4 * size

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(rail, points, outline, bumps, limit_volts, worst, supply, path):
    x0, y0, x1, y1 = outline
    scale = max(1, min(4, int(900 / max(x1 - x0, y1 - y0, 1))))
    columns = math.ceil(x1 - x0)
    rows = math.ceil(y1 - y0)
    top_margin = 30
    left_margin = 10
    canvas = Canvas(columns * scale + 110, rows * scale + top_margin + 10, (235, 235, 235))

    # worst drop of the pins in each square micron, against the larger of the limit and the worst
    cells = {}
    for x, y, drop in points:
        key = (min(int(x - x0), columns - 1), min(int(y1 - y), rows - 1))
        if drop > cells.get(key, -1.0):
            cells[key] = drop
    span = max(limit_volts, worst)
    for (column, row), drop in cells.items():
        left = left_margin + column * scale
        upper = top_margin + row * scale
        canvas.box(left, upper, left + scale - 1, upper + scale - 1, colour(drop / span), fill=True)
    canvas.box(left_margin - 1, top_margin - 1, left_margin + columns * scale, top_margin + rows * scale, (0, 0, 0))

    def pixel(x, y):
        return left_margin + round((x - x0) * scale), top_margin + round((y1 - y) * scale)

    # landings of the own rail in white, of the other rail in black
    half = round(LANDING_UM / 2 * scale)
    for bump_rail, centres in bumps.items():
        shade = (255, 255, 255) if bump_rail == rail else (0, 0, 0)
        for x, y in centres:
            centre_x, centre_y = pixel(x, y)
            for inset in (0, 1):
                canvas.box(centre_x - half + inset, centre_y - half + inset,
                           centre_x + half - inset, centre_y + half - inset, shade)
            canvas.box(centre_x - 2, centre_y - 2, centre_x + 2, centre_y + 2, shade, fill=True)

    # colour bar in mV with the limit in red
    bar_left = left_margin + columns * scale + 15
    height = rows * scale
    for row in range(height):
        canvas.box(bar_left, top_margin + row, bar_left + 14, top_margin + row,
                   colour(1 - row / max(height - 1, 1)), fill=True)
    limit_row = top_margin + round((1 - limit_volts / span) * (height - 1))
    canvas.box(bar_left - 3, limit_row, bar_left + 17, limit_row + 1, (200, 0, 0), fill=True)
    canvas.text(bar_left + 20, top_margin, f"{span * 1000:.1f}", (0, 0, 0))
    if limit_row - top_margin > 14:
        canvas.text(bar_left + 20, limit_row - 4, f"{limit_volts * 1000:.1f}", (200, 0, 0))
    canvas.text(bar_left + 20, top_margin + height - 10, "0 mV", (0, 0, 0))
    canvas.text(left_margin, 8, f"{rail} worst {worst * 1000:.2f} mV {100 * worst / supply:.2f}%, "
                f"limit {100 * limit_volts / supply:.2f}%", (0, 0, 0))
    canvas.write_png(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir", required=True, type=Path, help="the ir folder of a sign-off run")
    parser.add_argument("--def", dest="layout", required=True, type=Path, help="the level's final DEF")
    parser.add_argument("--limits", required=True, type=Path, help="the level's locked limits")
    parser.add_argument("--bumps", required=True, type=Path, help="the top's sign-off configuration")
    parser.add_argument("--top-def", type=Path, help="the top's final DEF, to place the bumps on a partition")
    parser.add_argument("--copy", default="u_group_0", help="the partition copy whose bumps are drawn")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    for path in (arguments.ir, arguments.layout, arguments.limits, arguments.bumps):
        if not path.exists():
            fail(f"missing input {path}")
    limits = tomllib.loads(arguments.limits.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        fail(f"{arguments.limits} sets no ir_drop_pct")
    limit_pct = float(limits["ir_drop_pct"])
    supply = read_supply(arguments.ir / "VDD.log")
    if supply <= 0:
        fail(f"supply voltage {supply} V in {arguments.ir / 'VDD.log'}")
    outline = def_die(arguments.layout)

    # the plan's bump landings, on the die or on the frame of each partition copy
    top_bumps = landings(arguments.bumps)
    if not any(top_bumps.values()):
        fail(f"{arguments.bumps} lists no feed point under power.sources")
    if arguments.level == "dfa_top":
        bumps = top_bumps
    elif arguments.top_def and arguments.top_def.exists():
        width = outline[2] - outline[0]
        height = outline[3] - outline[1]
        # The copies mirror each other about the die centre, as the bump grid does, so every copy
        # sees the same landings and the mirrored ones see the rails swapped.
        copies = {name: placement for name, *placement in def_placements(arguments.top_def, arguments.level)}
        if arguments.copy not in copies:
            fail(f"no instance {arguments.copy} of {arguments.level} in {arguments.top_def}")
        origin_x, origin_y, orientation = copies[arguments.copy]
        bumps = {rail: [] for rail in RAILS}
        for rail, centres in top_bumps.items():
            for x, y in centres:
                local = to_partition(x, y, origin_x, origin_y, orientation, width, height)
                if (-LANDING_UM / 2 < local[0] < width + LANDING_UM / 2
                        and -LANDING_UM / 2 < local[1] < height + LANDING_UM / 2):
                    bumps[rail].append(local)
        print(f"note: bumps as {arguments.copy} ({orientation}) sees them in {arguments.top_def}")
    else:
        bumps = {}
        print("note: no top DEF, so the partition maps carry no bumps")

    arguments.out.mkdir(parents=True, exist_ok=True)
    failed = []
    for rail in RAILS:
        voltage_file = arguments.ir / f"{rail}.voltage.csv"
        if not voltage_file.exists():
            fail(f"missing {voltage_file}")
        points = read_points(voltage_file, rail, supply)
        worst_x, worst_y, worst = max(points, key=lambda point: point[2])
        picture = arguments.out / f"{arguments.level}_{rail}.png"
        draw(rail, points, outline, bumps, limit_pct / 100 * supply, worst, supply, picture)
        pct = 100 * worst / supply
        verdict = "within" if pct <= limit_pct else "OVER"
        print(f"ir {arguments.level} {rail}: worst drop {worst * 1000:.2f} mV ({pct:.3f}%) at "
              f"({worst_x:.2f}, {worst_y:.2f}) um, {verdict} the limit of {limit_pct}%, "
              f"{len(points)} pins, map {picture}")
        if pct > limit_pct:
            failed.append(rail)

    if failed:
        print(f"FAIL ir maps {arguments.level}: {' '.join(failed)} over {limit_pct}%")
        sys.exit(1)
    print(f"IR-MAPS PASS {arguments.level}")


if __name__ == "__main__":
    main()

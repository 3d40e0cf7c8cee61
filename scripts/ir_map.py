#!/usr/bin/env python3
"""Static drop map of each of the top's rails as a PNG, from sign-off's pin voltages.

doc/images/ir_map_vdd.png and ir_map_vss.png are made by `make ir-map` from the
last sign-off run of the top and committed as generated files.
"""

import argparse
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

# Keep the import of the bump map reader from leaving a cache in scripts/
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_cells import read_sites

# Colours
NO_PINS = (226, 226, 226)
BLOCK_FILL = (238, 238, 238)
OUTLINE = (90, 90, 90)
OWN_BUMP = (0, 110, 60)
OTHER_BUMP = (150, 150, 150)
MONITOR = (30, 60, 200)
WORST_CELL = (200, 0, 200)
OVER_LIMIT = (20, 20, 20)
HEAT_STOPS = [
    (0.00, (255, 255, 204)),
    (0.25, (254, 217, 118)),
    (0.50, (253, 141, 60)),
    (0.75, (227, 26, 28)),
    (1.00, (128, 0, 38)),
]

# 5 x 7 glyphs for the labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    " ": ["00000"] * 7,
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
}


def fail(message):
    sys.exit(f"ir_map: {message}")


def read_voltages(path, supply, rail):
    """Pin instance names, x, y and drop (V) from one of sign-off's voltage files."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    names, xs, ys, drops = [], [], [], []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if len(header) < 6 or header[3] != "X location" or header[4] != "Y location" or header[-1] != "Voltage":
            fail(f"{path} does not start with the expected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != len(header):
                fail(f"unparsed line {number} in {path}: {line.strip()}")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"unparsed line {number} in {path}: {line.strip()}")
            names.append(fields[0])
            xs.append(x)
            ys.append(y)
            drops.append(supply - volts if rail == "VDD" else volts)
    if not names:
        fail(f"no pins in {path}")
    return names, np.array(xs), np.array(ys), np.array(drops)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    if not sizes:
        fail(f"no macro with a SIZE in {' '.join(paths)}")
    return sizes


def read_layout(path, sizes):
    """Die, placed macros and M9 blockages (the monitor keep-outs) from a DEF."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    units = None
    die = None
    blocks = {}
    keepouts = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    die = numbers[:4]
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END":
                if section == "BLOCKAGES":
                    break
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS" and len(words) > 2 and words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if not match:
                    fail(f"unplaced macro {words[1]} in {path}")
                blocks[words[1]] = (words[2], float(match.group(1)), float(match.group(2)), match.group(3))
            elif section == "BLOCKAGES" and "M9" in words and "RECT" in words:
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                keepouts.append(numbers[:4])
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if not blocks:
        fail(f"none of {', '.join(sorted(sizes))} is placed in {path}")
    if not keepouts:
        fail(f"no M9 blockage (monitor keep-out) in {path}")
    boxes = {}
    for name, (master, x, y, orientation) in blocks.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, (x / units, y / units, x / units + width, y / units + height))
    keepouts = [tuple(v / units for v in box) for box in keepouts]
    return tuple(v / units for v in die), boxes, keepouts


def read_worst_cells(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    worst = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"worst (VDD|VSS) cell: (\S+), ([\d.]+)% of", line)
            if match:
                worst[match.group(1)] = (match.group(2), float(match.group(3)))
    for rail in ("VDD", "VSS"):
        if rail not in worst:
            fail(f"no worst {rail} cell in {path}")
    return worst


def read_limit(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle).get("limits", {})
    if "ir_drop_pct" not in limits:
        fail(f"no [limits] ir_drop_pct in {path}")
    return float(limits["ir_drop_pct"])


def heat(fraction):
    """Colours of drops given as fractions of the limit."""
    colours = np.zeros(fraction.shape + (3,), dtype=np.uint8)
    positions = [stop for stop, _ in HEAT_STOPS]
    for channel in range(3):
        values = [colour[channel] for _, colour in HEAT_STOPS]
        colours[..., channel] = np.interp(np.clip(fraction, 0.0, 1.0), positions, values).astype(np.uint8)
    colours[fraction > 1.0] = OVER_LIMIT
    return colours


class Canvas:
    def __init__(self, width, height, origin, scale, die_height):
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)
        self.origin = origin
        self.scale = scale
        self.die_height = die_height

    def to_pixel(self, x, y):
        column = self.origin[0] + int(round(x * self.scale))
        row = self.origin[1] + int(round((self.die_height - y) * self.scale))
        return column, row

    def fill(self, x1, y1, x2, y2, colour):
        c1, r2 = self.to_pixel(x1, y1)
        c2, r1 = self.to_pixel(x2, y2)
        self.fill_pixels(c1, r1, c2, r2, colour)

    def fill_pixels(self, c1, r1, c2, r2, colour):
        height, width, _ = self.pixels.shape
        c1, c2 = max(0, min(c1, c2)), min(width, max(c1, c2))
        r1, r2 = max(0, min(r1, r2)), min(height, max(r1, r2))
        self.pixels[r1:r2, c1:c2] = colour

    def outline(self, x1, y1, x2, y2, colour, thickness=1):
        c1, r2 = self.to_pixel(x1, y1)
        c2, r1 = self.to_pixel(x2, y2)
        self.fill_pixels(c1, r1, c2, r1 + thickness, colour)
        self.fill_pixels(c1, r2 - thickness, c2, r2, colour)
        self.fill_pixels(c1, r1, c1 + thickness, r2, colour)
        self.fill_pixels(c2 - thickness, r1, c2, r2, colour)

    def cross(self, x, y, half, colour):
        column, row = self.to_pixel(x, y)
        reach = int(round(half * self.scale))
        for step in range(-reach, reach + 1):
            for thickness in (0, 1):
                for r, c in ((row + step, column + step + thickness), (row + step, column - step + thickness)):
                    if 0 <= r < self.pixels.shape[0] and 0 <= c < self.pixels.shape[1]:
                        self.pixels[r, c] = colour

    def text(self, column, row, string, colour=(0, 0, 0), size=2):
        for character in string:
            glyph = GLYPHS.get(character)
            if glyph is None:
                fail(f"no glyph for {character!r}")
            for glyph_row, bits in enumerate(glyph):
                for glyph_column, bit in enumerate(bits):
                    if bit == "1":
                        r = row + glyph_row * size
                        c = column + glyph_column * size
                        self.pixels[r:r + size, c:c + size] = colour
            column += 6 * size


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(rail, pins, layout, sites, worst, limit_pct, supply, scale, bin_um, pad_um, cell_um):
    names, xs, ys, drops = pins
    (die_x1, die_y1, die_x2, die_y2), boxes, keepouts = layout
    die_width, die_height = die_x2 - die_x1, die_y2 - die_y1
    limit_volts = limit_pct / 100 * supply

    # Title above, colour bar to the right
    margin = 12
    title_height = 30
    bar_width = 16
    label_width = 70
    map_width = int(round(die_width * scale))
    map_height = int(round(die_height * scale))
    width = margin + map_width + 2 * margin + bar_width + label_width
    height = title_height + map_height + margin
    canvas = Canvas(width, height, (margin, title_height), scale, die_height)
    canvas.fill(die_x1, die_y1, die_x2, die_y2, NO_PINS)
    for master, box in boxes.values():
        if master == "pifo_slice":
            canvas.fill(*box, BLOCK_FILL)

    # Worst drop in each bin of the top's own cells
    in_blocks = np.array([name in boxes for name in names])
    cells = ~in_blocks
    columns = int(np.ceil(die_width / bin_um))
    rows = int(np.ceil(die_height / bin_um))
    column_index = np.clip(((xs[cells] - die_x1) / bin_um).astype(int), 0, columns - 1)
    row_index = np.clip(((ys[cells] - die_y1) / bin_um).astype(int), 0, rows - 1)
    worst_bin = np.full((rows, columns), -1.0)
    np.maximum.at(worst_bin, (row_index, column_index), drops[cells])
    colours = heat(worst_bin / limit_volts)
    for row, column in zip(*np.nonzero(worst_bin >= 0)):
        x = die_x1 + column * bin_um
        y = die_y1 + row * bin_um
        canvas.fill(x, y, x + bin_um, y + bin_um, colours[row, column])

    # Block outlines, and each block's single pin as a square
    for master, box in boxes.values():
        canvas.outline(*box, OUTLINE, 2 if master == "pifo_slice" else 1)
    for index in np.nonzero(in_blocks)[0]:
        colour = heat(np.array([drops[index] / limit_volts]))[0]
        half = 4.0
        canvas.fill(xs[index] - half, ys[index] - half, xs[index] + half, ys[index] + half, colour)
        canvas.outline(xs[index] - half, ys[index] - half, xs[index] + half, ys[index] + half, (0, 0, 0))

    # Keep-outs, bump pads, monitor sites and the worst bump cell
    for box in keepouts:
        canvas.outline(*box, MONITOR, 2)
    for name, net, x, y, monitor in sites:
        half = pad_um / 2
        if monitor:
            canvas.cross(x, y, 6.0, MONITOR)
        elif net == rail:
            canvas.outline(x - half, y - half, x + half, y + half, OWN_BUMP, 3)
        else:
            canvas.outline(x - half, y - half, x + half, y + half, OTHER_BUMP, 1)
    cell_name, cell_pct = worst
    site = next((s for s in sites if s[0] == cell_name), None)
    if site is None:
        fail(f"worst {rail} cell {cell_name} is not in the bump map")
    half = cell_um / 2
    canvas.outline(site[2] - half, site[3] - half, site[2] + half, site[3] + half, WORST_CELL, 2)
    canvas.outline(die_x1, die_y1, die_x2, die_y2, (0, 0, 0), 1)

    # Colour bar from no drop to the limit, with the worst drop marked
    bar_left = margin + map_width + 2 * margin
    bar_top, bar_bottom = title_height, title_height + map_height
    fractions = 1.0 - (np.arange(map_height) + 0.5) / map_height
    canvas.pixels[bar_top:bar_bottom, bar_left:bar_left + bar_width] = heat(fractions)[:, None, :]
    canvas.fill_pixels(bar_left - 1, bar_top - 1, bar_left + bar_width + 1, bar_top, (0, 0, 0))
    canvas.fill_pixels(bar_left - 1, bar_bottom, bar_left + bar_width + 1, bar_bottom + 1, (0, 0, 0))
    worst_volts = drops.max()
    marker_row = bar_bottom - int(round(min(worst_volts / limit_volts, 1.0) * map_height))
    canvas.fill_pixels(bar_left - 6, marker_row - 1, bar_left + bar_width + 6, marker_row + 1, (0, 0, 0))
    label_left = bar_left + bar_width + 8
    canvas.text(label_left, bar_top - 4, f"{limit_pct:g}%")
    canvas.text(label_left, (bar_top + bar_bottom) // 2 - 7, f"{limit_pct / 2:g}%")
    canvas.text(label_left, bar_bottom - 10, "0%")
    canvas.text(label_left, marker_row - 7, f"{100 * worst_volts / supply:.2f}%")

    canvas.text(margin, 8, f"{rail}  {1000 * worst_volts:.2f} mV  {100 * worst_volts / supply:.3f}%  {cell_name}")
    return canvas.pixels, worst_volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bump-map", required=True)
    parser.add_argument("--voltages", nargs=2, metavar=("VDD_CSV", "VSS_CSV"), required=True)
    parser.add_argument("--cells", required=True, help="drop per bump cell, from ir_cells.py")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's layout that sign-off read")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the slice and of the banks")
    parser.add_argument("--limits", required=True, help="the top's limits file, for ir_drop_pct")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the sign-off corner, V")
    parser.add_argument("--out", nargs=2, metavar=("VDD_PNG", "VSS_PNG"), required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    parser.add_argument("--bin", type=float, default=1.0, help="side of a map bin, um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump's landing pad, um")
    parser.add_argument("--cell", type=float, default=48.0, help="bump pitch, um")
    args = parser.parse_args()

    if not os.path.isfile(args.bump_map):
        fail(f"missing {args.bump_map}")
    sites = read_sites(args.bump_map)
    worst_cells = read_worst_cells(args.cells)
    limit_pct = read_limit(args.limits)
    layout = read_layout(args.def_file, read_macro_sizes(args.lef))

    # Both pictures are drawn before either is written, so a bad input leaves the old pair
    pictures = []
    for rail, csv_path, png_path in zip(("VDD", "VSS"), args.voltages, args.out):
        pins = read_voltages(csv_path, args.supply, rail)
        pixels, worst_volts = draw(rail, pins, layout, sites, worst_cells[rail], limit_pct, args.supply,
                                   args.scale, args.bin, args.pad, args.cell)

        # The cell file must come from the same voltages
        worst_pct = 100 * worst_volts / args.supply
        if abs(worst_pct - worst_cells[rail][1]) > 0.0006:
            fail(f"{args.cells} gives {worst_cells[rail][1]}% on {rail}, the voltages {worst_pct:.4f}%: "
                 "make ir-cells first")
        pictures.append((png_path, pixels))
        print(f"{rail}: {len(pins[0])} pins, worst {1000 * worst_volts:.2f} mV ({worst_pct:.3f}%) "
              f"in cell {worst_cells[rail][0]}, limit {limit_pct}%, drawn for {png_path}")

    for png_path, pixels in pictures:
        write_png(png_path, pixels)


if __name__ == "__main__":
    main()

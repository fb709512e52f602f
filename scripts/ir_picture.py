#!/usr/bin/env python3
# ==========================================================================
# ir_picture.py  Static IR drop map from a sign-off voltage file
# ==========================================================================
"""Draw the static IR drop of one supply net as a PNG.

Usage: ir_picture.py NET.voltage.csv OUT.png [--supply 0.7] [--limit 2.5]
                     [--scale 4] [--cell 1.0]

The input is the voltage file that sign-off's ir check writes for a net
(ir/VDD.voltage.csv or ir/VSS.voltage.csv), one row for each instance pin.
Each square of CELL um takes the worst drop of the pins inside it. The
colour runs from dark blue (no drop) to yellow at the limit (a share of the
supply in %), and squares over the limit are drawn red. A macro is a single
pin in the file, so it is left grey, and a pin with no neighbour is drawn
three squares wide to be seen. The worst pin is ringed, and the bar below
is marked in % of the supply, with the worst drop in red.
A ground net is recognised by its voltages lying below half the supply.
"""

import argparse
import csv
import struct
import sys
import zlib

# Digits, point and percent sign, 5 x 7, one row to a number
GLYPHS = {
    "0": (14, 17, 19, 21, 25, 17, 14), "1": (4, 12, 4, 4, 4, 4, 14),
    "2": (14, 17, 1, 2, 4, 8, 31), "3": (31, 2, 4, 2, 1, 17, 14),
    "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14),
    "6": (6, 8, 16, 30, 17, 17, 14), "7": (31, 1, 2, 4, 8, 8, 8),
    "8": (14, 17, 17, 14, 17, 17, 14), "9": (14, 17, 17, 15, 1, 2, 12),
    ".": (0, 0, 0, 0, 0, 12, 12), "%": (24, 25, 2, 4, 8, 19, 3),
}

# Colour ramp stops, 0 to 1
RAMP = [(0.0, (20, 24, 82)), (0.25, (34, 94, 168)), (0.5, (29, 170, 140)),
        (0.75, (160, 210, 60)), (1.0, (250, 230, 40))]
BACKGROUND = (150, 150, 150)
MARGIN = 8


def fail(message):
    print(f"ir_picture: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def colour(share):
    if share > 1.0:
        return (220, 20, 60)
    share = max(share, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def read_pins(path):
    pins = []
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle)
            for column in ("Instance", "X location", "Y location", "Voltage"):
                if column not in (rows.fieldnames or []):
                    fail(f"{path} has no column '{column}'")
            for number, row in enumerate(rows, start=2):
                try:
                    pins.append((row["Instance"], float(row["X location"]),
                                 float(row["Y location"]), float(row["Voltage"])))
                except (TypeError, ValueError):
                    fail(f"{path} line {number} cannot be read: {row}")
    except OSError as error:
        fail(str(error))
    if not pins:
        fail(f"{path} holds no pins")
    return pins


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text(pixels, x, y, string, rgb=(0, 0, 0)):
    for character in string:
        for row, bits in enumerate(GLYPHS[character]):
            for column in range(5):
                if bits & (16 >> column):
                    pixels[y + row][x + column] = rgb
        x += 6


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map from a sign-off voltage file")
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V (default 0.7)")
    parser.add_argument("--limit", type=float, default=2.5, help="top of the scale, %% of the supply")
    parser.add_argument("--scale", type=int, default=4, help="pixels per um")
    parser.add_argument("--cell", type=float, default=1.0, help="square size in um")
    options = parser.parse_args()

    pins = read_pins(options.voltages)
    voltages = sorted(pin[3] for pin in pins)
    ground = voltages[len(voltages) // 2] < options.supply / 2
    drops = [(name, x, y, volts if ground else options.supply - volts) for name, x, y, volts in pins]
    worst = max(drops, key=lambda pin: pin[3])
    full_scale = options.limit / 100.0 * options.supply

    # Worst drop in each square
    width_um = max(pin[1] for pin in drops) + options.cell
    height_um = max(pin[2] for pin in drops) + options.cell
    columns = int(width_um / options.cell) + 1
    rows = int(height_um / options.cell) + 1
    grid = {}
    for _, x, y, drop in drops:
        key = (int(x / options.cell), int(y / options.cell))
        grid[key] = max(grid.get(key, 0.0), drop)

    side = max(1, round(options.cell * options.scale))
    map_width, map_height = columns * side, rows * side
    bar_height = 10
    width = map_width + 2 * MARGIN
    height = map_height + 3 * MARGIN + bar_height + 9
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for row in range(map_height):
        for column in range(map_width):
            pixels[MARGIN + row][MARGIN + column] = BACKGROUND

    def paint(column, row, rgb):
        if 0 <= column < columns and 0 <= row < rows:
            top = MARGIN + (rows - 1 - row) * side
            for dy in range(side):
                line = pixels[top + dy]
                for dx in range(side):
                    line[MARGIN + column * side + dx] = rgb

    lone = []
    for (column, row), drop in grid.items():
        paint(column, row, colour(drop / full_scale))
        if not any((column + dx, row + dy) in grid for dx in (-1, 0, 1) for dy in (-1, 0, 1) if dx or dy):
            lone.append((column, row, drop))
    for column, row, drop in lone:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                paint(column + dx, row + dy, colour(drop / full_scale))

    # Ring round the worst pin
    centre_x = MARGIN + int(worst[1] / options.cell) * side + side // 2
    centre_y = MARGIN + (rows - 1 - int(worst[2] / options.cell)) * side + side // 2
    for radius, rgb in ((4 * side, (255, 255, 255)), (4 * side + 1, (0, 0, 0))):
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if radius - 1 < (dx * dx + dy * dy) ** 0.5 <= radius:
                    px, py = centre_x + dx, centre_y + dy
                    if 0 <= px < width and 0 <= py < height:
                        pixels[py][px] = rgb

    # Scale bar, 0 to the limit, with the worst drop marked
    bar_top = map_height + 2 * MARGIN
    for column in range(map_width):
        rgb = colour(column / (map_width - 1))
        for dy in range(bar_height):
            pixels[bar_top + dy][MARGIN + column] = rgb
    label_y = bar_top + bar_height + 2
    for step in range(6):
        share = step / 5
        x = MARGIN + round(share * (map_width - 1))
        label = f"{share * options.limit:.1f}%"
        text(pixels, min(max(x - 3 * len(label), MARGIN), width - MARGIN - 6 * len(label)), label_y, label)
    worst_share = worst[3] / full_scale
    marker = MARGIN + round(min(worst_share, 1.0) * (map_width - 1))
    for dy in range(-3, bar_height + 3):
        for dx in (-1, 0, 1):
            pixels[bar_top + dy][min(max(marker + dx, 0), width - 1)] = (255, 0, 0)

    write_png(options.png, width, height, pixels)
    print(f"ir_picture: {'ground' if ground else 'power'} net, worst drop {1000 * worst[3]:.2f} mV "
          f"({100 * worst[3] / options.supply:.2f}%) at {worst[0]} ({worst[1]}, {worst[2]}), "
          f"{len(drops)} pins, scale 0 to {options.limit}% -> {options.png}")


if __name__ == "__main__":
    main()

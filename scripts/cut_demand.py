#!/usr/bin/env python3
# ==========================================================================
# cut_demand.py  Routing demand across cut lines, by layer
# ==========================================================================
"""Count the signal wires that cross each cut line of a routed block.

Usage: cut_demand.py DEF [--x X1,X2,...] [--y Y1,Y2,...]

A vertical cut line at x counts the horizontal wires that cross it, a
horizontal cut line at y counts the vertical ones. Wires are read from the
NETS section of a routed DEF, or from a guide file written by write_guides
(a guide box that spans the line counts once). Supply nets are left out.
Capacity is the line's length over the layer's track pitch, less the length
that lies over a macro on the layers that the macros obstruct (M1 to M4).
"""

import argparse
import re
import sys

PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
MACRO_LAYERS = ("M1", "M2", "M3", "M4")


def fail(message):
    print(f"cut_demand: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Return the units, the die box and the text of a DEF."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail("no UNITS line")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        fail("no DIEAREA line")
    die = tuple(int(value) / units for value in match.groups())
    return units, die, text


def macro_boxes(text, units, sizes):
    boxes = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail("no COMPONENTS section")
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        if master not in sizes:
            continue
        placed = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not placed:
            fail(f"macro {words[1]} has no place")
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        width, height = sizes[master]
        if placed.group(3) in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    return boxes


def wire_segments(text, units):
    """Straight segments (layer, x0, y0, x1, y1) of every signal net."""
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail("no NETS section")
    segments = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for entry in nets.group(1).split(";"):
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", entry)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            if layer not in PITCH and layer != "M1":
                if layer.startswith("M"):
                    fail(f"unknown layer {layer}")
                continue
            points = []
            last = None
            for x, y in point.findall(part.split("+")[0]):
                if last is None and (x == "*" or y == "*"):
                    fail(f"relative point without a start: {part.strip()[:60]}")
                current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(current)
                last = current
            for start, end in zip(points, points[1:]):
                segments.append((layer, start[0] / units, start[1] / units, end[0] / units, end[1] / units))
    return segments


def guide_segments(path):
    segments = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[4] in PITCH:
            x0, y0, x1, y1 = (int(value) / 1000 for value in words[:4])
            layer = words[4]
            if layer in HORIZONTAL:
                middle = (y0 + y1) / 2
                segments.append((layer, x0, middle, x1, middle))
            else:
                middle = (x0 + x1) / 2
                segments.append((layer, middle, y0, middle, y1))
        elif len(words) == 5 and words[4] == "M1":
            continue
        elif words and words[0] not in ("(", ")") and len(words) != 1:
            fail(f"unparsed guide line: {line[:60]}")
    return segments


def covered(boxes, along, low, high, vertical_line):
    """Length of the line [low, high] at along that lies over a macro."""
    spans = []
    for x0, y0, x1, y1 in boxes:
        if vertical_line and x0 < along < x1:
            spans.append((max(low, y0), min(high, y1)))
        if not vertical_line and y0 < along < y1:
            spans.append((max(low, x0), min(high, x1)))
    length = 0.0
    end = low
    for start, stop in sorted(spans):
        start = max(start, end)
        if stop > start:
            length += stop - start
            end = stop
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--guides", help="guide file of write_guides, read in place of the DEF's wires")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, for its size")
    parser.add_argument("--x", default="", help="vertical cut lines, um")
    parser.add_argument("--y", default="", help="horizontal cut lines, um")
    options = parser.parse_args()

    sizes = {}
    for path in options.lef:
        with open(path) as handle:
            lef = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.M | re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail("no macro LEF given")

    units, die, text = read_def(options.def_file)
    boxes = macro_boxes(text, units, sizes)
    segments = guide_segments(options.guides) if options.guides else wire_segments(text, units)
    if not segments:
        fail("no wires found")
    x_lines = [float(value) for value in options.x.split(",") if value]
    y_lines = [float(value) for value in options.y.split(",") if value]

    print(f"{'cut line':<14}{'layer':<7}{'crossings':>10}{'tracks':>9}{'use %':>8}")
    for along in x_lines:
        total = [0, 0]
        for layer in HORIZONTAL:
            count = sum(1 for name, x0, y0, x1, y1 in segments
                        if name == layer and y0 == y1 and min(x0, x1) < along < max(x0, x1))
            length = die[3] - die[1]
            if layer in MACRO_LAYERS:
                length -= covered(boxes, along, die[1], die[3], True)
            tracks = int(length / PITCH[layer])
            total[0] += count
            total[1] += tracks
            print(f"{'x = %.1f' % along:<14}{layer:<7}{count:>10}{tracks:>9}{100.0 * count / max(tracks, 1):>8.1f}")
        print(f"{'x = %.1f' % along:<14}{'all':<7}{total[0]:>10}{total[1]:>9}{100.0 * total[0] / max(total[1], 1):>8.1f}")
    for along in y_lines:
        total = [0, 0]
        for layer in VERTICAL:
            count = sum(1 for name, x0, y0, x1, y1 in segments
                        if name == layer and x0 == x1 and min(y0, y1) < along < max(y0, y1))
            length = die[2] - die[0]
            if layer in MACRO_LAYERS:
                length -= covered(boxes, along, die[0], die[2], False)
            tracks = int(length / PITCH[layer])
            total[0] += count
            total[1] += tracks
            print(f"{'y = %.1f' % along:<14}{layer:<7}{count:>10}{tracks:>9}{100.0 * count / max(tracks, 1):>8.1f}")
        print(f"{'y = %.1f' % along:<14}{'all':<7}{total[0]:>10}{total[1]:>9}{100.0 * total[0] / max(total[1], 1):>8.1f}")


if __name__ == "__main__":
    main()

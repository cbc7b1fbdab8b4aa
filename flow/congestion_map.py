#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global route overflow over the placed cell density
# ============================================================================
"""Draw the overflowing gcell edges of a global route over the placed block.

Cell density is drawn in grey on 2 um bins, macros in blue, horizontal
overflow in red and vertical overflow in orange. The overflow count by kind
and the count near macro edges are printed.
"""
import argparse
import re
import sys
from pathlib import Path

from PIL import Image, ImageDraw

SCALE = 3
BIN = 2.0
COMPONENT = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
VIOLATION = re.compile(r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                       re.S)


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    die = None
    units = 1000.0
    cells = []
    macros = []
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line.strip())
            if not match:
                continue
            master = match.group(2)
            if master not in sizes:
                raise SystemExit(f"congestion map: no LEF size for {master}")
            width, height = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(match.group(3)) / units, int(match.group(4)) / units, width, height)
            (macros if master.startswith("fakeram") else cells).append(box)
    if die is None:
        raise SystemExit(f"congestion map: no DIEAREA in {path}")
    return die, cells, macros


def read_overflow(path):
    text = Path(path).read_text()
    found = [(kind, float(x1), float(y1), float(x2), float(y2))
             for kind, x1, y1, x2, y2 in VIOLATION.findall(text)]
    if text.count("violation type:") != len(found):
        raise SystemExit(f"congestion map: {path} has entries that could not be read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--congestion", required=True, help="global route congestion report")
    parser.add_argument("--title", default="")
    parser.add_argument("image")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, macros = read_def(args.def_file, sizes)
    overflow = read_overflow(args.congestion)

    # Cell density
    columns = int((die[2] - die[0]) / BIN) + 1
    rows = int((die[3] - die[1]) / BIN) + 1
    area = [[0.0] * columns for _ in range(rows)]
    for x, y, width, height in cells:
        area[min(int((y + height / 2) / BIN), rows - 1)][min(int((x + width / 2) / BIN), columns - 1)] += width * height
    width_px = int((die[2] - die[0]) * SCALE)
    height_px = int((die[3] - die[1]) * SCALE)
    image = Image.new("RGB", (width_px, height_px + 20), "white")
    draw = ImageDraw.Draw(image)

    def box(x1, y1, x2, y2):
        return (x1 * SCALE, height_px - y2 * SCALE, x2 * SCALE, height_px - y1 * SCALE)

    for row in range(rows):
        for column in range(columns):
            share = min(area[row][column] / (BIN * BIN), 1.0)
            grey = int(255 - 200 * share)
            draw.rectangle(box(column * BIN, row * BIN, (column + 1) * BIN, (row + 1) * BIN),
                           fill=(grey, grey, grey))
    for x, y, width, height in macros:
        draw.rectangle(box(x, y, x + width, y + height), fill=(190, 205, 240), outline=(40, 60, 160))

    # Overflow, each edge drawn at least 3 px wide
    near_macro = 0
    for kind, x1, y1, x2, y2 in overflow:
        middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
        if any(x - 3 <= middle_x <= x + width + 3 and y - 3 <= middle_y <= y + height + 3
               for x, y, width, height in macros):
            near_macro += 1
        colour = (220, 0, 0) if kind == "Horizontal" else (255, 140, 0)
        left, top, right, bottom = box(x1, y1, x2, y2)
        draw.rectangle((left - 2, top - 2, max(right, left + 1) + 2, max(bottom, top + 1) + 2), fill=colour)
    draw.rectangle(box(*die), outline="black")
    draw.text((4, height_px + 4), f"{args.title}  overflowing gcell edges: {len(overflow)}"
              f" (red horizontal, orange vertical), {near_macro} within 3 um of a macro", fill="black")
    image.save(args.image)

    horizontal = sum(1 for entry in overflow if entry[0] == "Horizontal")
    print(f"congestion map: {len(overflow)} overflowing edges, {horizontal} horizontal, "
          f"{len(overflow) - horizontal} vertical, {near_macro} within 3 um of a macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())

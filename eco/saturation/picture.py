#!/usr/bin/env python3
# ============================================================================
# picture.py : spares and wires of a metal-only change
# ============================================================================
"""Draw the spare cells used by a metal-only change and their routed nets."""
import argparse
import re
import sys
import time
from pathlib import Path

from PIL import Image, ImageDraw, ImageFont

SCALE = 4.0
MARGIN = 12
TITLE_PX = 28
LEGEND_ROWS = 2
ROW_PX = 22

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------

KIND_COLOURS = {
    "OR4x1":  ((230, 20, 20), 2),
    "AND2x2": ((20, 160, 40), 4),
    "AND4x1": ((150, 50, 210), 3),
    "SDFHx1": ((30, 80, 230), 5),
    "BUFx4f": ((250, 150, 0), 4),
}
OTHER_KIND = ((0, 190, 190), 3)

MACRO_FILL = (165, 165, 165)
MACRO_EDGE = (90, 90, 90)
SPARE_MARK = (200, 200, 200)
SIGNAL_WIRE = (0, 0, 0)
CLOCK_WIRE = (225, 90, 170)

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
USE_CLOCK = re.compile(r"\+\s+USE\s+CLOCK\b")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SIDEWAYS = ("E", "W", "FE", "FW")


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Gate list
# ----------------------------------------------------------------------------

def read_report(path):
    """Gate rows of the change report and the count of other non-blank lines."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error.strerror}")
    gates = []
    skipped = 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 6:
                raise ValueError
            x, y, _ = (float(word) for word in words[3:])
        except ValueError:
            skipped += 1
            continue
        gates.append((words[0], words[1], words[2], x, y))
    return gates, skipped


# ----------------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sizes = {}
    for path in paths:
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise PictureError(f"cannot read LEF {path}: {error.strerror}")
        master = None
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    if not sizes:
        raise PictureError("no MACRO SIZE lines in the LEF files")
    return sizes


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.design = ""
        self.units = None
        self.die = None
        self.macros = []         # (x, y, width, height) in um
        self.spares = {}         # name -> (master, centre x, centre y) in um
        self.unplaced = set()
        self.nets = {}           # name -> (clock, paths), nets on a used spare
        self.net_count = 0


def statements(lines, section, first_line):
    """Yield (line number, text) of each ';' terminated statement of a section."""
    parts = []
    start = first_line
    for number, line in lines:
        if not parts:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if stripped.startswith("END "):
                if stripped.split()[1:2] != [section]:
                    raise PictureError(f"line {number}: '{stripped}' closes {section} (line {first_line})")
                return
            start = number
        parts.append(line)
        if line.rstrip().endswith(";"):
            yield start, "".join(parts)
            parts = []
    raise PictureError(f"ends inside {section} (line {first_line}), the file is cut short")


def connections(tokens, number):
    """Instance names in the net header and the index where its options begin."""
    instances = []
    index = 2
    try:
        while tokens[index] not in ("+", ";"):
            if tokens[index] == "(":
                close = tokens.index(")", index)
                instances.append(tokens[index + 1])
                index = close
            index += 1
    except (ValueError, IndexError):
        raise PictureError(f"line {number}: cannot read the connections of {tokens[1]}")
    return instances, index


def routed_paths(tokens, index, units, number, net):
    """Routed wires as lists of points in um, leaving out vias, patches and virtual jumps."""
    paths = []
    points = []
    last = None
    wiring = False

    def finish():
        if len(points) > 1:
            paths.append(points)
        return []

    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                points, last = finish(), None
                keyword = tokens[index + 1]
                if keyword == "SUBNET":
                    raise PictureError(f"line {number}: {net} has SUBNET wiring, which is not read")
                wiring = keyword in WIRING
                index += 3 if wiring else 2
            elif token == ";":
                break
            elif not wiring:
                index += 1
            elif token == "NEW":
                points, last = finish(), None
                index += 2
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                # No metal runs to a virtual point, so the path is broken there and '*' still refers back.
                points = finish()
                index += 1
            elif token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                if last is None and "*" in (x, y):
                    raise PictureError(f"line {number}: {net} has '*' with no point before it")
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                if not points or points[-1] != last:
                    points.append(last)
                index = close + 1
            else:
                index += 1
    except (ValueError, IndexError):
        raise PictureError(f"line {number}: cannot read the wiring of {net}")
    finish()
    return paths


def read_def(path, used, sizes):
    layout = Layout()
    expected = {}
    counted = {"COMPONENTS": 0, "NETS": 0}
    ended = False

    def micron(value):
        return int(value) / layout.units

    def add_component(number, text):
        words = text.split()
        if len(words) < 3:
            raise PictureError(f"line {number}: component without a master")
        name, master = words[1], words[2]
        is_spare = name.startswith("spare_")
        if not is_spare and not master.startswith("fakeram"):
            return
        placement = PLACEMENT.search(text)
        if not placement:
            layout.unplaced.add(name)
            return
        if master not in sizes:
            raise PictureError(f"line {number}: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if placement.group(4) in SIDEWAYS:
            width, height = height, width
        x, y = micron(placement.group(2)), micron(placement.group(3))
        if is_spare:
            layout.spares[name] = (master, x + width / 2, y + height / 2)
        else:
            layout.macros.append((x, y, width, height))

    def add_net(number, text):
        if "spare_" not in text:
            return
        tokens = text.split()
        instances, options = connections(tokens, number)
        if not any(instance in used for instance in instances):
            return
        clock = USE_CLOCK.search(text) is not None
        layout.nets[tokens[1]] = (clock, routed_paths(tokens, options, layout.units, number, tokens[1]))

    handlers = {"COMPONENTS": add_component, "NETS": add_net}
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise PictureError(f"cannot read {path}: {error.strerror}")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) >= 2:
                layout.design = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = float(words[3])
            elif keyword == "DIEAREA":
                numbers = re.findall(r"-?\d+", line)
                if layout.units is None:
                    raise PictureError(f"line {number}: DIEAREA comes before UNITS DISTANCE MICRONS")
                if len(numbers) != 4:
                    raise PictureError(f"line {number}: DIEAREA is not a rectangle")
                x1, y1, x2, y2 = (micron(value) for value in numbers)
                layout.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif keyword in handlers:
                if len(words) < 2 or not words[1].isdigit():
                    raise PictureError(f"line {number}: {keyword} has no count")
                if layout.units is None:
                    raise PictureError(f"line {number}: {keyword} comes before UNITS DISTANCE MICRONS")
                expected[keyword] = int(words[1])
                for start, text in statements(lines, keyword, number):
                    if not text.lstrip().startswith("-"):
                        raise PictureError(f"line {start}: {keyword} entry does not begin with '-'")
                    handlers[keyword](start, text)
                    counted[keyword] += 1
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break

    if not ended:
        raise PictureError("no END DESIGN, the file is cut short")
    if layout.die is None:
        raise PictureError("no DIEAREA")
    for section in handlers:
        if section not in expected:
            raise PictureError(f"no {section} section")
        if counted[section] != expected[section]:
            raise PictureError(f"{section} declares {expected[section]} entries but holds {counted[section]}")
    if not layout.macros:
        raise PictureError("no SRAM macros placed")
    layout.net_count = counted["NETS"]
    return layout


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def load_font(size):
    try:
        return ImageFont.load_default(size)
    except (TypeError, OSError):
        return ImageFont.load_default()


def kind_mark(kind):
    return KIND_COLOURS.get(kind, OTHER_KIND)


def draw_picture(layout, gates, image_path, title):
    die_x1, die_y1, die_x2, die_y2 = layout.die
    width_px = int((die_x2 - die_x1) * SCALE) + 2 * MARGIN
    die_px = int((die_y2 - die_y1) * SCALE) + 2 * MARGIN
    legend_px = ROW_PX * LEGEND_ROWS + 8
    image = Image.new("RGB", (width_px, TITLE_PX + die_px + legend_px), "white")
    draw = ImageDraw.Draw(image)
    font = load_font(16)

    def point(x, y):
        return MARGIN + (x - die_x1) * SCALE, TITLE_PX + MARGIN + (die_y2 - y) * SCALE

    draw.text((MARGIN, 4), title, fill=(0, 0, 0), font=load_font(20))

    # Macros and spare cells
    for x, y, width, height in layout.macros:
        left, top = point(x, y + height)
        right, bottom = point(x + width, y)
        draw.rectangle((left, top, right, bottom), fill=MACRO_FILL, outline=MACRO_EDGE)
    for master, x, y in layout.spares.values():
        x, y = point(x, y)
        draw.rectangle((x - 1, y - 1, x + 1, y + 1), fill=SPARE_MARK)

    # Routed nets, clock nets first so the change's own nets lie on top
    segments = 0
    for wanted in (True, False):
        colour = CLOCK_WIRE if wanted else SIGNAL_WIRE
        for clock, paths in layout.nets.values():
            if clock != wanted:
                continue
            for path in paths:
                draw.line([point(x, y) for x, y in path], fill=colour, width=1)
                segments += 1

    # The spares of one group sit within a micron or two, so each kind gets its own mark size and the
    # smaller marks are drawn over the larger ones to keep every kind visible in a cluster.
    for gate, kind, spare, *_ in sorted(gates, key=lambda gate: -kind_mark(gate[1])[1]):
        colour, half = kind_mark(kind)
        master, x, y = layout.spares[spare]
        x, y = point(x, y)
        draw.rectangle((x - half, y - half, x + half, y + half), fill=colour)

    left, top = point(die_x1, die_y2)
    right, bottom = point(die_x2, die_y1)
    draw.rectangle((left, top, right, bottom), outline=(0, 0, 0))

    # Legend
    counts = {}
    for gate, kind, *_ in gates:
        label = kind if kind in KIND_COLOURS else "other kinds"
        counts[label] = counts.get(label, 0) + 1
    entries = [("macro", MACRO_FILL, "SRAM macro"), ("spare", SPARE_MARK, "unused spare cell")]
    entries += [("used", kind_mark(kind), f"{kind} used ({counts.get(kind, 0)})") for kind in KIND_COLOURS]
    entries += [("used", OTHER_KIND, f"other kinds used ({counts.get('other kinds', 0)})"),
                ("wire", SIGNAL_WIRE, "routed signal net"),
                ("wire", CLOCK_WIRE, "routed clock net")]
    columns = -(-len(entries) // LEGEND_ROWS)
    column_px = (width_px - 2 * MARGIN) / columns
    top = TITLE_PX + die_px
    for index, (kind, colour, label) in enumerate(entries):
        x = MARGIN + (index % columns) * column_px
        y = top + ROW_PX * (index // columns)
        if kind == "wire":
            draw.line((x, y + 6, x + 14, y + 6), fill=colour, width=2)
        elif kind == "spare":
            draw.rectangle((x + 5, y + 4, x + 9, y + 8), fill=colour)
        elif kind == "used":
            colour, half = colour
            draw.rectangle((x + 7 - half, y + 6 - half, x + 7 + half, y + 6 + half), fill=colour)
        else:
            draw.rectangle((x, y + 1, x + 14, y + 11), fill=colour, outline=MACRO_EDGE)
        draw.text((x + 19, y - 3), label, fill=(0, 0, 0), font=font)
    image.save(image_path, optimize=True)
    return segments


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def check_spares(layout, gates):
    """Spares of the report that the DEF lacks, and notes on the ones it has."""
    missing = []
    notes = []
    worst = 0.0
    seen = set()
    for gate, kind, spare, x, y in gates:
        if spare in seen:
            notes.append(f"{spare} is named for more than one gate")
        seen.add(spare)
        if spare in layout.unplaced:
            missing.append(f"{spare} (not placed)")
            continue
        if spare not in layout.spares:
            missing.append(spare)
            continue
        master, centre_x, centre_y = layout.spares[spare]
        if not master.startswith(kind + "_"):
            notes.append(f"{spare} is placed as {master} in the DEF but listed as {kind} in the report")
        worst = max(worst, abs(centre_x - x), abs(centre_y - y))
    # The report rounds positions to 0.1 um, so a larger difference means the two files disagree.
    if worst > 0.1:
        notes.append(f"a spare lies up to {worst:.2f} um from the position in the report")
    return missing, notes, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the change")
    parser.add_argument("--report", required=True, help="gate list of the change")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--title", default=None)
    parser.add_argument("image")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        gates, skipped = read_report(args.report)
        print(f"picture: {len(gates)} gates in {args.report}, {skipped} other non-blank lines skipped")
        if not gates:
            raise PictureError(f"no gate rows in {args.report}")
        sizes = read_lefs(args.lef)
        used = {spare for _, _, spare, _, _ in gates}
        layout = read_def(args.def_file, used, sizes)
    except PictureError as error:
        print(f"picture: {error}", file=sys.stderr)
        return 1

    missing, notes, worst = check_spares(layout, gates)
    found = len(used) - len(missing)
    print(f"picture: {found} of {len(used)} used spares found in the DEF "
          f"({len(layout.spares)} spare cells placed, {len(layout.macros)} SRAM macros), "
          f"report positions within {worst:.2f} um")
    for note in notes:
        print(f"picture: warning: {note}")
    if missing:
        for spare in missing:
            print(f"picture: {spare} is named in the report but is not a spare cell in the DEF", file=sys.stderr)
        print(f"picture: {len(missing)} used spares missing from {args.def_file}, no picture drawn", file=sys.stderr)
        return 1

    title = args.title if args.title is not None else f"{layout.design}: spares used by the change"
    segments = draw_picture(layout, gates, args.image, title)
    drawn = sum(1 for clock, paths in layout.nets.values() if paths)
    clock = sum(1 for clock, paths in layout.nets.values() if paths and clock)
    unrouted = sorted(name for name, (clock, paths) in layout.nets.items() if not paths)
    print(f"picture: {len(layout.nets)} of {layout.net_count} nets connect to a used spare, "
          f"{drawn} drawn ({clock} clock), {segments} wire paths")
    if unrouted:
        print(f"picture: warning: {len(unrouted)} nets have no wire to draw: {' '.join(unrouted[:8])}")
    print(f"picture: wrote {args.image} in {time.monotonic() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

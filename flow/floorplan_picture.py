#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py : macros, unit regions and clock tree of a DEF
# ============================================================================
"""Draw the macros, the placed cells by unit and the clock tree of a DEF."""
import argparse
import re
import sys
import time
from pathlib import Path

from PIL import Image, ImageDraw, ImageFont

SCALE = 2.0
MARGIN = 12
SITE_HEIGHT = 0.27

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

BANK = re.compile(r"^u_xbar[./]bank_slice\\?\[(\d+)\\?\]")
BANK_COLOURS = [(114, 158, 206), (103, 191, 92), (255, 158, 74), (173, 139, 201),
                (237, 151, 202), (205, 204, 93), (109, 204, 218), (168, 120, 110)]
UNITS = {
    "u_xbar":      ("crossbar",      (200, 200, 150)),
    "u_lanes":     ("lanes",         (174, 199, 232)),
    "u_ingress":   ("ingress",       (255, 221, 113)),
    "u_readout":   ("readout",       (152, 223, 138)),
    "u_ray_table": ("ray table",     (196, 156, 148)),
    "u_inv_sigma": ("inverse sigma", (219, 219, 141)),
    "u_bin_sched": ("bin scheduler", (250, 190, 140)),
    "u_reg_port":  ("register port", (60, 170, 150)),
    "u_csr":       ("register port", (60, 170, 150)),
}
OTHER = ("other", (215, 215, 215))

MACRO_FILL = (150, 150, 150)
MACRO_EDGE = (70, 70, 70)
BUFFER_MARK = (0, 0, 0)
GATE_MARK = (200, 0, 160)
SRAM_CLOCK_MARK = (0, 90, 200)
SPARE_MARK = (0, 200, 0)
REVISION_MARK = (255, 140, 0)
TRUNK_WIRE = (210, 0, 0)
BRANCH_WIRE = (150, 0, 130)
LEAF_WIRE = (60, 0, 0, 110)

CLOCK_PREFIXES = ("clkbuf", "clock_", "sram_clock")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
WIRING = re.compile(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNPLACED = re.compile(r"\+\s+UNPLACED\b")


class DefError(Exception):
    pass


def unit_of(name):
    bank = BANK.match(name)
    if bank:
        number = int(bank.group(1))
        return f"bank {number}", BANK_COLOURS[number % len(BANK_COLOURS)]
    return UNITS.get(re.split(r"[./]", name, maxsplit=1)[0], OTHER)


def is_clock_cell(name, master):
    return name.startswith(CLOCK_PREFIXES) or master.startswith("ICG")


# ----------------------------------------------------------------------------
# LEF sizes and output pins
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise DefError(f"cannot read LEF {path}: {error.strerror}")
        master = pin = None
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master, pin = words[1], None
            elif master and len(words) >= 4 and words[0] == "SIZE" and pin is None:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.setdefault(master, set()).add(pin)
    if not sizes:
        raise DefError("no MACRO sizes in the LEF files")
    return sizes, outputs


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.design = ""
        self.units = 1000.0
        self.die = None
        self.cells = {}          # name -> (master, x, y, width, height) in um
        self.unplaced = 0
        self.pins = {}           # pin name -> (x, y) in um
        self.clock_nets = {}     # name -> (driver, loads, paths)
        self.wired_nets = 0


def statements(lines, name, first_line):
    """Yield (line number, text) of each ';' terminated statement of a section."""
    parts = []
    start = first_line
    for number, line in lines:
        stripped = line.strip()
        if not parts:
            if stripped.startswith("END "):
                return stripped, number
            if not stripped or stripped.startswith("#"):
                continue
            start = number
        parts.append(line)
        if stripped.endswith(";"):
            yield start, "".join(parts)
            parts = []
    raise DefError(f"ends inside {name} (line {first_line}), the file is cut short")


def read_section(lines, name, first_line, handle):
    count = 0
    generator = statements(lines, name, first_line)
    while True:
        try:
            number, text = next(generator)
        except StopIteration as end:
            closing, closing_line = end.value
            if closing.split()[:2] != ["END", name]:
                raise DefError(f"line {closing_line}: '{closing}' closes {name} (line {first_line})")
            return count
        if not text.lstrip().startswith("-"):
            raise DefError(f"line {number}: {name} entry does not begin with '-'")
        handle(number, text)
        count += 1


def read_def(path, sizes, outputs):
    layout = Layout()
    expected = {}
    counted = {}
    ended = False

    def micron(value):
        return int(value) / layout.units

    def add_component(number, text):
        words = text.split()
        if len(words) < 3:
            raise DefError(f"line {number}: component without a master")
        name, master = words[1], words[2]
        if master.startswith(PHYSICAL_ONLY):
            return
        placement = PLACEMENT.search(text)
        if not placement:
            if UNPLACED.search(text) or "+" not in text:
                layout.unplaced += 1
                return
            raise DefError(f"line {number}: cannot read the placement of {name}")
        if master not in sizes:
            raise DefError(f"line {number}: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if not master.startswith("fakeram"):
            height = SITE_HEIGHT
        if placement.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        layout.cells[name] = (master, micron(placement.group(2)), micron(placement.group(3)), width, height)

    def add_pin(number, text):
        words = text.split()
        placement = PLACEMENT.search(text)
        if len(words) >= 2 and placement:
            layout.pins[words[1]] = (micron(placement.group(2)), micron(placement.group(3)))

    def add_net(number, text):
        wiring = WIRING.search(text)
        header = text[:wiring.start()] if wiring else text
        clock = "+ USE CLOCK" in text
        connections = CONNECTION.findall(header)
        driver = None
        loads = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin in layout.pins:
                    driver = driver or ("PIN", pin)
                continue
            cell = layout.cells.get(instance)
            if cell is None:
                continue
            if pin in outputs.get(cell[0], ()):
                driver = (instance, pin)
                if is_clock_cell(instance, cell[0]):
                    clock = True
            else:
                loads.append(instance)
        if not clock:
            return
        name = text.split()[1]
        paths = wire_paths(text[wiring.start():], layout.units, number, name) if wiring else []
        if paths:
            layout.wired_nets += 1
        layout.clock_nets[name] = (driver, loads, paths)

    handlers = {"COMPONENTS": add_component, "PINS": add_pin, "NETS": add_net}
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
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
                if len(numbers) != 4:
                    raise DefError(f"line {number}: DIEAREA is not a rectangle")
                x1, y1, x2, y2 = (micron(value) for value in numbers)
                layout.die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            elif keyword in handlers or keyword == "SPECIALNETS":
                if len(words) < 2 or not words[1].isdigit():
                    raise DefError(f"line {number}: {keyword} has no count")
                expected[keyword] = int(words[1])
                if keyword == "SPECIALNETS":
                    counted[keyword] = skip_section(lines, keyword, number)
                else:
                    counted[keyword] = read_section(lines, keyword, number, handlers[keyword])
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break

    if not ended:
        raise DefError("no END DESIGN, the file is cut short")
    if layout.die is None:
        raise DefError("no DIEAREA")
    for section in ("COMPONENTS", "NETS"):
        if section not in expected:
            raise DefError(f"no {section} section")
    for section, count in counted.items():
        if count != expected[section]:
            raise DefError(f"{section} declares {expected[section]} entries but holds {count}")
    if not any(master.startswith("fakeram") for master, *_ in layout.cells.values()):
        raise DefError("no SRAM macros placed")
    if not layout.clock_nets:
        raise DefError("no clock nets (no net is USE CLOCK or driven by a clock cell)")
    return layout


def skip_section(lines, name, first_line):
    count = 0
    for number, line in lines:
        stripped = line.lstrip()
        if stripped.startswith("- "):
            count += 1
        elif stripped.startswith("END "):
            if stripped.split()[1:2] != [name]:
                raise DefError(f"line {number}: '{stripped.strip()}' closes {name} (line {first_line})")
            return count
    raise DefError(f"ends inside {name} (line {first_line}), the file is cut short")


def wire_paths(text, units, number, net):
    """Routed paths as lists of points in um, without vias and patches."""
    paths = []
    points = []
    tokens = text.split()
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if len(points) > 1:
                    paths.append(points)
                points = []
            elif token == "RECT":
                index = tokens.index(")", index)
            elif token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                previous = points[-1] if points else None
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                points.append((x, y))
                index = tokens.index(")", index)
            index += 1
    except (ValueError, IndexError, TypeError):
        raise DefError(f"line {number}: cannot read the wiring of {net}")
    if len(points) > 1:
        paths.append(points)
    return paths


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def tree_levels(layout):
    """Trunk, gated branch or leaf for each clock net.

    A leaf net reaches a flop or macro pin. The trunk nets lie above the
    first clock gate and reach clock buffers only, the rest are branches.
    """
    input_net = {}
    for name, (driver, loads, paths) in layout.clock_nets.items():
        for load in loads:
            input_net[load] = name
    gated = {}

    def is_gated(name):
        if name not in gated:
            gated[name] = False
            driver = layout.clock_nets[name][0]
            if driver is not None and driver[0] != "PIN":
                parent = input_net.get(driver[0])
                gated[name] = layout.cells[driver[0]][0].startswith("ICG") or (
                    parent is not None and is_gated(parent))
        return gated[name]

    levels = {}
    for name, (driver, loads, paths) in layout.clock_nets.items():
        masters = [layout.cells[load][0] for load in loads]
        if not loads or not all(is_clock_cell(load, master) for load, master in zip(loads, masters)):
            levels[name] = "leaf"
        elif is_gated(name) or any(master.startswith("ICG") for master in masters):
            levels[name] = "branch"
        else:
            levels[name] = "trunk"
    return levels


def centre(cell):
    _, x, y, width, height = cell
    return x + width / 2, y + height / 2


def load_font(size):
    try:
        return ImageFont.load_default(size)
    except (TypeError, OSError):
        return ImageFont.load_default()


def draw_layout(layout, image_path, title, use_wires):
    die_x1, die_y1, die_x2, die_y2 = layout.die
    width_px = int((die_x2 - die_x1) * SCALE) + 2 * MARGIN
    height_px = int((die_y2 - die_y1) * SCALE) + 2 * MARGIN

    def point(x, y):
        return MARGIN + (x - die_x1) * SCALE, MARGIN + (die_y2 - y) * SCALE

    # Cells by unit
    dots = {}
    macros = []
    clock_cells = []
    spares = []
    revision = []
    for name, cell in layout.cells.items():
        master = cell[0]
        if master.startswith("fakeram"):
            macros.append(cell)
        elif name.startswith("spare_"):
            spares.append(point(*centre(cell)))
        elif name.startswith("u_csr.u_revision."):
            revision.append(point(*centre(cell)))
        elif is_clock_cell(name, master):
            clock_cells.append((name, cell))
        else:
            dots.setdefault(unit_of(name), []).append(point(*centre(cell)))

    font = load_font(12)
    legend_rows = 3
    legend_px = 8 + 18 * (legend_rows + 1)
    image = Image.new("RGB", (width_px, height_px + legend_px), "white")
    draw = ImageDraw.Draw(image)
    for (label, colour), points in dots.items():
        for x, y in points:
            draw.rectangle((x - 0.5, y - 0.5, x + 0.5, y + 0.5), fill=colour)

    # Macros
    for _, x, y, width, height in macros:
        left, top = point(x, y + height)
        right, bottom = point(x + width, y)
        draw.rectangle((left, top, right, bottom), fill=MACRO_FILL, outline=MACRO_EDGE)

    # Clock nets, the leaf nets see-through so the units stay visible
    levels = tree_levels(layout)
    leaf_layer = Image.new("RGBA", image.size, (0, 0, 0, 0))
    drawn_as_wires = 0
    for level, layer, colour, line_width in (("leaf", ImageDraw.Draw(leaf_layer), LEAF_WIRE, 1),
                                             ("branch", draw, BRANCH_WIRE, 1),
                                             ("trunk", draw, TRUNK_WIRE, 3)):
        if level == "branch":
            image.paste(Image.alpha_composite(image.convert("RGBA"), leaf_layer).convert("RGB"))
        for name, (driver, loads, paths) in layout.clock_nets.items():
            if levels[name] != level:
                continue
            if paths and use_wires:
                drawn_as_wires += 1
                for path in paths:
                    layer.line([point(x, y) for x, y in path], fill=colour, width=line_width)
            elif driver is not None:
                start = layout.pins[driver[1]] if driver[0] == "PIN" else centre(layout.cells[driver[0]])
                for load in loads:
                    end = centre(layout.cells[load])
                    corner = [] if level == "leaf" else [point(end[0], start[1])]
                    layer.line([point(*start)] + corner + [point(*end)], fill=colour, width=line_width)

    # Clock buffers and gates, the trunk buffers larger
    drives = {driver[0]: name for name, (driver, loads, paths) in layout.clock_nets.items() if driver}
    for name, cell in clock_cells:
        x, y = point(*centre(cell))
        if cell[0].startswith("ICG"):
            draw.polygon([(x, y - 4), (x + 4, y), (x, y + 4), (x - 4, y)], fill=GATE_MARK, outline=(0, 0, 0))
        elif name.startswith("sram_clock"):
            draw.rectangle((x - 2, y - 2, x + 2, y + 2), fill=SRAM_CLOCK_MARK)
        elif levels.get(drives.get(name)) == "trunk":
            draw.rectangle((x - 2, y - 2, x + 2, y + 2), fill=BUFFER_MARK)
        else:
            draw.rectangle((x - 1, y - 1, x + 1, y + 1), fill=BUFFER_MARK)

    # Spare cells and the revision tie cells
    for x, y in spares:
        draw.rectangle((x - 1, y - 1, x + 1, y + 1), fill=SPARE_MARK)
    for x, y in revision:
        draw.ellipse((x - 3, y - 3, x + 3, y + 3), fill=REVISION_MARK, outline=(0, 0, 0))
    left, top = point(die_x1, die_y2)
    right, bottom = point(die_x2, die_y1)
    draw.rectangle((left, top, right, bottom), outline=(0, 0, 0))

    # Legend
    entries = []
    seen = set()
    units = sorted(dots, key=lambda unit: (not unit[0].startswith("bank"), unit == OTHER, unit[0]))
    for label, colour in units:
        if label not in seen:
            seen.add(label)
            entries.append(("box", colour, label))
    entries += [("macro", MACRO_FILL, "SRAM macro"),
                ("buffer", BUFFER_MARK, "clock buffer"),
                ("gate", GATE_MARK, "clock gate"),
                ("sram", SRAM_CLOCK_MARK, "SRAM clock buffer"),
                ("spare", SPARE_MARK, "spare cell"),
                ("revision", REVISION_MARK, "revision tie cell"),
                ("trunk", TRUNK_WIRE, "clock trunk"),
                ("branch", BRANCH_WIRE, "gated clock branch"),
                ("leaf", LEAF_WIRE[:3], "leaf clock net")]
    columns = -(-len(entries) // legend_rows)
    column_px = (width_px - 2 * MARGIN) / columns
    top = height_px + 2
    draw.text((MARGIN, top), title, fill=(0, 0, 0), font=font)
    for index, (kind, colour, label) in enumerate(entries):
        x = MARGIN + (index % columns) * column_px
        y = top + 18 * (1 + index // columns) + 2
        if kind in ("trunk", "branch", "leaf"):
            draw.line((x, y + 6, x + 14, y + 6), fill=colour, width=3 if kind == "trunk" else 1)
        elif kind == "gate":
            draw.polygon([(x + 7, y + 2), (x + 11, y + 6), (x + 7, y + 10), (x + 3, y + 6)], fill=colour,
                         outline=(0, 0, 0))
        elif kind in ("buffer", "sram", "spare"):
            draw.rectangle((x + 5, y + 4, x + 9, y + 8), fill=colour)
        elif kind == "revision":
            draw.ellipse((x + 4, y + 3, x + 10, y + 9), fill=colour, outline=(0, 0, 0))
        else:
            draw.rectangle((x, y + 1, x + 14, y + 11), fill=colour, outline=MACRO_EDGE if kind == "macro" else None)
        draw.text((x + 19, y - 1), label, fill=(0, 0, 0), font=font)
    image.save(image_path)
    return levels, drawn_as_wires, len(clock_cells)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--no-wires", action="store_true",
                        help="draw clock nets from driver to loads even where they are routed")
    parser.add_argument("--title", default=None)
    parser.add_argument("image")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        sizes, outputs = read_lefs(args.lef)
    except DefError as error:
        sys.exit(f"floorplan picture: {error}")
    try:
        layout = read_def(args.def_file, sizes, outputs)
    except DefError as error:
        sys.exit(f"floorplan picture: {args.def_file}: {error}")
    read_seconds = time.monotonic() - started

    use_wires = not args.no_wires and layout.wired_nets > 0
    drawing = "routed clock wires" if use_wires else "clock nets drawn from driver to loads"
    title = args.title if args.title is not None else f"{layout.design}  {Path(args.def_file).name}  {drawing}"
    levels, drawn_as_wires, clock_cells = draw_layout(layout, args.image, title, use_wires)

    count = {level: sum(1 for value in levels.values() if value == level) for level in ("trunk", "branch", "leaf")}
    print(f"floorplan picture: {len(layout.cells)} placed cells, {clock_cells} clock cells, "
          f"{len(levels)} clock nets ({count['trunk']} trunk, {count['branch']} gated branch, {count['leaf']} leaf, "
          f"{drawn_as_wires} drawn from their wires), "
          f"read in {read_seconds:.1f} s, total {time.monotonic() - started:.1f} s")
    if layout.unplaced:
        print(f"floorplan picture: {layout.unplaced} components are not placed and are left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())

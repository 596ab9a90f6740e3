#!/usr/bin/env python3
"""Picture of a routed clock tree"""

import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
MACRO_LEF = os.path.join(KIT, "sg13g2_sram", "lef")

FUNCTIONAL_GATE = "sg13g2_slgcp_1"
SPARE_GATE = "sg13g2_lgcp_1"

# Wire colour and width in pixels by tree level
LEVELS = [
    ("levels 0-2", 2, "#000080", 5),
    ("levels 3-4", 4, "#8c564b", 4),
    ("levels 5-6", 6, "#ff7f0e", 3),
    ("levels 7-8", 8, "#2ca02c", 2),
    ("levels 9-10", 10, "#9467bd", 2),
    ("levels 11 and deeper", None, "#bcbd22", 2),
]
MEMORY_BRANCH = ("memory branch", "#e377c2", 3)

# Marks in pixels
GATE_SIZE = 18
SPARE_SIZE = 6
SINK_SIZE = 28
EARLIEST_COLOUR = "#00e5ff"
LATEST_COLOUR = "#ff0000"

# Picture layout in pixels, for the view's bitmap font of size 3
FONT_SIZE = 3
MARGIN = 16
TITLE_HEIGHT = 40
LEGEND_ROW = 30
LEGEND_COLUMN = 390


def fail(message):
    sys.exit(f"clock picture: {message}")


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, newline="") as file:
        return list(csv.DictReader(file))


def plain(name):
    return name.replace("\\", "")


def section(text, name, path):
    found = re.search(rf"\n{name} \d+ ;(.*?)\nEND {name}", text, re.S)
    if not found:
        fail(f"no {name} section in {path}")
    return found.group(1)


def read_routes(entry):
    """Routed wires of one net entry as point lists in database units."""
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?=\n\s*\+ (?!ROUTED|FIXED|COVER)[A-Z]|\Z)", entry, re.S)
    if not routed:
        return []
    wires = []
    for segment in re.split(r"\bNEW\b", routed.group(1)):
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if tokens[index] == "(":
                last = points[-1] if points else (None, None)
                x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                points.append((x, y))
                index = tokens.index(")", index) + 1
                continue
            index += 1
        if len(points) > 1 and len(set(points)) > 1:
            wires.append(points)
    return wires


def read_def(path):
    """Units, die, core rows, placed components and clock wires of a DEF file."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"no units or die area in {path}")

    # Take the core from the rows
    rows = [tuple(int(value) for value in row) for row in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if not rows:
        fail(f"no rows in {path}")
    heights = sorted({row[1] for row in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + pitch)

    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        found = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[plain(name)] = (master, int(x), int(y), orient)

    wires = {}
    for entry in section(text, "NETS", path).split(";"):
        entry = entry.strip()
        if entry.startswith("-") and "+ USE CLOCK" in entry:
            wires[plain(entry.split()[1])] = read_routes(entry)
    return int(units.group(1)), tuple(int(value) for value in die.groups()), core, components, wires


def read_sizes(path):
    """Width and height in microns of every macro in a LEF file."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as file:
        text = file.read()
    return {macro: (float(width), float(height)) for macro, width, height in re.findall(
        r"^MACRO (\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)}


def level_style(net, level):
    if "memory_clock" in net:
        return MEMORY_BRANCH[0]
    for label, deepest, _, _ in LEVELS:
        if deepest is None or level <= deepest:
            return label


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--arrivals", required=True, help="folder written by flow/clock_arrivals.tcl for that DEF")
    parser.add_argument("--title", required=True, help="layout name, such as 'release 1.5, revision A'")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    # Read the arrivals
    nets = {plain(row["net"]): row for row in read_rows(os.path.join(args.arrivals, "nets.csv"))}
    gates = read_rows(os.path.join(args.arrivals, "gates.csv"))
    sinks = read_rows(os.path.join(args.arrivals, "sinks.csv"))
    if not nets:
        fail(f"no clock nets in {args.arrivals}/nets.csv")
    functional = [plain(row["gate"]) for row in gates if row["master"] == FUNCTIONAL_GATE]
    spares = [plain(row["gate"]) for row in gates if row["master"] == SPARE_GATE]
    if not functional:
        fail(f"no {FUNCTIONAL_GATE} clock gates in {args.arrivals}/gates.csv")
    registers = [row for row in sinks if row["clock"] == "core_clk" and not row["master"].startswith("RM_")
                 and row["slow_ns"]]
    if not registers:
        fail(f"no core_clk register sinks with a slow arrival in {args.arrivals}/sinks.csv")
    earliest = min(registers, key=lambda row: float(row["slow_ns"]))
    latest = max(registers, key=lambda row: float(row["slow_ns"]))
    spread = float(latest["slow_ns"]) - float(earliest["slow_ns"])
    print(f"clock picture: {len(nets)} tree nets, {len(functional)} clock gates, {len(spares)} spare gates, "
          f"{len(registers)} core_clk registers in {args.arrivals}")
    print(f"clock picture: earliest {earliest['pin']} {float(earliest['slow_ns']):.3f} ns, "
          f"latest {latest['pin']} {float(latest['slow_ns']):.3f} ns, spread {spread:.3f} ns")

    # Read the layout
    units, die, core, components, wires = read_def(args.def_file)
    if not wires:
        fail(f"no clock nets in {args.def_file}")
    segments = sum(len(routes) for routes in wires.values())
    if not segments:
        fail(f"no routed clock wires in {args.def_file}")
    unknown = sorted(set(wires) - set(nets))
    if unknown:
        fail(f"{len(unknown)} of {len(wires)} clock nets of {args.def_file} are not in {args.arrivals}/nets.csv, "
             f"first {unknown[0]}, so the two come from different layouts")
    missing = [name for name in functional + spares if name not in components]
    if missing:
        fail(f"{len(missing)} clock gates are not placed in {args.def_file}, first {missing[0]}")
    memories = {name: place for name, place in components.items() if place[0].startswith("RM_IHPSG13")}
    print(f"clock picture: {len(wires)} clock nets with {segments} wire segments, {len(memories)} memories "
          f"in {args.def_file}")

    # Scale the die to the picture width
    per_pixel = (die[2] - die[0]) / (args.width - 2 * MARGIN)
    columns = max(1, (args.width - 2 * MARGIN) // LEGEND_COLUMN)
    entries = [(label, label) for label, _, _, _ in LEVELS] + [(MEMORY_BRANCH[0], MEMORY_BRANCH[0])]
    entries += [("clock gate", f"{len(functional)} clock gates"), ("spare gate", f"{len(spares)} spare gates"),
                ("earliest", f"earliest register {float(earliest['slow_ns']):.3f} ns"),
                ("latest", f"latest register {float(latest['slow_ns']):.3f} ns")]
    legend_height = -(-len(entries) // columns) * LEGEND_ROW + 2 * MARGIN
    height = round((die[3] - die[1]) / per_pixel) + TITLE_HEIGHT + legend_height

    def pixels(count):
        return round(count * per_pixel)

    # Make one layer for each style, from the bottom of the drawing up
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("clock_tree")
    styles = [("memory", "#d9d9d9", "#969696", 1, False),
              ("core", "#ffffff", "#969696", 1, True),
              ("die", "#ffffff", "#000000", 2, True)]
    styles += [(label, colour, colour, 1, False) for label, _, colour, _ in reversed(LEVELS)]
    styles += [(MEMORY_BRANCH[0], MEMORY_BRANCH[1], MEMORY_BRANCH[1], 1, False),
               ("spare gate", "#ffffff", "#525252", 1, True),
               ("halo", "#ffffff", "#ffffff", 7, True),
               ("clock gate", "#ffffff", "#000000", 3, True),
               ("earliest", EARLIEST_COLOUR, "#000000", 2, False),
               ("latest", LATEST_COLOUR, "#000000", 2, False),
               ("text", "#000000", "#000000", 1, False)]
    layers = {style[0]: layout.layer(number + 1, 0) for number, style in enumerate(styles)}

    def shapes(name):
        return top.shapes(layers[name])

    # Read the cell and memory sizes
    sizes = read_sizes(CELL_LEF)
    for master in {place[0] for place in memories.values()}:
        sizes.update(read_sizes(os.path.join(MACRO_LEF, f"{master}.lef")))
    masters = {components[name][0] for name in functional + spares} | {earliest["master"], latest["master"]}
    unsized = sorted(masters - set(sizes))
    if unsized:
        fail(f"no size of {', '.join(unsized)} in {CELL_LEF} or {MACRO_LEF}")

    def footprint(master, x, y, orient):
        width, length = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, length = length, width
        return db.Box(x, y, x + width, y + length)

    # Draw the outline and the memories
    shapes("die").insert(db.Box(*die))
    shapes("core").insert(db.Box(*core))
    for place in memories.values():
        shapes("memory").insert(footprint(*place))

    # Draw each wire in its level's colour
    widths = {label: pixels(line) for label, _, _, line in LEVELS}
    widths[MEMORY_BRANCH[0]] = pixels(MEMORY_BRANCH[2])
    drawn = {}
    for net, routes in wires.items():
        label = level_style(net, int(nets[net]["level"]))
        drawn[label] = drawn.get(label, 0) + 1
        half = widths[label] // 2
        for points in routes:
            shapes(label).insert(db.Path([db.Point(x, y) for x, y in points], widths[label], half, half))
    print("clock picture: nets by style, " + ", ".join(f"{label} {drawn[label]}" for label in
                                                      [entry[0] for entry in LEVELS] + [MEMORY_BRANCH[0]]
                                                      if label in drawn))

    # Mark the gates and the extreme registers
    # Each gate gets a white ring under its square, so that it stands out on the
    # dense leaf wires.
    def square(x, y, size):
        half = pixels(size) // 2
        return db.Box(x - half, y - half, x + half, y + half)

    def marker(name, x, y):
        radius = pixels(SINK_SIZE) // 2
        if name == "earliest":
            return db.Polygon.ellipse(db.Box(x - radius, y - radius, x + radius, y + radius), 32)
        return db.Polygon([db.Point(x, y - radius), db.Point(x + radius, y),
                           db.Point(x, y + radius), db.Point(x - radius, y)])

    for name in spares:
        centre = footprint(*components[name]).center()
        shapes("spare gate").insert(square(centre.x, centre.y, SPARE_SIZE))
    for name in functional:
        centre = footprint(*components[name]).center()
        shapes("halo").insert(square(centre.x, centre.y, GATE_SIZE))
        shapes("clock gate").insert(square(centre.x, centre.y, GATE_SIZE))

    # Sink rows hold the cell origin only, so the register is taken as unrotated.
    for name, row in (("earliest", earliest), ("latest", latest)):
        centre = footprint(row["master"], round(float(row["x_um"]) * units), round(float(row["y_um"]) * units),
                           "N").center()
        shapes(name).insert(marker(name, centre.x, centre.y))

    # Write the title and the legend
    def text(string, x, y):
        label = db.Text(string, db.Trans(x, y))
        label.valign = db.Text.VAlignCenter
        shapes("text").insert(label)

    text(f"{args.title}, core_clk register spread {spread:.3f} ns at the slow corner",
         die[0], die[3] + pixels(TITLE_HEIGHT // 2))
    for number, (label, caption) in enumerate(entries):
        x = die[0] + (number % columns) * pixels(LEGEND_COLUMN)
        y = die[1] - pixels(MARGIN) - (number // columns) * pixels(LEGEND_ROW) - pixels(LEGEND_ROW // 2)
        if label in widths:
            shapes(label).insert(db.Path([db.Point(x, y), db.Point(x + pixels(36), y)], pixels(6)))
        elif label in ("earliest", "latest"):
            shapes(label).insert(marker(label, x + pixels(18), y))
        else:
            shapes(label).insert(square(x + pixels(18), y, GATE_SIZE if label == "clock gate" else SPARE_SIZE))
        text(caption, x + pixels(48), y)

    # Render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame, line, hollow in styles:
        properties = lay.LayerProperties()
        properties.source_layer = layout.get_info(layers[name]).layer
        properties.source_datatype = 0
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.width = line
        properties.dither_pattern = 1 if hollow else 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - pixels(MARGIN), die[1] - pixels(legend_height),
                          die[2] + pixels(MARGIN), die[3] + pixels(TITLE_HEIGHT)) * layout.dbu)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    view.save_image(args.out, args.width, height)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        fail(f"no picture written to {args.out}")
    print(f"clock picture: written {args.out} ({args.width} x {height} px)")


if __name__ == "__main__":
    main()

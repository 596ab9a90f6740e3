#!/usr/bin/env python3
"""Picture of a layout's units and marked registers"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
MACRO_LEF = os.path.join(KIT, "sg13g2_sram", "lef")

# Unit colours
UNITS = [
    ("u_notch_bank", "#9ecae1"),
    ("u_detector", "#a1d99b"),
    ("u_cir_accum", "#fdd0a2"),
    ("u_regenerator", "#dadaeb"),
    ("u_sample_in", "#f4a6c6"),
    ("u_cdc", "#fff176"),
    ("u_regs", "#bcaaa4"),
]

# Pipeline registers of release 2.0, by group
# A group that matches no register fails the picture, so a layout without the
# patch can't pass for one with it.
MARKS = [
    ("lane partial sums", r"u_product\.part_", "#d62728"),
    ("lane amplitude copies", r"u_channel\.(plus_re|plus_im|minus_im|sum|difference)\[", "#08306b"),
    ("new_amp and freq3", r"u_channel\.(new_amp|freq3)\[", "#000000"),
    ("residue cosine and sine", r"u_residue\.(cosine|sine)\[", "#e7298a"),
]
REGISTER = re.compile(r"\$_S?DFF|sg13g2_(s?dfr|dfrbp|sdfbbp|dllr)")

# Picture layout in pixels, for the view's bitmap font of size 3
FONT_SIZE = 3
MARGIN = 16
TITLE_HEIGHT = 40
LEGEND_ROW = 30
LEGEND_COLUMN = 520
MARK_SIZE = 7


def fail(message):
    sys.exit(f"unit picture: {message}")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Units, die, core rows and placed components of a DEF file."""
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

    found = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not found:
        fail(f"no COMPONENTS section in {path}")
    components = {}
    for entry in found.group(1).split(";"):
        placed = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if placed:
            name, master, x, y, orient = placed.groups()
            components[plain(name)] = (master, int(x), int(y), orient)
    return int(units.group(1)), tuple(int(value) for value in die.groups()), core, components


def read_sizes(path):
    """Width and height in microns of every macro in a LEF file."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as file:
        text = file.read()
    return {macro: (float(width), float(height)) for macro, width, height in re.findall(
        r"^MACRO (\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--title", required=True, help="layout name, such as 'Release 2.0, revision A'")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--no-marks", action="store_true", help="draw the units alone, for a layout without the marked registers")
    args = parser.parse_args()
    marks = [] if args.no_marks else MARKS

    # Read the layout and sort its cells into units
    units, die, core, components = read_def(args.def_file)
    memories = {name: place for name, place in components.items() if place[0].startswith("RM_IHPSG13")}
    members = {unit: [] for unit, _ in UNITS}
    for name, place in components.items():
        unit = name.split(".", 1)[0]
        if unit in members:
            members[unit].append(name)
    print(f"unit picture: {len(components)} components, {len(memories)} memories in {args.def_file}")
    print("unit picture: cells by unit, " + ", ".join(f"{unit} {len(members[unit])}" for unit, _ in UNITS))
    empty = [unit for unit, _ in UNITS if not members[unit]]
    if empty:
        fail(f"no cells of {', '.join(empty)} in {args.def_file}")

    # Find the marked registers
    marked = {}
    for label, pattern, _ in marks:
        expression = re.compile(pattern)
        marked[label] = sorted(name for name, place in components.items()
                               if expression.search(name) and (REGISTER.search(name) or REGISTER.search(place[0])))
        print(f"unit picture: {len(marked[label])} registers of {label} ({pattern})")
    missing = [label for label, _, _ in marks if not marked[label]]
    if missing:
        fail(f"no registers of {', '.join(missing)} in {args.def_file}")

    # Read the cell and memory sizes
    sizes = read_sizes(CELL_LEF)
    for master in {place[0] for place in memories.values()}:
        sizes.update(read_sizes(os.path.join(MACRO_LEF, f"{master}.lef")))
    wanted = {components[name][0] for names in members.values() for name in names} | \
        {place[0] for place in memories.values()}
    unsized = sorted(wanted - set(sizes))
    if unsized:
        fail(f"no size of {', '.join(unsized)} in {CELL_LEF} or {MACRO_LEF}")

    def footprint(master, x, y, orient):
        width, length = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, length = length, width
        return db.Box(x, y, x + width, y + length)

    # Scale the die to the picture width
    per_pixel = (die[2] - die[0]) / (args.width - 2 * MARGIN)
    columns = max(1, (args.width - 2 * MARGIN) // LEGEND_COLUMN)
    entries = [(unit, f"{unit}, {len(members[unit])} cells") for unit, _ in UNITS]
    entries += [(label, f"{label}, {len(marked[label])} registers") for label, _, _ in marks]
    entries.append(("memory", f"memories, {len(memories)}"))
    legend_height = -(-len(entries) // columns) * LEGEND_ROW + 2 * MARGIN
    height = round((die[3] - die[1]) / per_pixel) + TITLE_HEIGHT + legend_height

    def pixels(count):
        return round(count * per_pixel)

    # Make one layer for each style, from the bottom of the drawing up
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("units")
    styles = [("core", "#ffffff", "#969696", 1, True),
              ("die", "#ffffff", "#000000", 2, True),
              ("memory", "#d9d9d9", "#636363", 1, False)]
    styles += [(unit, colour, colour, 1, False) for unit, colour in UNITS]
    styles += [(label, colour, colour, 1, False) for label, _, colour in marks]
    styles += [("text", "#000000", "#000000", 1, False)]
    layers = {style[0]: layout.layer(number + 1, 0) for number, style in enumerate(styles)}

    def shapes(name):
        return top.shapes(layers[name])

    def text(string, x, y, halign=db.Text.HAlignLeft):
        label = db.Text(string, db.Trans(x, y))
        label.valign = db.Text.VAlignCenter
        label.halign = halign
        shapes("text").insert(label)

    # Draw the outline, the memories and every unit's cells
    shapes("die").insert(db.Box(*die))
    shapes("core").insert(db.Box(*core))
    for name, place in memories.items():
        box = footprint(*place)
        shapes("memory").insert(box)
        text(name.split(".", 1)[0], box.center().x, box.center().y, db.Text.HAlignCenter)
    for unit, _ in UNITS:
        region = db.Region([footprint(*components[name]) for name in members[unit]])
        shapes(unit).insert(region)

    # Mark the registers over the cells
    half = pixels(MARK_SIZE) // 2
    for label, _, _ in marks:
        for name in marked[label]:
            centre = footprint(*components[name]).center()
            shapes(label).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # Label each unit at the median of its cells
    for unit, _ in UNITS:
        xs = sorted(components[name][1] for name in members[unit])
        ys = sorted(components[name][2] for name in members[unit])
        text(unit, xs[len(xs) // 2], ys[len(ys) // 2], db.Text.HAlignCenter)

    # Write the title and the legend
    total = sum(len(names) for names in marked.values())
    heading = f"{args.title}: units" if args.no_marks else f"{args.title}: units, and the {total} pipeline registers that release 2.0 adds"
    text(heading,
         die[0], die[3] + pixels(TITLE_HEIGHT // 2))
    for number, (style, caption) in enumerate(entries):
        x = die[0] + (number % columns) * pixels(LEGEND_COLUMN)
        y = die[1] - pixels(MARGIN) - (number // columns) * pixels(LEGEND_ROW) - pixels(LEGEND_ROW // 2)
        shapes(style).insert(db.Box(x, y - pixels(8), x + pixels(36), y + pixels(8)))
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
    print(f"unit picture: written {args.out} ({args.width} x {height} px)")


if __name__ == "__main__":
    main()

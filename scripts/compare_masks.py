#!/usr/bin/env python3
# Mask comparison of two layouts

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.tl as tl


def fail(message):
    print(f"compare masks: FAIL: {message}")
    sys.exit(1)


def kit_layer_names(path):
    """Name of every layer and datatype in the kit's layer properties."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        found = re.fullmatch(r"\s*(\d+)/(\d+)\s*", entry.findtext("source") or "")
        if name and found:
            pair = (int(found.group(1)), int(found.group(2)))
            names[pair] = name[: -len(".drawing")] if name.endswith(".drawing") else name
    if not names:
        fail(f"no layers in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    print(f"compare masks: read {path}, top cell {tops[0].name}, {layout.cells()} cells")
    return layout


def layer_shapes(layout, pair):
    """Flat polygons and texts of one layer, empty if the layout lacks it."""
    index = layout.find_layer(*pair)
    if index is None:
        index = layout.layer(*pair)
    shapes = layout.top_cell().begin_shapes_rec(index)
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
    labels = sorted((text.string, text.x, text.y) for text in texts.each())
    return shapes, db.Region(shapes).count(), labels


def merged_areas(old, new, old_shapes, new_shapes, threads, tile):
    """Merged area of each side and of their XOR, in um2, over tiles."""
    processor = db.TilingProcessor()
    processor.input("a", old_shapes)
    processor.input("b", new_shapes)
    processor.dbu = old.dbu
    frame = old.top_cell().dbbox() + new.top_cell().dbbox()
    processor.frame = frame
    processor.tile_size(tile, tile)
    processor.threads = threads
    sums = {name: tl.Value(0.0) for name in ("old_area", "new_area", "xor_area")}
    for name, value in sums.items():
        processor.output(name, value)

    # Merge each side once per tile, then take the areas inside the tile only
    processor.queue("var ma = a.merged; var mb = b.merged; "
                    "_output(old_area, ma.area(_tile.bbox)); "
                    "_output(new_area, mb.area(_tile.bbox)); "
                    "_output(xor_area, (ma ^ mb).area(_tile.bbox))")
    processor.execute("mask XOR")
    scale = old.dbu * old.dbu
    return [sums[name].value * scale for name in ("old_area", "new_area", "xor_area")]


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer on flat merged geometry")
    parser.add_argument("old", help="GDS held to")
    parser.add_argument("new", help="GDS under test")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may change (Metal2 is the drawing datatype, Metal2.pin its pins)")
    parser.add_argument("--report", required=True, help="table to write")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                            "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    args = parser.parse_args()
    start = time.time()

    # Name the layers and the allowed list
    names = kit_layer_names(args.layer_map)
    by_name = {name: pair for pair, name in names.items()}
    for pair, name in names.items():
        if name.endswith(".drawing"):
            by_name[name[: -len(".drawing")]] = pair
    allowed = set()
    for name in args.allow:
        if name not in by_name and f"{name}.drawing" not in by_name:
            fail(f"allowed layer {name} is not in the kit's layer map")
        allowed.add(by_name.get(name) or by_name[f"{name}.drawing"])

    # Read both layouts
    old = read_layout(args.old)
    new = read_layout(args.new)
    if old.top_cell().name != new.top_cell().name:
        fail(f"top cells differ: {old.top_cell().name} and {new.top_cell().name}")
    if abs(old.dbu - new.dbu) > 1e-12:
        fail(f"database units differ: {old.dbu} and {new.dbu}")
    pairs = sorted({(info.layer, info.datatype) for layout in (old, new)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # Compare every layer
    rows = []
    notes = []
    errors = []
    totals = [0, 0]
    for pair in pairs:
        name = names.get(pair, f"unnamed {pair[0]}/{pair[1]}")
        layer_start = time.time()
        try:
            old_shapes, old_count, old_labels = layer_shapes(old, pair)
            new_shapes, new_count, new_labels = layer_shapes(new, pair)
            if old_count or new_count:
                old_area, new_area, xor_area = merged_areas(old, new, old_shapes, new_shapes,
                                                            args.threads, args.tile)
            else:
                old_area = new_area = xor_area = 0.0
        except Exception as error:
            errors.append(f"{name} ({pair[0]}/{pair[1]}) can't be compared: {error}")
            rows.append((name, pair, "-", "-", "-", "-", "-", "error", "yes" if pair in allowed else "no"))
            print(f"compare masks: {name}: error: {error}")
            continue
        totals[0] += old_count + len(old_labels)
        totals[1] += new_count + len(new_labels)

        # Texts count as shapes, and any moved or renamed text is a change
        changed = xor_area > 0 or old_labels != new_labels
        if old_labels != new_labels:
            added = len(set(new_labels) - set(old_labels))
            removed = len(set(old_labels) - set(new_labels))
            notes.append(f"{name}: {added} texts added, {removed} removed")
        rows.append((name, pair, old_count + len(old_labels), old_area, new_count + len(new_labels), new_area,
                     xor_area, "changed" if changed else "same", "yes" if pair in allowed else "no"))
        print(f"compare masks: {name} {pair[0]}/{pair[1]}: XOR {xor_area:.4f} um2, "
              f"{'changed' if changed else 'same'} ({time.time() - layer_start:.1f} s)", flush=True)

    # Judge the comparison
    if totals[0] == 0 or totals[1] == 0:
        errors.append(f"no shapes at all in {args.old if totals[0] == 0 else args.new}")
    outside = [row[0] for row in rows if row[7] == "changed" and row[1] not in allowed]
    inside = [row[0] for row in rows if row[7] == "changed" and row[1] in allowed]
    errors += [f"{name} changed and may not" for name in outside]
    if errors:
        verdict = f"FAIL, {'; '.join(errors)}"
    elif inside:
        verdict = f"PASS, changed within the allowed layers: {' '.join(inside)}"
    else:
        verdict = f"PASS, every layer same ({len(rows)} layers)"
    elapsed = time.time() - start

    # Write the table
    header = ("layer", "GDS", "old shapes", "old area um2", "new shapes", "new area um2", "XOR um2",
              "result", "allowed")
    lines = [f"old    {args.old}", f"new    {args.new}", f"top    {old.top_cell().name}",
             f"allow  {' '.join(args.allow) or 'none'}", "",
             f"{header[0]:22} {header[1]:>7} {header[2]:>10} {header[3]:>15} {header[4]:>10} "
             f"{header[5]:>15} {header[6]:>12} {header[7]:>8} {header[8]}"]
    for name, pair, old_count, old_area, new_count, new_area, xor_area, result, allow in rows:
        figures = [f"{value:.3f}" if isinstance(value, float) else str(value) for value in (old_area, new_area)]
        xor_text = f"{xor_area:.4f}" if isinstance(xor_area, float) else xor_area
        lines.append(f"{name:22} {pair[0]:>3}/{pair[1]:<3} {old_count:>10} {figures[0]:>15} {new_count:>10} "
                     f"{figures[1]:>15} {xor_text:>12} {result:>8} {allow}")
    lines += [""] + notes + ([""] if notes else [])
    lines.append(f"compare masks: {verdict}")
    lines.append(f"compare masks: {len(rows)} layers in {elapsed:.0f} s with {args.threads} threads")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())

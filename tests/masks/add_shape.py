#!/usr/bin/env python3
# One shape added to a layout

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one box added to its top cell")
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--layer", required=True, help="GDS layer and datatype, such as 1/0")
    parser.add_argument("--box", required=True, nargs=4, type=float, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="box in um")
    args = parser.parse_args()

    found = re.fullmatch(r"(\d+)/(\d+)", args.layer)
    if not found:
        sys.exit(f"add shape: FAIL: layer {args.layer} is not LAYER/DATATYPE")
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    index = layout.layer(int(found.group(1)), int(found.group(2)))
    box = db.DBox(*args.box)

    # Place the box where the layer is empty, so that it changes the mask
    nearby = db.Region(top.begin_shapes_rec_touching(index, box.enlarged(1, 1)))
    if not nearby.is_empty():
        sys.exit(f"add shape: FAIL: layer {args.layer} already holds shapes near {box}")
    top.shapes(index).insert(box)
    layout.write(args.target)
    print(f"add shape: {box} um on {args.layer} of {top.name}, written to {args.target}")


if __name__ == "__main__":
    main()

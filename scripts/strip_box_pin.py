#!/usr/bin/env python3
# Unit boxes without one pin

import argparse
import re
import sys


def golden_boxes(path):
    """Box names of the reference, by module."""
    names = {}
    text = open(path).read()
    for module in re.findall(r"^module\s+(\w+)\s*\(", text, re.M):
        base = module.split("__")[0]
        if base in names:
            sys.exit(f"strip_box_pin: FAIL {base} has several boxes in {path}")
        names[base] = module
    return names


# Drop one pin from every box instance of a flat netlist whose module is a box
# of the reference, and give the instance the reference's box name. The pin
# must connect to the given net, which the proof holds constant, so that the
# boxes of both designs then pair by their remaining pins.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--boxes", required=True, help="the reference's .boxes file")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--expect", type=int, required=True, help="box instances in the netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    names = golden_boxes(args.boxes)
    text = open(args.netlist).read()
    header = re.compile(r"^(\s*)(\w+?)(__[0-9a-f]+)?\s+(\\?\S+)\s*\($", re.M)
    pin = re.compile(rf"\n\s*\.{re.escape(args.pin)}\((.*?)\),?(?=\n)")
    pieces = []
    position = 0
    stripped = 0
    for found in header.finditer(text):
        base = found.group(2)
        if base not in names:
            continue
        end = text.index(");", found.end())
        body = text[found.end():end]
        connections = pin.findall(body)
        if connections != [args.net]:
            sys.exit(f"strip_box_pin: FAIL {found.group(4)} ({base}) connects {args.pin} to {connections or 'nothing'}, not {args.net}")
        body = re.sub(r",(\s*)$", r"\1", pin.sub("", body))
        pieces.append(text[position:found.start()])
        pieces.append(f"{found.group(1)}{names[base]} {found.group(4)} (")
        pieces.append(body)
        position = end
        stripped += 1
        print(f"strip_box_pin: {found.group(4)}: {names[base]}, {args.pin} ({args.net}) dropped")
    pieces.append(text[position:])

    if stripped != args.expect:
        sys.exit(f"strip_box_pin: FAIL {stripped} box instances, expected {args.expect}")
    open(args.output, "w").write("".join(pieces))
    print(f"strip_box_pin: {stripped} box instances")


if __name__ == "__main__":
    main()

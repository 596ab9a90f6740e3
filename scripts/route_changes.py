#!/usr/bin/env python3
"""Nets routed again between two DEFs of one layout"""

import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    sys.exit(f"route changes: FAIL: {text}")


VIA_NAME = re.compile(r"^(Top)?[Vv]ia(\d)")


# Cut layer of each via that the DEF defines
def read_via_layers(text):
    layers = {}
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", text, re.M | re.S):
        match = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", body)
        if match:
            layers[name] = match.group(1)
    return layers


def via_layer(name, defined):
    if name in defined:
        return defined[name]
    match = VIA_NAME.match(name)
    if not match:
        fail(f"can't tell the cut layer of via {name}")
    return f"{'TopVia' if match.group(1) else 'Via'}{match.group(2)}"


# Read each net's pins and route, as wires, vias and patches, with the wire
# length on each layer
def read_nets(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    units = None
    nets = {}
    inside = False
    vias = []
    in_vias = False
    text = []
    with handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("VIAS "):
                in_vias = True
                continue
            if in_vias:
                if line.startswith("END VIAS"):
                    in_vias = False
                else:
                    vias.append(line)
                continue
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                inside = None
                break
            text.append(line)
    if units is None or inside is not None:
        fail(f"{path} has no units or no whole NETS section")
    defined = read_via_layers("".join(vias))
    number = r"-?\d+|\*"
    point = re.compile(rf"\(\s*({number})\s+({number})(?:\s+-?\d+)?\s*\)")
    for block in re.split(r"\n\s*-\s+", "\n" + "".join(text))[1:]:
        block = block.rstrip().rstrip(";")
        name = block.split()[0]
        routing = block.split("+ ROUTED", 1)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing[0])
        lengths = defaultdict(float)
        shapes = []
        if len(routing) == 2:
            for part in re.split(r"\bNEW\b", routing[1]):
                part = re.split(r"\s\+\s", part)[0]
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                head, _, rect = part.partition("RECT")
                points = []
                last = None
                for x, y in point.findall(head):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                    points.append(last)
                if not points:
                    fail(f"{path}: net {name} has a route part without a point: '{part.strip()}'")
                if rect:
                    box = tuple(int(value) for value in re.findall(r"-?\d+", rect))
                    if len(box) != 4:
                        fail(f"{path}: net {name} has a patch that can't be read: '{part.strip()}'")
                    shapes.append((layer, "rect", points[0], box))
                    continue
                for first, second in zip(points, points[1:]):
                    shapes.append((layer, "wire") + tuple(sorted((first, second))))
                tail = head.rsplit(")", 1)[-1].split()
                if tail:
                    if len(tail) != 1:
                        fail(f"{path}: net {name} has a route part that can't be read: '{part.strip()}'")
                    shapes.append((via_layer(tail[0], defined), "via", points[-1], tail[0]))
        nets[name] = {"pins": sorted(pins), "shapes": shapes, "lengths": lengths}
    if not nets:
        fail(f"{path} has no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    old = read_nets(args.old)
    new = read_nets(args.new)
    print(f"route changes: {len(old)} nets in {args.old}, {len(new)} in {args.new}", flush=True)

    # Compare net by net
    lines = []
    added_total = 0.0
    layers_used = set()
    changed = []
    for name in sorted(set(old) | set(new)):
        before = old.get(name)
        after = new.get(name)
        if before is not None and after is not None and sorted(before["shapes"]) == sorted(after["shapes"]) \
                and before["pins"] == after["pins"]:
            continue
        old_length = sum(before["lengths"].values()) if before else 0.0
        new_length = sum(after["lengths"].values()) if after else 0.0
        old_shapes = set(before["shapes"]) if before else set()
        new_shapes = set(after["shapes"]) if after else set()
        layers = sorted({shape[0] for shape in old_shapes ^ new_shapes})
        layers_used.update(layers)
        state = "new" if before is None else "removed" if after is None else "changed"
        changed.append(name)
        added_total += new_length - old_length
        lines.append(f"rerouted {name} {state} {old_length:.2f} um to {new_length:.2f} um, "
                     f"layers {' '.join(layers) or 'none'}")

    summary = [
        f"nets_rerouted {len(changed)}",
        f"wire_added_um {added_total:.2f}",
        f"layers_changed {' '.join(sorted(layers_used)) or 'none'}",
    ]
    with open(args.report, "w") as handle:
        handle.write("# Generated by scripts/route_changes.py\n")
        for line in summary + lines:
            handle.write(line + "\n")
    for line in summary + lines:
        print(f"route changes: {line}")


if __name__ == "__main__":
    main()

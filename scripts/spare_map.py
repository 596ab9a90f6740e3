#!/usr/bin/env python3
# Spare-cell map of a layout

import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    sys.exit(f"spare map: FAIL: {text}")


def unescape(name):
    return name.replace("\\", "")


# Used spare pins: cell, pin and net, one line each, tab-separated
def read_used(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    used = defaultdict(dict)
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(fields):
                fail(f"{path} line {number}: '{line}' is not cell, pin and net")
            cell, pin, net = fields
            if pin in used[cell]:
                fail(f"{path} line {number}: {cell}/{pin} given twice")
            used[cell][pin] = net
    if not used:
        fail(f"{path} names no used spare")
    return used


# Pins of the spare cells on each net of the DEF
def read_spare_pins(lines):
    pins = {}
    inside = False
    text = []
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if inside and line.startswith("END NETS"):
            inside = None
            break
        if inside:
            text.append(line)
    if inside is not None:
        fail("the DEF has no whole NETS section")
    for block in re.split(r"\n\s*-\s+", "\n" + "".join(text))[1:]:
        net = unescape(block.split()[0])
        head = block.split("+ ROUTED", 1)[0].split(";", 1)[0]
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            cell = unescape(cell)
            if cell.startswith("spare_"):
                pins[(cell, pin)] = net
    return pins


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF with their places")
    parser.add_argument("def_file", help="final DEF of the layout")
    parser.add_argument("output", help="table to write")
    parser.add_argument("--used", help="spare pins that a change uses, with their nets; each must be so in the DEF")
    args = parser.parse_args()

    try:
        handle = open(args.def_file)
    except OSError as error:
        fail(f"can't read {args.def_file}: {error}")
    with handle:
        lines = handle.readlines()

    # Read the units and the spare components
    units = None
    spares = []
    inside = False
    for line in lines:
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and re.match(r"\s*-\s+spare_", line):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(FIXED|PLACED|COVER)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not match:
                fail(f"can't read the place of '{line.strip()}'")
            spares.append(match.groups())
    if units is None or not inside:
        fail(f"{args.def_file} has no units or no COMPONENTS section")
    if not spares:
        fail(f"{args.def_file} holds no spare cells")
    order = sorted(spares, key=lambda s: (s[0].rsplit("_", 1)[0], int(s[3])))
    clusters = {name.rsplit("_", 1)[0] for name, *_ in spares}

    # Without a change, the table of release 1.2
    if args.used is None:
        with open(args.output, "w") as out:
            out.write(f"{'name':32} {'master':18} {'x um':>10} {'y um':>10} orientation\n")
            for name, master, status, x, y, orient in order:
                out.write(f"{name:32} {master:18} {int(x) / units:>10.3f} {int(y) / units:>10.3f} {orient}\n")
        print(f"spare map: {len(spares)} cells in {len(clusters)} clusters written to {args.output}")
        return

    # Each used pin must be on its net in the DEF
    used = read_used(args.used)
    names = {name for name, *_ in spares}
    pins = read_spare_pins(lines)
    errors = []
    for cell in sorted(used):
        if cell not in names:
            errors.append(f"{cell} is not a spare cell of the DEF")
            continue
        for pin, net in sorted(used[cell].items()):
            found = pins.get((cell, pin))
            if found != net:
                errors.append(f"{cell}/{pin} should serve {net}, the DEF has it on {found or 'no net'}")
    if errors:
        for error in errors:
            print(f"spare map: {error}")
        fail(f"{len(errors)} used pins disagree with {args.def_file}")

    # One line a cell, the used ones with the nets they serve, then what stays free
    free = defaultdict(int)
    with open(args.output, "w") as out:
        out.write(f"{'name':32} {'master':18} {'x um':>10} {'y um':>10} {'orientation':11} use\n")
        for name, master, status, x, y, orient in order:
            if name in used:
                use = "used " + " ".join(f"{pin}={net}" for pin, net in sorted(used[name].items()))
            else:
                use = "free"
                free[master] += 1
            out.write(f"{name:32} {master:18} {int(x) / units:>10.3f} {int(y) / units:>10.3f} {orient:11} {use}\n")
        out.write("\nfree spares by master\n")
        for master in sorted(free):
            out.write(f"{master:18} {free[master]:>4}\n")
        out.write(f"{'total':18} {sum(free.values()):>4}\n")
    print(f"spare map: {len(spares)} cells in {len(clusters)} clusters, {len(used)} used and "
          f"{sum(free.values())} free, written to {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock wire by net and layer from a routed DEF, with its vias by cut layer
and each net's extracted resistance and capacitance from its SPEF."""

import argparse
import csv
import re
import sys


def read_def_wires(path):
    """Return {net: {layer: length_um, cut layer: vias}} and {net: rule} for the clock nets."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit(f"clock wires: no NETS section in {path}")
    wires = {}
    rules = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-") or "+ USE CLOCK" not in entry:
            continue
        name = entry.split()[1]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        rules[name] = rule.group(1) if rule else ""
        lengths = wires.setdefault(name, {})
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?=\n\s*\+ (?!ROUTED|FIXED|COVER)[A-Z]|\Z)", entry, re.S)
        if not routed:
            continue
        for segment in re.split(r"\bNEW\b", routed.group(1)):
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            for token in tokens[1:]:
                via = re.match(r"((?:Top)?Via\d)", token)
                if via:
                    lengths[via.group(1)] = lengths.get(via.group(1), 0) + 1
            while index < len(tokens):
                if tokens[index] == "RECT":
                    index += 6
                    continue
                if tokens[index] == "(":
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (None, None)
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    points.append((x, y))
                    index = tokens.index(")", index) + 1
                    continue
                index += 1
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
            lengths[layer] = lengths.get(layer, 0.0) + length / units
    return wires, rules


def read_spef_totals(path, names):
    """Return {net: (total_cap_ff, total_res_ohm)} for the named nets."""
    totals = {}
    cap_scale = 1.0
    res_scale = 1.0
    scales = {"FF": 1.0, "PF": 1e3, "F": 1e15, "OHM": 1.0, "KOHM": 1e3}
    name_map = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * scales[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * scales[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS") and re.match(r"\*\d+ ", line):
                key, value = line.split(None, 1)
                name_map[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                section = None
                _, key, cap = line.split()[:3]
                net = name_map.get(key, key.replace("\\", ""))
                if net in names:
                    totals[net] = [float(cap) * cap_scale, 0.0]
                else:
                    net = None
            elif line.startswith("*RES"):
                section = "res" if net else None
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and line.strip() and line[0].isdigit():
                totals[net][1] += float(line.split()[3]) * res_scale
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wires, rules = read_def_wires(args.def_file)
    if not wires:
        sys.exit(f"clock wires: no clock nets in {args.def_file}")
    plain = {name.replace("\\", ""): name for name in wires}
    totals = read_spef_totals(args.spef, set(plain))
    missing = [name for name in plain if name not in totals]
    if missing:
        sys.exit(f"clock wires: {len(missing)} clock nets not in {args.spef}, first {missing[0]}")
    layers = sorted({layer for lengths in wires.values() for layer in lengths if "Via" not in layer})
    cuts = sorted({layer for lengths in wires.values() for layer in lengths if "Via" in layer})
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["net", "rule", *[f"{layer}_um" for layer in layers], *[f"{cut}_cuts" for cut in cuts],
                         "cap_ff", "res_ohm"])
        for name, original in sorted(plain.items()):
            lengths = wires[original]
            cap, res = totals[name]
            writer.writerow([name, rules[original], *[f"{lengths.get(layer, 0.0):.2f}" for layer in layers],
                             *[lengths.get(cut, 0) for cut in cuts], f"{cap:.3f}", f"{res:.2f}"])
    total = {layer: sum(lengths.get(layer, 0.0) for lengths in wires.values()) for layer in layers}
    print(f"clock wires: {len(wires)} nets, " + ", ".join(f"{layer} {total[layer]:.0f} um" for layer in layers))


if __name__ == "__main__":
    main()

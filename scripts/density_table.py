#!/usr/bin/env python3
"""Density of a GDS view"""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
          "TopMetal1", "TopMetal2"]

DENSITY = re.compile(r"\b(\w+)\s+Density % =\s*([0-9.]+)%\s*\[(.*)\]")
BOUND = re.compile(r"(Min|Max) = ([0-9.]+)%")


def fail(message):
    print(f"density: FAIL: {message}")
    sys.exit(1)


def read_densities(log_path):
    densities = {}
    finished = False
    with open(log_path, encoding="utf-8", errors="replace") as log:
        for line in log:
            match = DENSITY.search(line)
            if match:
                bounds = dict(BOUND.findall(match.group(3)))
                densities[match.group(1)] = (float(match.group(2)), bounds)
            if "Completed running Density checks" in line:
                finished = True
    if not finished:
        fail(f"{log_path} does not say that the density checks completed")
    missing = [layer for layer in LAYERS if layer not in densities]
    if missing:
        fail(f"{log_path} gives no density for {', '.join(missing)}")
    return densities


def read_markers(database_path):
    root = ElementTree.parse(database_path).getroot()
    descriptions = {category.findtext("name"): category.findtext("description")
                    for category in root.iter("category")}
    counts = collections.Counter(item.findtext("category").strip("'")
                                 for item in root.iter("item"))
    return counts, descriptions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="output of the kit's density run")
    parser.add_argument("database", help="its marker database (.lyrdb)")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    # Global density of each layer against the kit's range
    densities = read_densities(arguments.log)
    print(f"Global density over the outline {arguments.label}".rstrip())
    print()
    print(f"{'layer':<12} {'density':>8}  {'kit range':<18} state")
    for layer in LAYERS:
        value, bounds = densities[layer]
        low = float(bounds.get("Min", 0.0))
        high = float(bounds.get("Max", 100.0))
        kit_range = f"{low:.0f}% to {high:.0f}%" if "Max" in bounds else f"at least {low:.0f}%"
        state = "below" if value < low else "above" if value > high else "inside"
        print(f"{layer:<12} {value:7.2f}%  {kit_range:<18} {state}")

    # Markers by rule
    counts, descriptions = read_markers(arguments.database)
    print()
    print("Markers by rule")
    print()
    for rule in sorted(counts):
        description = descriptions.get(f"'{rule}'") or descriptions.get(rule) or ""
        print(f"{rule:<10} {counts[rule]:>4}  {description.strip()}")
    print()
    print(f"density: {len(counts)} rules with {sum(counts.values())} markers, "
          "left to the chip's fill")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Timing model check of a revision's hand-off views"""

import argparse
import os
import re
import sys

# Operating point of each corner
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
FABRIC_PERIOD = 13.0208
SUPPLIES = {"VDD", "VSS"}


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return None
    with open(path) as file:
        return file.read()


def check_corner(views, corner, period, lef_pins):
    """Faults of one corner's Liberty and the constraints it was timed against."""
    faults = []
    library = read(os.path.join(views, f"nbis_{corner}.lib"))
    if library is None:
        return [f"missing nbis_{corner}.lib"]

    # Name, cell and operating point
    if not re.search(rf'^library \(\s*"?nbis_{corner}"?\s*\)', library, re.M):
        faults.append(f"nbis_{corner}.lib is not library nbis_{corner}")
    if not re.search(r'^\s*cell \(\s*"?nbis"?\s*\)', library, re.M):
        faults.append(f"nbis_{corner}.lib has no cell nbis")
    voltage, temperature = CORNERS[corner]
    for name, value in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        found = re.search(rf"^\s*{name}\s*:\s*(-?[\d.]+)", library, re.M)
        if not found or abs(float(found.group(1)) - value) > 1e-6:
            faults.append(f"nbis_{corner}.lib {name} {found.group(1) if found else 'missing'}, expected {value:g}")

    # Pins against the abstract
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', library, re.M))
    missing = sorted(lef_pins - SUPPLIES - pins)
    extra = sorted(pins - lef_pins)
    if missing:
        faults.append(f"nbis_{corner}.lib lacks {len(missing)} pins of nbis.lef, first {missing[0]}")
    if extra:
        faults.append(f"nbis_{corner}.lib has {len(extra)} pins not in nbis.lef, first {extra[0]}")

    # Clock periods of the model's constraints
    constraints = read(os.path.join(views, "model", f"nbis_{corner}.sdc"))
    if constraints is None:
        faults.append(f"missing model/nbis_{corner}.sdc")
        return faults
    for clock, expected in (("core_clk", period), ("fab_clk", FABRIC_PERIOD)):
        found = re.search(rf"^create_clock -name {clock} -period ([\d.]+)", constraints, re.M)
        if not found:
            faults.append(f"model/nbis_{corner}.sdc has no {clock}")
        elif abs(float(found.group(1)) - expected) > 5e-5:
            faults.append(f"model/nbis_{corner}.sdc times {clock} at {float(found.group(1)):g} ns, "
                          f"expected {expected:g} ns")
    print(f"timing views: {corner}, {len(pins)} pins, {voltage:.2f} V, {temperature:g} C, "
          f"core_clk read from model/nbis_{corner}.sdc")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="hand-off views folder")
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(CORNERS))
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    args = parser.parse_args()

    abstract = read(os.path.join(args.views, "nbis.lef"))
    if abstract is None:
        print(f"timing views: FAIL missing {args.views}/nbis.lef")
        return 1
    lef_pins = set(re.findall(r"^  PIN (\S+)", abstract, re.M))

    failed = 0
    for corner in args.corners:
        faults = check_corner(args.views, corner, args.period, lef_pins)
        for fault in faults:
            print(f"timing views: FAIL {fault}")
        if faults:
            failed += 1
        else:
            print(f"timing views: PASS {corner}")
    print(f"timing views: {len(args.corners) - failed} of {len(args.corners)} corners pass in {args.views}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

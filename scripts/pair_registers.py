#!/usr/bin/env python3
# Packed register names by element

import argparse
import re
import sys


# Name the bits NAME[k] of a packed register NAME[k / WIDTH][k % WIDTH] in a
# flat netlist, as the bits of an unpacked array of WIDTH-bit words are named,
# so that the register pairs by name with such an array. Every net and cell of
# that name is renamed.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--packed", required=True, help="NAME:WIDTH")
    parser.add_argument("--expect", type=int, required=True, help="flip-flops renamed")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    name, width = args.packed.split(":")
    width = int(width)
    text = open(args.netlist).read()
    bit = re.compile(rf"\\{re.escape(name)}\[(\d+)\](\S*)(?=\s)")

    def element(found):
        index = int(found.group(1))
        return f"\\{name}[{index // width}][{index % width}]{found.group(2)}"

    renamed = bit.sub(element, text)
    flops = re.findall(rf"^\s*sg13g2_\w*df\w*\s+\\{re.escape(name)}\[\d+\]\[\d+\]\S*\s*\(", renamed, re.M)
    if len(flops) != args.expect:
        sys.exit(f"pair_registers: FAIL {len(flops)} flip-flops of {name} renamed, expected {args.expect}")
    open(args.output, "w").write(renamed)
    print(f"pair_registers: {len(flops)} flip-flops {name}[k] paired as {name}[k / {width}][k % {width}]")


if __name__ == "__main__":
    main()

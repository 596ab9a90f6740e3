#!/usr/bin/env python3
"""Scan chain map for the shift testbench."""

import argparse
import sys


def read_chains(path):
    chains = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2],
                               "length": int(words[3]), "flops": []})
            else:
                # the layout database escapes brackets in instance names
                chains[-1]["flops"].append(line.replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain description written by the stitch stage")
    parser.add_argument("output", help="SystemVerilog file to write")
    parser.add_argument("--scope", default="scan_shift_tb.dut", help="path of the netlist")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        sys.exit("chain_map: chains are not numbered from 0 in order")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            sys.exit(f"chain_map: chain {chain['index']} claims {chain['length']} flops "
                     f"and lists {len(chain['flops'])}")
    longest = max(chain["length"] for chain in chains)

    lines = [
        "// Scan chains of the stitched netlist",
        "",
        "package scan_chain_pkg;",
        f"    localparam int CHAINS = {len(chains)};",
        f"    localparam int MAX_LENGTH = {longest};",
        "    localparam int LENGTH [CHAINS] = '{"
        + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "    localparam string CLOCK [CHAINS] = '{"
        + ", ".join(f'"{chain["clock"]}"' for chain in chains) + "};",
        "endpackage",
        "",
        "module scan_chain_probe (",
        "    output logic [scan_chain_pkg::MAX_LENGTH-1:0] state [scan_chain_pkg::CHAINS]",
        ");",
        "",
    ]
    for chain in chains:
        index = chain["index"]
        for position, name in enumerate(chain["flops"]):
            lines.append(f"    assign state[{index}][{position}] = {args.scope}.\\{name} .Q;")
        if chain["length"] < longest:
            lines.append(f"    assign state[{index}][{longest - 1}:{chain['length']}] = '0;")
    lines += ["", "endmodule", ""]

    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"chain_map: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
          f"longest {longest}, written to {args.output}")


if __name__ == "__main__":
    main()

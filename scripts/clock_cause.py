#!/usr/bin/env python3
"""Compare a layout's register clock arrivals at the tree stage with those on
the routed, extracted layout, and write the tables of the run record.

Reads the folders that flow/clock_arrivals.tcl writes (sinks, tree cells,
nets and gates) and the clock wire tables of scripts/clock_wires.py."""

import argparse
import csv
import os
import re
import statistics
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def read_rows(path):
    if not os.path.exists(path):
        sys.exit(f"clock cause: missing {path}")
    with open(path) as file:
        rows = list(csv.DictReader(file))
    if not rows:
        sys.exit(f"clock cause: no rows in {path}")
    return rows


class Snapshot:
    """One checkpoint's arrivals."""

    def __init__(self, folder):
        self.sinks = {row["pin"]: row for row in read_rows(os.path.join(folder, "sinks.csv"))}
        self.nets = {row["net"]: row for row in read_rows(os.path.join(folder, "nets.csv"))}
        self.cells = {row["output_net"]: row for row in read_rows(os.path.join(folder, "cells.csv"))}
        gates = os.path.join(folder, "gates.csv")
        self.gates = read_rows(gates) if os.path.getsize(gates) > 100 else []

    def registers(self, clock="core_clk"):
        """Register clock pins that the clock reaches: no memory, no closed spare."""
        return {pin: row for pin, row in self.sinks.items()
                if row["clock"] == clock and not row["master"].startswith("RM_") and row["slow_ns"]}

    def chain(self, net):
        nets = []
        while net in self.nets:
            nets.append(net)
            net = self.nets[net]["parent"]
        return nets

    def branch(self, pin):
        """The clock gate above a pin, 'spare' or 'free'."""
        for net in self.chain(self.sinks[pin]["net"]):
            if "lgcp" in self.nets[net]["master"]:
                return self.nets[net]["driver"].replace(".u_cell", "").replace("\\", "")
        return "spare" if pin.startswith("spare_") else "free"


def spread(values):
    return max(values) - min(values)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def spread_rows(label, snapshot):
    rows = []
    for clock in ("core_clk", "fab_clk"):
        registers = snapshot.registers(clock)
        for corner in ("slow", "fast"):
            times = [float(row[f"{corner}_ns"]) for row in registers.values() if row[f"{corner}_ns"]]
            rows.append([label, clock, corner, len(times), f"{min(times):.3f}", f"{statistics.mean(times):.3f}",
                         f"{max(times):.3f}", f"{spread(times):.3f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="heading, such as 'release 1.4, revision A'")
    parser.add_argument("--tree", required=True, help="arrivals at the tree stage")
    parser.add_argument("--routed", required=True, help="arrivals on the routed layout before the balance")
    parser.add_argument("--final", required=True, help="arrivals on the final layout")
    parser.add_argument("--global-route", dest="global_route", help="arrivals on the global routes")
    parser.add_argument("--older", help="arrivals on the final layout of the release before")
    parser.add_argument("--older-name", default="release 1.3")
    parser.add_argument("--wires", required=True, help="clock wires of the final layout")
    parser.add_argument("--older-wires", help="clock wires of the older final layout")
    parser.add_argument("--platform-rc", dest="platform_rc", help="the platform's wire values (setRC.tcl)")
    parser.add_argument("--cut-ohms", dest="cut_ohms", default="Via1_cuts=20,Via2_cuts=20,Via3_cuts=20,Via4_cuts=20,"
                        "TopVia1_cuts=4,TopVia2_cuts=2.2", help="each cut layer's resistance, as in the technology LEF")
    parser.add_argument("--signoff", help="sign-off timing folder of the final layout (timing/func)")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"clock cause: {args.name}")
    tree = Snapshot(args.tree)
    routed = Snapshot(args.routed)
    final = Snapshot(args.final)
    out = [args.name, "~" * len(args.name), ""]

    # Spread by checkpoint and corner
    rows = spread_rows("tree stage", tree)
    if args.global_route:
        rows += spread_rows("global route", Snapshot(args.global_route))
    rows += spread_rows("routed", routed) + spread_rows("final", final)
    if args.older:
        rows += spread_rows(f"{args.older_name} final", Snapshot(args.older))
    out += ["Register clock arrivals (ns):", "",
            table(["checkpoint", "clock", "corner", "pins", "first", "mean", "last", "spread"], rows)]

    # Move of each branch from the tree stage to the routed layout
    moves = {}
    tree_registers = tree.registers()
    for pin, row in routed.registers().items():
        if pin not in tree_registers:
            continue
        moves.setdefault(routed.branch(pin), []).append(
            [float(row[f"{corner}_ns"]) - float(tree_registers[pin][f"{corner}_ns"]) for corner in ("slow", "fast")]
            + [float(row["slow_ns"])])
    rows = []
    for branch, values in sorted(moves.items(), key=lambda item: statistics.mean(v[0] for v in item[1])):
        rows.append([branch, len(values), f"{statistics.mean(v[0] for v in values):+.3f}",
                     f"{statistics.mean(v[1] for v in values):+.3f}",
                     f"{min(v[2] for v in values):.3f}", f"{max(v[2] for v in values):.3f}"])
    print(f"clock cause: {len(moves)} branches")
    out += ["Move of each branch from the tree stage to the routed layout, core clock (ns):", "",
            table(["branch", "pins", "slow move", "fast move", "routed first", "routed last"], rows)]

    # Move by level, cell and wire apart
    levels = {}
    sinks_moved = []
    routed_registers = routed.registers()
    for pin in routed_registers:
        if pin not in tree_registers:
            continue
        paths = []
        for snapshot in (tree, routed):
            net = snapshot.sinks[pin]["net"]
            load = float(snapshot.sinks[pin]["slow_ns"])
            steps = []
            while net in snapshot.cells:
                cell = snapshot.cells[net]
                steps.append((int(cell["level"]), float(cell["slow_out_ns"]) - float(cell["slow_in_ns"]),
                              load - float(cell["slow_out_ns"]), net))
                load = float(cell["slow_in_ns"])
                net = cell["input_net"]
            paths.append(steps[::-1])
        for before, after in zip(*paths):
            entry = levels.setdefault(before[0], [[], []])
            entry[0].append(after[1] - before[1])
            entry[1].append(after[2] - before[2])
        moved = float(routed_registers[pin]["slow_ns"]) - float(tree_registers[pin]["slow_ns"])
        sinks_moved.append((moved, pin, [step[3] for step in paths[1]]))
    rows = [[level, len(cell), f"{statistics.mean(cell):+.4f}", f"{statistics.pstdev(cell):.4f}",
             f"{statistics.mean(wire):+.4f}", f"{statistics.pstdev(wire):.4f}"]
            for level, (cell, wire) in sorted(levels.items())]
    out += ["Move by tree level over every register path, slow corner (ns): the cell's delay and the wire's "
            "below it, mean and standard deviation:", "",
            table(["level", "paths", "cell mean", "cell sd", "wire mean", "wire sd"], rows)]

    # Sinks that moved most
    sinks_moved.sort(key=lambda item: -abs(item[0]))
    mean_move = statistics.mean(item[0] for item in sinks_moved)
    rows = []
    for moved, pin, nets in sinks_moved[:args.count]:
        rows.append([pin.replace("\\", ""), f"{moved:+.3f}", routed.branch(pin),
                     " ".join(net.replace("\\", "") for net in nets[2:6])])
    out += [f"The {args.count} register clock pins that moved most from the tree stage to the routed layout, "
            f"slow corner (mean move {mean_move:+.3f} ns), with the four nets below the root's two levels:", "",
            table(["pin", "move", "branch", "nets"], rows)]

    # Clock wire by layer
    rows = []
    for label, path in ((f"{args.older_name} final", args.older_wires), ("final", args.wires)):
        if not path:
            continue
        wires = read_rows(path)
        lengths = [sum(float(row[f"{layer}_um"]) for row in wires) for layer in LAYERS]
        ruled = sum(1 for row in wires if row["rule"])
        rows.append([label, len(wires), ruled, *[f"{length:.0f}" for length in lengths], f"{sum(lengths):.0f}"])
    out += ["Clock wire by layer (um):", "",
            table(["layout", "nets", "with a rule", *LAYERS, "total"], rows)]

    # Wire values per micron, the tree builder's against a fit to the extracted clock nets
    if args.platform_rc:
        estimate = {}
        with open(args.platform_rc) as file:
            for line in file:
                match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
                if match and match.group(1) in LAYERS:
                    estimate[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)) * 1e3)
                match = re.match(r"set_wire_rc -clock -resistance (\S+) -capacitance (\S+)", line)
                if match:
                    estimate["clock"] = (float(match.group(1)) * 1e3, float(match.group(2)) * 1e3)
        if not all(layer in estimate for layer in LAYERS + ["clock"]):
            sys.exit(f"clock cause: no layer or clock values in {args.platform_rc}")
        wires = read_rows(args.wires)
        cuts = {name[:-5]: float(value) for name, value in (pair.split("=") for pair in args.cut_ohms.split(","))}
        lengths = numpy.array([[float(row[f"{layer}_um"]) for layer in LAYERS] for row in wires])
        used = lengths.sum(axis=1) > 20.0
        caps = numpy.array([float(row["cap_ff"]) for row in wires])
        via_ohms = numpy.array([sum(float(row[key]) * cuts[key[:-5]] for key in row if key.endswith("_cuts"))
                                for row in wires])
        resistances = numpy.array([float(row["res_ohm"]) for row in wires]) - via_ohms
        with_stub = numpy.hstack([lengths, numpy.ones((len(wires), 1))])
        cap_fit = numpy.linalg.lstsq(with_stub[used], caps[used], rcond=None)[0]
        res_fit = numpy.linalg.lstsq(lengths[used], resistances[used], rcond=None)[0]
        rows = [[layer, f"{estimate[layer][0]:.2f}", f"{res_fit[index]:.2f}", f"{estimate[layer][1]:.3f}",
                 f"{cap_fit[index]:.3f}"] for index, layer in enumerate(LAYERS)]
        rows.append(["clock wires (set_wire_rc)", f"{estimate['clock'][0]:.2f}", "", f"{estimate['clock'][1]:.3f}", ""])
        rows.append(["each net's pins and stubs", "", "", "", f"{cap_fit[4]:.2f}"])
        share = via_ohms[used].sum() / (via_ohms[used].sum() + resistances[used].sum())
        out += [f"Wire values, the platform's against a least-squares fit to the {int(used.sum())} extracted "
                f"clock nets over 20 um of the final layout, in ohm and fF per um. The vias, at the technology "
                f"LEF's resistance, are taken off first, and they make {100 * share:.0f}% of the clock nets' "
                "resistance.", "",
                table(["layer", "platform R", "extracted R", "platform C", "extracted C"], rows)]

    # Gates
    if final.gates:
        rows = []
        for corner in ("slow", "fast"):
            delays = [float(g[f"{corner}_out_ns"]) - float(g[f"{corner}_in_ns"]) for g in final.gates
                      if g[f"{corner}_out_ns"] and g[f"{corner}_in_ns"]]
            rows.append([corner, len(delays), f"{min(delays):.3f}", f"{statistics.mean(delays):.3f}",
                         f"{max(delays):.3f}"])
        out += ["Clock gates on the final layout, clock pin to gated clock (ns):", "",
                table(["corner", "gates", "least", "mean", "most"], rows)]

        # Each gate's delay, its registers and their mean insertion delay
        registers = {}
        for clock in ("core_clk", "fab_clk"):
            for pin, row in final.registers(clock).items():
                registers.setdefault(final.branch(pin), []).append(row)
        rows = []
        for gate in sorted(final.gates, key=lambda g: g["gate"]):
            if gate["master"] != "sg13g2_slgcp_1":
                continue
            name = gate["gate"].replace(".u_cell", "").replace("\\", "")
            below = registers.get(name, [])
            if not below:
                sys.exit(f"clock cause: no registers found behind gate {name}")
            rows.append([name, gate["clock"], len(below),
                         f"{float(gate['slow_out_ns']) - float(gate['slow_in_ns']):.3f}",
                         f"{float(gate['fast_out_ns']) - float(gate['fast_in_ns']):.3f}",
                         f"{statistics.mean(float(r['slow_ns']) for r in below):.3f}",
                         f"{statistics.mean(float(r['fast_ns']) for r in below):.3f}"])
        out += ["Each clock gate on the final layout: its registers, its own delay and the mean insertion "
                "delay at its registers (ns):", "",
                table(["gate", "clock", "registers", "delay slow", "delay fast", "insertion slow",
                       "insertion fast"], rows)]

    # What sign-off reads
    if args.signoff:
        rows = []
        for corner in sorted(os.listdir(args.signoff)):
            path = os.path.join(args.signoff, corner, "sta.tsv")
            if not os.path.exists(path):
                sys.exit(f"clock cause: missing {path}")
            sinks = {}
            with open(path) as file:
                for line in file:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] == "sink":
                        sinks.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
            for clock, values in sorted(sinks.items()):
                values.sort()
                first, last = values[0], values[-1]
                kinds = []
                for _, pin in (first, last):
                    key = pin.replace("\\", "")
                    match = [p for p in final.sinks if p.replace("\\", "") == key]
                    kinds.append(final.branch(match[0]) if match else "not in the tree walk")
                rows.append([corner, clock, len(values), f"{last[0] - first[0]:.3f}",
                             f"{first[1]} ({kinds[0]})", f"{last[1]} ({kinds[1]})"])
        out += ["Register clock spread in sign-off (ns), with the earliest and latest pin and its branch:", "",
                table(["corner", "clock", "pins", "spread", "earliest", "latest"], rows)]

    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"clock cause: written {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Before-and-after table of releases from their sign-off runs

Each release is given as LABEL=SIGNOFF_FOLDER,ARRIVALS_FOLDER[,GATING_CSV]:
the whole sign-off run's folder (report.json and timing/func/*/sta.tsv),
the clock arrivals of its final layout with their clock wires
(flow/clock_arrivals.tcl, scripts/clock_wires.py) and, for a gated release,
its gating checks (flow/gating_slack.tcl)."""

import argparse
import csv
import json
import os
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def need(path):
    if not os.path.exists(path):
        sys.exit(f"release compare: missing {path}")
    return path


def sign_off(folder):
    report = json.load(open(need(os.path.join(folder, "report.json"))))
    sinks = {}
    for corner in CORNERS:
        rows = {}
        with open(need(os.path.join(folder, "timing", "func", corner, "sta.tsv"))) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink":
                    rows.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
        if not rows:
            sys.exit(f"release compare: no sink rows in {folder} at {corner}")
        sinks[corner] = {clock: sorted(values) for clock, values in rows.items()}
    return report, sinks


def figure(report, key, digits=3, sign=False):
    if key not in report["figures"]:
        sys.exit(f"release compare: no figure {key} in {report['name']}")
    value = report["figures"][key]
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def check(report, name):
    if name not in report["checks"]:
        sys.exit(f"release compare: no check {name} in {report['name']}")
    return report["checks"][name]["status"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("releases", nargs="+", help="LABEL=SIGNOFF_FOLDER,ARRIVALS_FOLDER[,GATING_CSV]")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = []
    for entry in args.releases:
        label, paths = entry.split("=", 1)
        parts = paths.split(",")
        report, sinks = sign_off(parts[0])
        cells = list(csv.DictReader(open(need(os.path.join(parts[1], "cells.csv")))))
        wires = list(csv.DictReader(open(need(os.path.join(parts[1], "wires.csv")))))
        gating = list(csv.DictReader(open(need(parts[2])))) if len(parts) > 2 else []
        columns.append((label, report, sinks, cells, wires, gating))
        print(f"release compare: {label} from {parts[0]}")

    rows = []

    def add(name, values):
        rows.append([name] + values)

    add("verdict", [report["verdict"].replace("SIGNOFF ", "") for _, report, *_ in columns])
    add("clock_skew_ns", [figure(report, "clock_skew_ns") for _, report, *_ in columns])
    for clock in ("core_clk", "fab_clk"):
        for corner in CORNERS:
            add(f"{clock} spread, {corner.split('_')[0]}",
                [f"{values[-1][0] - values[0][0]:.3f}" for values in
                 (sinks[corner][clock] for _, _, sinks, *_ in columns)])
    for clock in ("core_clk",):
        add(f"{clock} earliest, slow", [sinks["slow_1p08V_125C"][clock][0][1] for _, _, sinks, *_ in columns])
        add(f"{clock} latest, slow", [sinks["slow_1p08V_125C"][clock][-1][1] for _, _, sinks, *_ in columns])
    add("clock latency, slow (ns)", [figure(report, "clock_latency_ns") for _, report, *_ in columns])
    add("power on the workload (mW)", [figure(report, "power_mw", 2) for _, report, *_ in columns])
    for key, name in (("clock_power_mw", "clock network"), ("sequential_power_mw", "sequential"),
                      ("combinational_power_mw", "combinational"), ("macro_power_mw", "memories")):
        add(f"{name} (mW)", [figure(report, key, 2) for _, report, *_ in columns])
    for layer in LAYERS:
        add(f"clock wire, {layer} (um)", [f"{sum(float(r[f'{layer}_um']) for r in wires):.0f}"
                                         for *_, wires, _ in columns])
    add("clock nets with the spacing rule", [f"{sum(1 for r in wires if r['rule'])} of {len(wires)}"
                                             for *_, wires, _ in columns])
    add("clock tree cells", [str(sum(1 for c in cells if c["master"] not in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")))
                             for _, _, _, cells, _, _ in columns])
    for mode in ("func", "shift"):
        for corner in CORNERS:
            add(f"setup {mode} {corner.split('_')[0]} (ns)",
                [figure(report, f"setup_slack_{mode}_{corner}_ns", 3, True) for _, report, *_ in columns])
            add(f"hold {mode} {corner.split('_')[0]} (ns)",
                [figure(report, f"hold_slack_{mode}_{corner}_ns", 3, True) for _, report, *_ in columns])
    add("gating setup slow / hold fast (ns)",
        [f"{min(float(g['setup_slow_ns']) for g in gating):+.3f} / {min(float(g['hold_fast_ns']) for g in gating):+.3f}"
         if gating else "no gates" for *_, gating in columns])
    add("static IR drop (%)", [figure(report, "ir_drop_pct", 4) for _, report, *_ in columns])
    add("DRC, LVS, antennas", [", ".join(check(report, name) for name in ("drc", "lvs", "antenna"))
                               for _, report, *_ in columns])

    header = ["figure"] + [label for label, *_ in columns]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [args.title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"release compare: written {args.out}")


if __name__ == "__main__":
    main()

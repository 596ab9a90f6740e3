#!/usr/bin/env python3
# Scenario table of a sign-off run

import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"scenario table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"scenario table: {message}", file=sys.stderr, flush=True)


def load_report(folder):
    path = f"{folder}/report.json"
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    return report


# Find the scenarios from the per-scenario slack figures
def scenarios(report):
    found = []
    for key in report["figures"]:
        match = re.match(r"setup_slack_([a-z0-9]+)_(\w+?)_ns$", key)
        if match:
            found.append((match.group(1), match.group(2)))
    if not found:
        fail(f"{report['name']} has no per-scenario slack figures")
    modes = []
    for mode, _ in found:
        if mode not in modes:
            modes.append(mode)
    order = {"slow": 0, "typ": 1, "fast": 2}
    return sorted(found, key=lambda s: (modes.index(s[0]), order.get(s[1].split("_")[0], 3), s[1]))


def figure(report, key):
    if key not in report["figures"]:
        fail(f"{report['name']} has no figure {key}")
    return float(report["figures"][key])


def items(report, check):
    if check not in report["checks"]:
        fail(f"{report['name']} has no check '{check}'")
    return {item["name"]: item["text"] for item in report["checks"][check]["items"]}


# Extraction of each corner, as the corners check states it
def extraction(report, corner):
    text = items(report, "corners").get(f"files/{corner}")
    if text is None:
        fail(f"{report['name']}: the corners check names no files for {corner}")
    match = re.search(r"a (\w+) corner with (\w+) RC", text)
    if not match:
        fail(f"{report['name']}: can't read the extraction of {corner} from '{text}'")
    return f"{match.group(2)} RC"


# Read the endpoint slacks and the port delays of one scenario
def timing(folder, mode, corner):
    base = f"{folder}/timing/{mode}/{corner}"
    inputs, outputs = set(), set()
    try:
        for line in open(f"{base}/effective.sdc"):
            match = re.match(r"set_(input|output)_delay .*\[get_ports \{(.+)\}\]\s*$", line)
            if match:
                (inputs if match.group(1) == "input" else outputs).add(match.group(2))
    except OSError as error:
        fail(f"can't read {base}/effective.sdc: {error}")
    slacks = []
    try:
        for line in open(f"{base}/sta.tsv"):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                slacks.append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
    except (OSError, IndexError, ValueError) as error:
        fail(f"can't read the slacks of {base}/sta.tsv: {error}")
    if not slacks:
        fail(f"{base}/sta.tsv holds no endpoint slack")
    return slacks, inputs, outputs


def worst(values):
    return min(values) if values else None


# Worst value against its limit, from an electrical item
def electrical(report, kind, mode, corner):
    text = items(report, "electrical").get(f"{kind}/{mode}/{corner}")
    if text is None:
        fail(f"{report['name']}: no {kind} item for {mode} {corner}")
    match = re.search(r"worst (\S+) ([\d.]+) ?(\w*) \(at most ([\d.]+)\)", text)
    if not match:
        fail(f"{report['name']}: can't read '{text}'")
    return float(match.group(2)), float(match.group(4)), match.group(3), match.group(1)


def port_skew(report, mode, corner):
    largest = None
    for name, text in items(report, "clocks").items():
        if not name.startswith(f"port_skew/{mode}/{corner}/"):
            continue
        match = re.match(r"([\d.]+) ns \(at most ([\d.]+)\)", text)
        if not match:
            fail(f"{report['name']}: can't read '{text}'")
        value = (float(match.group(1)), float(match.group(2)), name.split("/")[-1])
        if largest is None or value[0] / value[1] > largest[0] / largest[1]:
            largest = value
    return largest


def measure(folder, report):
    rows = []
    for mode, corner in scenarios(report):
        progress(f"{report['name']}: {mode} {corner}")
        slacks, inputs, outputs = timing(folder, mode, corner)
        ends = {"max": {}, "min": {}}
        for side, kind, slack, end, _ in slacks:
            ends[side][end] = min(slack, ends[side].get(end, slack))
        row = {
            "ends": ends,
            "mode": mode,
            "corner": corner,
            "extraction": extraction(report, corner),
            "setup": figure(report, f"setup_slack_{mode}_{corner}_ns"),
            "tns": sum(min(0.0, slack) for slack in ends["max"].values()),
            "hold": figure(report, f"hold_slack_{mode}_{corner}_ns"),
            "input_setup": worst([s for side, kind, s, _, start in slacks if side == "max" and kind == "setup" and start in inputs]),
            "output_setup": worst([s for side, kind, s, end, _ in slacks if kind == "output setup" and end in outputs]),
            "port_hold": worst([s for side, kind, s, end, start in slacks
                                if (kind == "hold" and start in inputs) or (kind == "output hold" and end in outputs)]),
            "slew": electrical(report, "slew", mode, corner),
            "capacitance": electrical(report, "capacitance", mode, corner),
            "port_skew": port_skew(report, mode, corner),
        }
        for key in ("input_setup", "output_setup", "port_hold", "port_skew"):
            if row[key] is None:
                fail(f"{report['name']}: no {key.replace('_', ' ')} in {mode} {corner}")
        rows.append(row)
    return rows


def short(row):
    return f"{row['mode']} {row['corner'].split('_')[0]}"


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(c).ljust(w) for c, w in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return "\n".join(out)


# Name the scenario that binds a figure, with any that tie within a picosecond
def dominant(rows, key, lowest=True):
    value = (lambda r: r[key]) if lowest else (lambda r: -r[key][0] / r[key][1])
    best = min(value(r) for r in rows)
    tied = [short(r) for r in rows if abs(value(r) - best) < (0.001 if lowest else 1e-6)]
    return ", ".join(tied), next(r for r in rows if abs(value(r) - best) < (0.001 if lowest else 1e-6))


# Slack of the flow's own final report against sign-off's, same scenario
def flow_difference(runs, paths):
    header = ["scenario", "check"]
    for _, report, _ in runs:
        header += [f"{report['name']} flow", f"{report['name']} sign-off", f"{report['name']} difference"]
    metrics = []
    for path in paths:
        values = {}
        try:
            for line in open(path):
                parts = line.split()
                if len(parts) == 2:
                    values[parts[0]] = parts[1]
        except OSError as error:
            fail(f"can't read {path}: {error}")
        metrics.append(values)
    lines = []
    largest = (0.0, "")
    mode = runs[0][2][0]["mode"]
    for corner in ("slow", "fast"):
        for check, key in (("setup", "setup"), ("hold", "hold")):
            line = [f"{mode} {corner}", check]
            for (_, report, rows), values in zip(runs, metrics):
                name = f"{corner}_worst_{key}_ns"
                if name not in values:
                    fail(f"{report['name']}: the flow's metrics have no {name}")
                row = next((r for r in rows if r["mode"] == mode and r["corner"].startswith(corner)), None)
                if row is None:
                    fail(f"{report['name']} times no {mode} {corner} scenario")
                difference = float(values[name]) - row[key]
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{report['name']} {mode} {corner} {check}")
                line += [f"{float(values[name]):+.3f}", f"{row[key]:+.3f}", f"{difference:+.3f}"]
            lines.append(line)
    return table(header, lines) + f"\n\nLargest difference: {largest[0]:+.3f} ns ({largest[1]}), flow less sign-off."


# Endpoints that each left-out scenario owns against the kept ones
# An endpoint is owned where the scenario's slack is more than a picosecond
# below the least slack of every kept scenario at that endpoint.
def ownership(runs, kept):
    header = ["left out", "check"]
    for _, report, _ in runs:
        header += [f"{report['name']} owned", f"{report['name']} below kept", f"{report['name']} least slack"]
    lines = []
    for index, row in enumerate(runs[0][2]):
        if f"{row['mode']}:{row['corner'].split('_')[0]}" in kept:
            continue
        for side, label in (("max", "setup"), ("min", "hold")):
            line = [short(row), label]
            for _, report, rows in runs:
                chosen = [r for r in rows if f"{r['mode']}:{r['corner'].split('_')[0]}" in kept]
                if len(chosen) != len(kept):
                    fail(f"{report['name']}: the kept scenarios {' '.join(kept)} are not all timed")
                owned = []
                for end, slack in rows[index]["ends"][side].items():
                    others = [r["ends"][side][end] for r in chosen if end in r["ends"][side]]
                    excess = (min(others) - slack) if others else float("inf")
                    if excess > 0.001:
                        owned.append((excess, slack))
                if owned:
                    largest = max(e for e, _ in owned)
                    line += [f"{len(owned):,}", "only here" if largest == float("inf") else f"{largest:.3f}",
                             f"{min(s for _, s in owned):+.3f}"]
                else:
                    line += ["0", "none", "none"]
            lines.append(line)
    return table(header, lines)


def main():
    parser = argparse.ArgumentParser(description="Print the scenario table of sign-off runs as reStructuredText")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with report.json")
    parser.add_argument("--flow", nargs="+", metavar="METRICS",
                        help="the flow's final metrics of each run, in the same order, timed in the first mode")
    parser.add_argument("--kept", nargs="+", metavar="MODE:CORNER",
                        help="scenarios that the flow repairs against, such as func:slow func:fast")
    args = parser.parse_args()

    runs = []
    for folder in args.runs:
        report = load_report(folder)
        runs.append((folder, report, measure(folder, report)))
    keys = [[(r["mode"], r["corner"]) for r in rows] for _, _, rows in runs]
    if any(k != keys[0] for k in keys):
        fail("the runs do not time the same scenarios")

    print(".. Generated by scripts/scenario_table.py from the sign-off runs "
          + ", ".join(f"{os.path.basename(os.path.normpath(folder))} ({report['name']}, {report['verdict']})"
                      for folder, report, _ in runs) + ".")
    print()
    header = ["mode", "corner", "extraction"]
    for _, report, _ in runs:
        label = report["name"]
        header += [f"{label} setup", f"{label} TNS", f"{label} hold"]
    lines = []
    for index, (mode, corner) in enumerate(keys[0]):
        line = [mode, corner, runs[0][2][index]["extraction"]]
        for _, _, rows in runs:
            row = rows[index]
            line += [f"{row['setup']:+.3f}", f"{row['tns']:.3f}", f"{row['hold']:+.3f}"]
        lines.append(line)
    print(table(header, lines))
    print()

    header = ["figure"]
    for _, report, _ in runs:
        header += [f"{report['name']} scenario", f"{report['name']} worst"]
    lines = []
    figures = [
        ("setup slack (ns)", "setup", True, lambda r: f"{r['setup']:+.3f}"),
        ("hold slack (ns)", "hold", True, lambda r: f"{r['hold']:+.3f}"),
        ("slew", "slew", False, lambda r: f"{r['slew'][0]:g} of {r['slew'][1]:g} {r['slew'][2]}"),
        ("capacitance", "capacitance", False,
         lambda r: f"{r['capacitance'][0]:g} of {r['capacitance'][1]:g} {r['capacitance'][2]}"),
        ("input port setup slack (ns)", "input_setup", True, lambda r: f"{r['input_setup']:+.3f}"),
        ("output port setup slack (ns)", "output_setup", True, lambda r: f"{r['output_setup']:+.3f}"),
        ("port hold slack (ns)", "port_hold", True, lambda r: f"{r['port_hold']:+.3f}"),
        ("port register skew (ns)", "port_skew", False,
         lambda r: f"{r['port_skew'][0]:.3f} of {r['port_skew'][1]:g} ({r['port_skew'][2]})"),
    ]
    for label, key, lowest, show in figures:
        line = [label]
        for _, _, rows in runs:
            names, row = dominant(rows, key, lowest)
            line += [names, show(row)]
        lines.append(line)
    print(table(header, lines))
    if args.flow:
        if len(args.flow) != len(runs):
            fail("give one metrics file for each run")
        print()
        print(flow_difference(runs, args.flow))
    if args.kept:
        print()
        print(ownership(runs, args.kept))
    progress(f"{len(keys[0])} scenarios in {len(runs)} runs")


if __name__ == "__main__":
    main()

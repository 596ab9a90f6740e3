#!/usr/bin/env python3
"""Power by operating state, as CSV and reStructuredText tables"""

import argparse
import csv
import sys
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro", "total"]
MIN_ANNOTATED = 95.0


def read_result(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line '{line}'")
        figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--label", required=True)
    parser.add_argument("--signoff", type=Path, help="CSV of sign-off figures (name, figure, value)")
    parser.add_argument("--signoff-run", help="sign-off run whose power the workload must meet")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent")
    parser.add_argument("states", nargs="+")
    args = parser.parse_args()

    # Collect each state's figures and check its annotation
    rows = []
    failed = []
    for state in args.states:
        result = args.dir / f"{state}.result"
        window = args.dir / f"{state}.window"
        if not result.is_file() or not window.is_file():
            print(f"state power: FAIL {state} has no result")
            failed.append(state)
            continue
        try:
            figures = read_result(result)
            annotated = int(figures["annotated_pins"])
            unannotated = int(figures["unannotated_pins"])
            begin_ps, end_ps = (int(word) for word in window.read_text().split())
            row = {group: float(figures[f"{group}_mw"]) for group in GROUPS}
        except (KeyError, ValueError) as error:
            print(f"state power: FAIL {state}: {error}")
            failed.append(state)
            continue
        share = 100.0 * annotated / (annotated + unannotated) if annotated + unannotated else 0.0
        row.update(state=state, annotated_pct=share, pins=annotated + unannotated,
                   window_ns=(end_ps - begin_ps) / 1000.0)
        if share < MIN_ANNOTATED:
            print(f"state power: FAIL {state} annotates {share:.1f}% of {row['pins']} pins, below {MIN_ANNOTATED:.0f}%")
            failed.append(state)
        rows.append(row)

    # Write the CSV
    columns = ["state"] + [f"{group}_mw" for group in GROUPS] + ["annotated_pct", "window_ns"]
    with open(args.dir / "states.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(columns)
        for row in rows:
            writer.writerow([row["state"]] + [f"{row[group]:.3f}" for group in GROUPS]
                            + [f"{row['annotated_pct']:.1f}", f"{row['window_ns']:.1f}"])

    # Write the reStructuredText table
    header = ["state", "clock", "sequential", "combinational", "macro", "total", "annotated", "window"]
    lines = [[row["state"]] + [f"{row[group]:.2f}" for group in GROUPS]
             + [f"{row['annotated_pct']:.1f} %", f"{row['window_ns'] / 1000.0:.2f} us"] for row in rows]
    widths = [max(len(text) for text in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    title = f"Power by operating state, {args.label}"
    text = [title, "=" * len(title), "",
            "Power is in mW at the typical corner (1.20 V, 25 C), from the final netlist with its",
            "nominal parasitics and the activity of a gate-level simulation of each state's window.",
            "", *table, ""]
    if failed:
        text += [f"These states failed and have no valid figures: {', '.join(failed)}.", ""]
    (args.dir / "states.rst").write_text("\n".join(text))

    for line in table:
        print(line)

    # Hold the workload to sign-off's power
    if args.signoff_run:
        if not compare_signoff(args, rows):
            failed.append("workload")
    elif "workload" in args.states:
        print("state power: workload not compared with sign-off, no sign-off run given")

    print(f"state power: {len(args.states) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def compare_signoff(args, rows):
    workload = [row for row in rows if row["state"] == "workload"]
    if not workload:
        print("state power: FAIL no workload result to compare with sign-off")
        return False
    reference = None
    if args.signoff and args.signoff.is_file():
        with open(args.signoff, newline="") as table:
            for record in csv.DictReader(table):
                if record["name"] == args.signoff_run and record["figure"] == "power_mw":
                    reference = float(record["value"])
    if reference is None:
        print(f"state power: FAIL no power_mw of {args.signoff_run} in {args.signoff}")
        return False
    total = workload[0]["total"]
    difference = 100.0 * (total - reference) / reference
    verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
    print(f"state power: {verdict} workload {total:.2f} mW against {reference:.2f} mW of {args.signoff_run}, "
          f"{difference:+.2f}% (tolerance {args.tolerance:g}%)")
    return verdict == "PASS"


if __name__ == "__main__":
    sys.exit(main())

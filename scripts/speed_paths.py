#!/usr/bin/env python3
"""Release 2.0 path report"""

import argparse
import csv
import json
import math
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

REVISIONS = ("reva", "revb")
REVISION_NAMES = {"reva": "revision A", "revb": "revision B"}
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
GOAL = 0.2
UNITS = ("u_notch_bank", "u_detector", "u_cir_accum", "u_regenerator", "u_sample_in", "u_cdc", "u_regs", "top")
CLASSES = ("ports", "crossings", "memory read", "memory inputs", "read-add-write", "FFT butterfly",
           "canceller update", "notch products", "other")
MACRO_MASTERS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                 "RM_IHPSG13_2P_512x32_c2_bm_bist")
PORT_GROUPS = (
    ("adc_inputs", "``adc_*`` inputs"),
    ("cor_inputs", "``cor_*`` inputs"),
    ("cor_outputs", "``cor_*`` outputs"),
    ("ahb_inputs", "``ahb_*`` inputs"),
    ("ahb_outputs", "``ahb_*`` outputs"),
    ("irq", "``irq``"),
    ("fab_rst_n", "``fab_rst_n``"),
    ("core_rst_n", "``core_rst_n``"),
)
SUMMARY_KEYS = ("mode", "corner", "layout", "core_period_ns", "worst_setup_ns", "worst_hold_ns", "tns_setup_ns")

# Register rules of the read-add-write loops
CAPTURE = re.compile(r"^u_(cir[0-3]|psd)\.[ab]_rdata(\[|\$|$)")
WRITTEN_BACK = re.compile(r"^(u_cir_accum\.cir_b_wdata|u_detector\.u_power\.total)(\[|\$|$)")
UPDATE_END = re.compile(r"^u_notch_bank\.g_notch\[\d+\]\.u_channel\.(amp|minus_im|sum|difference|new_amp)(\[|\$|$)")
UPDATE_START = re.compile(r"^u_notch_bank\.g_notch\[\d+\]\.u_channel\.(mu_symbol|error_re|error_im)(\[|\$|$)")


class ReportError(Exception):
    pass


failures = []


def fail(message):
    failures.append(message)
    print(f"speed paths report: FAIL {message}", flush=True)


def instance_name(name):
    """Flat instance name of a timing point, with hierarchy written as dots"""
    return name.replace("\\", "").replace("/", ".")


def register_base(name):
    """Register name without its bit, copy or cell suffix"""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def read_checks(path):
    """Checks of one report_checks JSON file, after the timer's warnings"""
    if not path.exists():
        raise ReportError(f"{path}: missing")
    text = path.read_text()
    start = text.find("{")
    if start < 0:
        raise ReportError(f"{path}: no JSON object")
    try:
        data = json.loads(text[start:])
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: not readable: {error}") from None
    if not isinstance(data, dict) or not isinstance(data.get("checks"), list):
        raise ReportError(f"{path}: no list of checks")
    return data["checks"]


def number(value, where):
    try:
        result = float(value)
    except (TypeError, ValueError):
        raise ReportError(f"{where}: {value!r} is not a number") from None
    if not math.isfinite(result):
        raise ReportError(f"{where}: {value!r} is not finite")
    return result


class TimedPath:
    """One checked path, in ns"""

    def __init__(self, check, where, buffers, ideal):
        self.slack = number(check.get("slack"), f"{where} slack") * 1e9
        self.arrival = number(check.get("data_arrival_time"), f"{where} arrival") * 1e9
        self.start = check.get("startpoint", "")
        self.end = check.get("endpoint", "")
        self.start_clock = check.get("source_clock", "")
        self.end_clock = check.get("target_clock", "")
        self.group = check.get("path_group", "")
        points = check.get("source_path") or []
        if not points or not self.end:
            raise ReportError(f"{where}: path to {self.end or '?'} has no data points")
        clock_points = check.get("source_clock_path") or []
        first, last = points[0], points[-1]
        self.start_port = first.get("instance", "") == ""
        self.end_port = last.get("instance", "") == ""
        self.start_instance = instance_name(first.get("instance", "")) or self.start
        self.end_instance = instance_name(last.get("instance", "")) or self.end
        self.start_macro = first.get("cell") in MACRO_MASTERS
        self.end_macro = last.get("cell") in MACRO_MASTERS

        # Split the arrival into clock, launch, cells and wires
        # An ideal clock arrives at its edge, whatever the clock points show.
        launch_at = clock_points[-1]["arrival"] * 1e9 if clock_points and not ideal else 0.0
        self.clock = launch_at if clock_points else first["arrival"] * 1e9
        launch = first["arrival"] * 1e9 - launch_at if clock_points else 0.0
        self.memory = launch if self.start_macro else 0.0
        self.cell = 0.0 if self.start_macro else launch
        self.wire = 0.0
        for before, point in zip(points, points[1:]):
            step = (point["arrival"] - before["arrival"]) * 1e9
            if point.get("instance") and point.get("instance") == before.get("instance"):
                self.cell += step
            else:
                self.wire += step

        # Count the cells between the start and the end
        seen = []
        for point in points[1:-1]:
            name = point.get("instance", "")
            if name and name not in seen and name != first.get("instance") and name != last.get("instance"):
                seen.append(name)
        cells = {point.get("instance"): point.get("cell") for point in points}
        self.buffers = sum(1 for name in seen if cells[name] in buffers)
        self.logic = len(seen) - self.buffers

    def unit(self):
        name = self.start_instance if self.end_port and not self.start_port else self.end_instance
        head = name.split(".")[0]
        return head if head in UNITS else "top"

    def path_class(self):
        if self.start_port or self.end_port:
            return "ports"
        clocks = {self.start_clock, self.end_clock}
        if clocks == {"core_clk", "fab_clk"}:
            return "crossings"
        if self.start_macro:
            return "memory read"
        if self.end_macro:
            return "memory inputs"
        if CAPTURE.match(self.start_instance) and WRITTEN_BACK.match(self.end_instance):
            return "read-add-write"
        if self.start_instance.startswith("u_detector.u_butterfly.") or self.end_instance.startswith(
                "u_detector.u_butterfly."):
            return "FFT butterfly"
        if UPDATE_END.match(self.end_instance) or UPDATE_START.match(self.start_instance):
            return "canceller update"
        if ".u_product." in self.end_instance:
            return "notch products"
        return "other"


def endpoints(checks, where, buffers, ideal=False):
    """Worst path of each endpoint"""
    found = {}
    for index, check in enumerate(checks):
        path = TimedPath(check, f"{where} check {index}", buffers, ideal)
        if path.end not in found or path.slack < found[path.end].slack:
            found[path.end] = path
    return sorted(found.values(), key=lambda path: path.slack)


def read_run(folder, buffers_needed=True):
    """Figures of one timer run"""
    if not (folder / "done").exists():
        raise ReportError(f"{folder}: the run did not finish")
    log = folder / "run.log"
    if not log.exists() or "speed paths: finished" not in log.read_text():
        raise ReportError(f"{log}: no finished line")
    summary = {}
    with open(folder / "summary.csv") as file:
        for row in csv.DictReader(file):
            summary[row["key"]] = row["value"]
    for key in SUMMARY_KEYS:
        if key not in summary:
            raise ReportError(f"{folder}/summary.csv: no {key}")
    for key in ("core_period_ns", "worst_setup_ns", "worst_hold_ns", "tns_setup_ns"):
        summary[key] = number(summary[key], f"{folder}/summary.csv {key}")
    buffers = set((folder / "buffers.txt").read_text().split())
    if buffers_needed and not buffers:
        raise ReportError(f"{folder}/buffers.txt: no buffer or inverter")
    run = {"summary": summary, "buffers": buffers, "folder": folder}
    ideal = summary["layout"] != "1"
    run["setup"] = endpoints(read_checks(folder / "setup.json"), f"{folder}/setup.json", buffers, ideal)
    run["hold"] = endpoints(read_checks(folder / "hold.json"), f"{folder}/hold.json", buffers, ideal)
    run["worst"] = endpoints(read_checks(folder / "worst.json"), f"{folder}/worst.json", buffers, ideal)[:20]
    if len(run["worst"]) < 20:
        raise ReportError(f"{folder}/worst.json: {len(run['worst'])} paths, not 20")

    # Check the endpoint list against the timer's own totals
    failing = [path for path in run["setup"] if path.slack < 0]
    tns = sum(path.slack for path in failing)
    if abs(tns - summary["tns_setup_ns"]) > 0.001 * max(1.0, abs(tns)):
        raise ReportError(f"{folder}: endpoint TNS {tns:.4f} ns against the timer's {summary['tns_setup_ns']:.4f} ns")
    if run["setup"] and abs(run["setup"][0].slack - summary["worst_setup_ns"]) > 0.0005:
        raise ReportError(f"{folder}: worst endpoint {run['setup'][0].slack:.4f} ns against the timer's "
                          f"{summary['worst_setup_ns']:.4f} ns")

    # Read the port groups, memories and gates of a layout
    run["ports"] = {}
    run["memories"] = {}
    run["gates"] = []
    run["clocks"] = {}
    if summary["layout"] != "1":
        return run
    for group, _ in PORT_GROUPS:
        paths = endpoints(read_checks(folder / f"port_{group}.json"), f"{folder}/port_{group}.json", buffers)
        if not paths:
            raise ReportError(f"{folder}/port_{group}.json: no path")
        run["ports"][group] = paths[0]
    for file in sorted(folder.glob("memory_read_*.json")):
        macro = file.stem[len("memory_read_"):]
        reads = endpoints(read_checks(file), str(file), buffers)
        inputs = endpoints(read_checks(folder / f"memory_input_{macro}.json"), f"memory_input_{macro}.json", buffers)
        if not reads or not inputs:
            raise ReportError(f"{folder}: no read or input path at {macro}")
        run["memories"][macro] = (reads[0], inputs[0])
    if len(run["memories"]) != 8:
        raise ReportError(f"{folder}: {len(run['memories'])} memories, not 8")
    with open(folder / "gates.csv") as file:
        for row in csv.DictReader(file):
            run["gates"].append((row["gate"], number(row["setup_ns"], f"{row['gate']} setup"),
                                 number(row["hold_ns"], f"{row['gate']} hold")))
    if not run["gates"]:
        raise ReportError(f"{folder}/gates.csv: no clock gate")
    with open(folder / "clocks.csv") as file:
        for row in csv.DictReader(file):
            run["clocks"][row["pin"]] = (number(row["arrival_ns"], row["pin"]),
                                         number(row["register_mean_ns"], row["pin"]))
    if len(run["clocks"]) != 15:
        raise ReportError(f"{folder}/clocks.csv: {len(run['clocks'])} memory clock pins, not 15")
    return run


def table(headers, rows):
    """reStructuredText simple table"""
    if not rows:
        raise ReportError(f"table {headers[0]!r} has no row")
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def ns(value):
    return f"{value:+.3f}"


def write_csv(path, headers, rows):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(headers)
        writer.writerows(rows)


def group_rows(paths):
    """Count, worst slack and TNS by unit and by class"""
    rows = {}
    for kind, key in (("unit", lambda path: path.unit()), ("class", lambda path: path.path_class())):
        groups = defaultdict(list)
        for path in paths:
            groups[key(path)].append(path)
        names = UNITS if kind == "unit" else CLASSES
        rows[kind] = []
        for name in names:
            members = groups.get(name, [])
            failing = [path for path in members if path.slack < 0]
            rows[kind].append([name, len(failing), len(members),
                               ns(min(path.slack for path in members)) if members else "none",
                               f"{sum(path.slack for path in failing):.3f}"])
    return rows


def others(paths):
    """Register names of the paths of class other"""
    names = Counter()
    for path in paths:
        if path.path_class() == "other":
            names[f"{register_base(path.start_instance)} to {register_base(path.end_instance)}"] += 1
    return names


def worst_rows(run):
    rows = []
    for index, path in enumerate(run["worst"], 1):
        arrival = path.arrival if path.arrival > 0 else 1.0
        rows.append([index, path.start, path.end, ns(path.slack), path.logic, path.buffers,
                     f"{path.clock:.3f}", f"{100 * path.cell / arrival:.0f}%", f"{100 * path.wire / arrival:.0f}%",
                     f"{100 * path.memory / arrival:.0f}%"])
    return rows


WORST_HEADERS = ["rank", "startpoint", "endpoint", "slack (ns)", "logic cells", "buffers and inverters",
                 "launch clock (ns)", "cell", "wire", "memory"]
GROUP_HEADERS = ["failing", "below +0.2 ns", "worst slack (ns)", "TNS (ns)"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, type=Path)
    parser.add_argument("--period", required=True)
    parser.add_argument("--rated", required=True)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    period, rated = arguments.period, arguments.rated
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Read every run
    runs = {}
    names = [f"{revision}-{mode}-{corner}-{period}" for revision in REVISIONS for mode in MODES for corner in CORNERS]
    names += [f"{revision}-func-slow-{rated}" for revision in REVISIONS] + [f"synth-func-slow-{period}"]
    for name in names:
        try:
            runs[name] = read_run(arguments.runs / name)
            print(f"speed paths report: read {name}", flush=True)
        except (ReportError, OSError, KeyError) as error:
            fail(str(error))
    if failures:
        print(f"speed paths report: {len(failures)} failed, no report written")
        return 1

    text = []
    title = f"Release 2.0 paths at {period} ns"
    text += [title, "=" * len(title), ""]
    text.append(
        f"Release 2.0 is a speed grade of nbis at 137.28 MHz, so the core clock period is {period} ns instead of the "
        f"rated {rated} ns. The slow corner, the 240 ps setup uncertainty, the 5% OCV derates, the port budgets, the "
        f"fabric clock (13.0208 ns) and scan shift stay as rated. This report times release 1.5's routed layouts "
        f"of both revisions, with the extracted parasitics of their sign-off runs at each corner, and release 1.4's "
        f"synthesized netlist, which release 1.5 lays out, at the new period. You can rebuild it with "
        f"``make r20-paths``, and ``make r20-paths-fault`` shows that a crashed run and a missing figure fail it.")
    text.append("")
    text.append(
        "The layouts are timed as sign-off times them: one mode and corner a run, propagated clocks, on-chip "
        "variation, recovery and gated-clock checks, with the constraints read after the parasitics. Every slack "
        "is in ns, and an endpoint counts once, with its worst path. Release 1.5's layouts were built for "
        f"{rated} ns, so nothing here has been repaired for the new period.")
    text.append("")

    # Sum up the main figures
    for revision in REVISIONS:
        run = runs[f"{revision}-func-slow-{period}"]
        failing = [path for path in run["setup"] if path.slack < 0]
        units = Counter(path.unit() for path in failing)
        classes = defaultdict(float)
        for path in failing:
            classes[path.path_class()] += path.slack
        ranked = sorted(classes.items(), key=lambda item: item[1])
        reads = min((reads for reads, _ in run["memories"].values()), key=lambda path: path.slack)
        inputs = min((into for _, into in run["memories"].values()), key=lambda path: path.slack)
        sentence = (f"At {period} ns {REVISION_NAMES[revision]} reads {ns(run['summary']['worst_setup_ns'])} ns "
                    f"at the slow corner in func, with {len(failing)} failing endpoints (TNS "
                    f"{run['summary']['tns_setup_ns']:.3f} ns) and {len(run['setup'])} below +0.2 ns.")
        if failing:
            sentence += (" The failing endpoints lie in " + ", ".join(f"``{unit}`` ({count})" for unit, count in
                                                                     units.most_common())
                         + ", and by TNS the classes are " + ", ".join(f"{name} ({total:.3f} ns)" for name, total
                                                                       in ranked) + ".")
        sentence += (f" The worst memory read keeps {ns(reads.slack)} ns (``{reads.start}``) and the worst memory "
                     f"input {ns(inputs.slack)} ns (``{inputs.end}``).")
        text += [sentence, ""]

    # Setup by mode and corner
    text += ["Setup", "-----", ""]
    setup_rows = []
    report_rows = []
    for revision in REVISIONS:
        for mode in MODES:
            for corner in CORNERS:
                run = runs[f"{revision}-{mode}-{corner}-{period}"]
                failing = [path for path in run["setup"] if path.slack < 0]
                below = len(run["setup"])
                summary = run["summary"]
                setup_rows.append([revision, mode, corner, f"{summary['worst_setup_ns']:.4f}",
                                   f"{summary['tns_setup_ns']:.4f}", len(failing), below])
                report_rows.append([REVISION_NAMES[revision], mode, corner, ns(summary["worst_setup_ns"]),
                                    f"{summary['tns_setup_ns']:.3f}", len(failing),
                                    below if (mode, corner) == ("func", "slow") else f"({below})"])
    write_csv(arguments.out / "setup.csv",
              ["revision", "mode", "corner", "worst_ns", "tns_ns", "failing", "below_goal"], setup_rows)
    text.append(
        f"Setup at {period} ns, by mode and corner. The last column counts the endpoints below +0.2 ns, the "
        "speed grade's setup goal, which applies at the slow corner in func. The figures in parentheses are given "
        "for comparison only. The shift mode runs at 40 ns and does not depend on the core period.")
    text.append("")
    text.append(table(["revision", "mode", "corner", "worst slack (ns)", "TNS (ns)", "failing endpoints",
                       "below +0.2 ns"], report_rows))
    rated_rows = []
    for revision in REVISIONS:
        run = runs[f"{revision}-func-slow-{rated}"]
        rated_rows.append([REVISION_NAMES[revision], ns(run["summary"]["worst_setup_ns"]),
                           f"{run['summary']['tns_setup_ns']:.3f}", len(run["setup"])])
    text.append(f"At the rated {rated} ns the same layouts read, at the slow corner in func:")
    text.append("")
    text.append(table(["revision", "worst slack (ns)", "TNS (ns)", "below +0.2 ns"], rated_rows))

    # Groups of the endpoints below the goal
    text += ["Endpoints by unit and class", "---------------------------", ""]
    text.append(
        "The endpoints below +0.2 ns at the slow corner in func are grouped by unit and by path class. The "
        "failing column counts those below zero, and TNS sums their slack. The rules are these:")
    text.append("")
    text += [
        "* Unit: the top-level instance of the endpoint, or of the startpoint where the endpoint is an output "
        "port. The memories and their read capture registers (``u_cir0`` to ``u_cir3``, ``u_fft0``, ``u_fft1``, "
        "``u_psd`` and ``u_snap``) and the cells that the flow placed at the top count as top.",
        "* Class: the first rule that a path meets, in the order of the table.",
        "* Ports: a port at either end.",
        "* Crossings: launched on one of ``core_clk`` and ``fab_clk`` and captured on the other.",
        "* Memory read: the startpoint is a memory macro's output.",
        "* Memory inputs: the endpoint is a memory macro's input pin.",
        "* Read-add-write: from a memory read capture register (``u_cirN.a_rdata``, ``u_psd.a_rdata`` or "
        "``u_psd.b_rdata``) into ``u_cir_accum.cir_b_wdata`` or ``u_detector.u_power.total``. In the CIR "
        "accumulator each lane adds the sample to the tap that port A read and registers the sum in "
        "``cir_b_wdata``, which port B writes back. In the power spectrum ``total`` holds the read bin plus the "
        "new power and is written back through port B. A read capture register that feeds any other register, "
        "such as the lane saturation flags, falls to the later rules.",
        "* FFT butterfly: either end inside ``u_detector.u_butterfly``.",
        "* Canceller update: an endpoint ``amp``, ``minus_im``, ``sum``, ``difference`` or ``new_amp`` of "
        "``u_notch_bank.g_notch[N].u_channel``, or a startpoint ``mu_symbol``, ``error_re`` or ``error_im`` there.",
        "* Notch products: an endpoint inside a lane product (``u_product``).",
        "* Other: the rest, listed below the table with their registers.",
        "",
    ]
    group_csv = []
    for revision in REVISIONS:
        paths = runs[f"{revision}-func-slow-{period}"]["setup"]
        rows = group_rows(paths)
        for kind in ("unit", "class"):
            text.append(f"{REVISION_NAMES[revision][0].upper() + REVISION_NAMES[revision][1:]}, by {kind}:")
            text.append("")
            text.append(table([kind] + GROUP_HEADERS, rows[kind]))
            group_csv += [[revision, kind] + row for row in rows[kind]]
        listed = others(paths)
        if listed:
            text.append(f"Paths of class other in {REVISION_NAMES[revision]}:")
            text.append("")
            text.append(table(["start to end", "endpoints"], [[f"``{name}``", count]
                                                              for name, count in listed.most_common()]))
    write_csv(arguments.out / "endpoints.csv",
              ["revision", "endpoint", "startpoint", "slack_ns", "unit", "class", "start_clock", "end_clock"],
              [[revision, path.end, path.start, f"{path.slack:.4f}", path.unit(), path.path_class(),
                path.start_clock, path.end_clock]
               for revision in REVISIONS for path in runs[f"{revision}-func-slow-{period}"]["setup"]]
              + [["synth", path.end, path.start, f"{path.slack:.4f}", path.unit(), path.path_class(),
                  path.start_clock, path.end_clock] for path in runs[f"synth-func-slow-{period}"]["setup"]])

    # The worst paths
    text += ["Worst paths", "-----------", ""]
    text.append(
        "The 20 worst endpoints at the slow corner in func. The logic cells and the buffers and inverters are "
        "those between the start and the end. The launch clock is the clock arrival at the launching register or "
        "memory, or the input delay of a port. The shares are of the data arrival, so with the launch clock they "
        "make up the whole. A register's clock-to-output counts as cell delay, and a memory's clock-to-output "
        "as memory delay. The wire share is the RC delay from each driver to its load pin, while the load that "
        "a net puts on its driver counts in the driver's cell delay.")
    text.append("")
    worst_csv = []
    for revision in REVISIONS:
        run = runs[f"{revision}-func-slow-{period}"]
        text.append(f"{REVISION_NAMES[revision][0].upper() + REVISION_NAMES[revision][1:]}:")
        text.append("")
        text.append(table(WORST_HEADERS, [[row[0], f"``{row[1]}``", f"``{row[2]}``"] + row[3:]
                                          for row in worst_rows(run)]))
        worst_csv += [[revision, path.start, path.end, f"{path.slack:.4f}", path.logic, path.buffers,
                       f"{path.arrival:.4f}", f"{path.clock:.4f}", f"{path.cell:.4f}", f"{path.wire:.4f}",
                       f"{path.memory:.4f}", path.unit(), path.path_class()] for path in run["worst"]]

    # Memories
    text += ["Memory lead", "-----------", ""]
    text.append(
        "The memory clock pins run ahead of the register mean, so that the read data reaches its capture flops "
        "in time. The lead is the register mean minus the memory clock pin's arrival (each the mean of the early "
        "and late rising arrival) at the slow corner, and it does not depend on the period. The read slack is "
        "the worst path from a macro output to a register, and the input slack the worst path into a macro "
        f"input, both at the slow corner in func, at {period} ns and at the rated {rated} ns.")
    text.append("")
    memory_csv = []
    for revision in REVISIONS:
        run = runs[f"{revision}-func-slow-{period}"]
        rated_run = runs[f"{revision}-func-slow-{rated}"]
        rows = []
        for macro in sorted(run["memories"]):
            leads = []
            for pin, (arrival, mean) in sorted(run["clocks"].items()):
                if pin.startswith(macro + "/"):
                    leads.append(f"{mean - arrival:.3f} ({pin.split('/')[-1][0]})")
                    memory_csv.append([revision, pin, f"{arrival:.4f}", f"{mean:.4f}", f"{mean - arrival:.4f}"])
            if not leads:
                raise ReportError(f"{revision}: no clock pin arrival at {macro}")
            read, into = run["memories"][macro]
            rated_read, rated_into = rated_run["memories"][macro]
            rows.append([f"``{macro}``", ", ".join(leads), ns(read.slack), ns(into.slack), ns(rated_read.slack),
                         ns(rated_into.slack)])
        text.append(f"{REVISION_NAMES[revision][0].upper() + REVISION_NAMES[revision][1:]}:")
        text.append("")
        text.append(table(["memory", "lead (ns)", f"read {period}", f"input {period}", f"read {rated}",
                           f"input {rated}"], rows))
        memory_csv += [[revision, f"{macro} read", "", "", "", f"{run['memories'][macro][0].slack:.4f}",
                        f"{rated_run['memories'][macro][0].slack:.4f}", run["memories"][macro][0].end]
                       for macro in sorted(run["memories"])]
        memory_csv += [[revision, f"{macro} input", "", "", "", f"{run['memories'][macro][1].slack:.4f}",
                        f"{rated_run['memories'][macro][1].slack:.4f}", run["memories"][macro][1].end]
                       for macro in sorted(run["memories"])]
    write_csv(arguments.out / "memories.csv",
              ["revision", "pin_or_path", "arrival_ns", "register_mean_ns", "lead_ns", f"slack_{period}_ns",
               f"slack_{rated}_ns", "endpoint"],
              [row + [""] * (8 - len(row)) for row in memory_csv])

    # Hold, gates and ports
    text += ["Hold, clock gates and port budgets", "----------------------------------", ""]
    hold_rows = []
    hold_csv = []
    for revision in REVISIONS:
        for mode in MODES:
            for corner in CORNERS:
                run = runs[f"{revision}-{mode}-{corner}-{period}"]
                count = sum(1 for path in run["hold"] if path.slack < 0)
                hold_rows.append([REVISION_NAMES[revision], mode, corner, ns(run["summary"]["worst_hold_ns"]), count])
                hold_csv.append([revision, mode, corner, f"{run['summary']['worst_hold_ns']:.4f}", count])
    write_csv(arguments.out / "hold.csv", ["revision", "mode", "corner", "worst_ns", "below_zero"], hold_csv)
    text.append(f"Hold at {period} ns. The period moves no hold check, so these are the rated layouts' figures.")
    text.append("")
    text.append(table(["revision", "mode", "corner", "worst hold slack (ns)", "endpoints below 0"], hold_rows))

    gate_rows = []
    gate_csv = []
    for revision in REVISIONS:
        slow = runs[f"{revision}-func-slow-{period}"]["gates"]
        fast = runs[f"{revision}-func-fast-{period}"]["gates"]
        setup = min(slow, key=lambda gate: gate[1])
        hold = min(fast, key=lambda gate: gate[2])
        gate_rows.append([REVISION_NAMES[revision], len(slow), ns(setup[1]), f"``{setup[0]}``", ns(hold[2]),
                          f"``{hold[0]}``"])
        gate_csv += [[revision, name, f"{setup_ns:.4f}", f"{hold_ns:.4f}"] for (name, setup_ns, _), (_, _, hold_ns)
                     in zip(sorted(slow), sorted(fast))]
    write_csv(arguments.out / "gates.csv", ["revision", "gate", "setup_slow_ns", "hold_fast_ns"], gate_csv)
    text.append(
        "The clock gating checks are the setup at the slow corner and the hold at the fast corner on each "
        f"functional gate's enable (``GATE`` of ``sg13g2_slgcp_1``), in func at {period} ns, worst over the gates:")
    text.append("")
    text.append(table(["revision", "gates", "setup slow (ns)", "at", "hold fast (ns)", "at"], gate_rows))

    port_rows = []
    port_csv = []
    for group, label in PORT_GROUPS:
        row = [label]
        for revision in REVISIONS:
            path = runs[f"{revision}-func-slow-{period}"]["ports"][group]
            row.append(ns(path.slack))
            port_csv.append([revision, group, f"{path.slack:.4f}", path.start, path.end])
        port_rows.append(row)
    write_csv(arguments.out / "ports.csv", ["revision", "group", "slack_ns", "startpoint", "endpoint"], port_csv)
    text.append(
        f"The worst setup slack of each port group at the slow corner in func, at {period} ns. The budgets in ns "
        "stay as rated, so the core clock's port paths lose the whole change of period, and the fabric ports "
        "none. ``core_rst_n`` is bound to one core period.")
    text.append("")
    text.append(table(["port group", "revision A (ns)", "revision B (ns)"], port_rows))

    # The synthesized netlist
    synth = runs[f"synth-func-slow-{period}"]
    text += ["Synthesized netlist", "-------------------", ""]
    failing = [path for path in synth["setup"] if path.slack < 0]
    text.append(
        f"Release 1.4's synthesized netlist at {period} ns and the slow corner in func, with ideal clocks, no "
        "parasitics and no wire load model, so wire delay is zero and the figures give the logic alone. Worst "
        f"slack is {ns(synth['summary']['worst_setup_ns'])} ns and TNS {synth['summary']['tns_setup_ns']:.3f} ns, "
        f"with {len(failing)} failing endpoints and {len(synth['setup'])} below +0.2 ns. The groups follow the "
        "rules above.")
    text.append("")
    rows = group_rows(synth["setup"])
    for kind in ("unit", "class"):
        text.append(f"By {kind}:")
        text.append("")
        text.append(table([kind] + GROUP_HEADERS, rows[kind]))
        group_csv += [["synth", kind] + row for row in rows[kind]]
    listed = others(synth["setup"])
    if listed:
        text.append("Paths of class other:")
        text.append("")
        text.append(table(["start to end", "endpoints"], [[f"``{name}``", count]
                                                          for name, count in listed.most_common()]))
    write_csv(arguments.out / "groups.csv",
              ["revision", "kind", "group", "failing", "below_goal", "worst_ns", "tns_ns"], group_csv)
    text.append("The 20 worst endpoints. With no wires, the wire share is zero and the launch clock is ideal:")
    text.append("")
    text.append(table(WORST_HEADERS, [[row[0], f"``{row[1]}``", f"``{row[2]}``"] + row[3:]
                                      for row in worst_rows(synth)]))
    worst_csv += [["synth", path.start, path.end, f"{path.slack:.4f}", path.logic, path.buffers,
                   f"{path.arrival:.4f}", f"{path.clock:.4f}", f"{path.cell:.4f}", f"{path.wire:.4f}",
                   f"{path.memory:.4f}", path.unit(), path.path_class()] for path in synth["worst"]]
    write_csv(arguments.out / "worst_paths.csv",
              ["revision", "startpoint", "endpoint", "slack_ns", "logic_cells", "buffers_inverters", "arrival_ns",
               "launch_clock_ns", "cell_ns", "wire_ns", "memory_ns", "unit", "class"], worst_csv)

    # What was run
    text += ["Runs", "----", ""]
    text.append(
        f"The report rests on {len(runs)} timer runs, each of which finished: both revisions in func and shift at "
        f"the three corners at {period} ns, both in func at the slow corner at {rated} ns, and the synthesized "
        "netlist. The layouts are the sign-off runs' databases, timed with the Liberty files that those runs read "
        "(the 512x64 memory's corrected copy among them). Each run's endpoint list is held to the timer's own "
        "worst slack and TNS before it is used.")
    text.append("")
    text.append(
        "Not checked: the layouts were not repaired or rebuilt for the new period. The gating checks were taken "
        "only as setup at the slow corner and hold at the fast one. The synthesized netlist has no clock tree, so "
        "its memory paths lack the lead that the layouts give them, and its recovery checks were skipped, because "
        "its reset is one unbuffered net that only the layout buffers. Its hold figures are not reported.")
    text.append("")

    wrapped = []
    for block in text:
        if block.startswith("* "):
            wrapped.append(textwrap.fill(block, 110, subsequent_indent="  ", break_long_words=False, break_on_hyphens=False))
        elif block and "\n" not in block and not block.startswith(("=", "-")) and len(block) > 110:
            wrapped.append(textwrap.fill(block, 110, break_long_words=False, break_on_hyphens=False))
        else:
            wrapped.append(block)
    report = "\n".join(wrapped)
    for line in report.splitlines():
        if "nan" in line.split() or "None" in line:
            fail(f"report line without a figure: {line}")
    if failures:
        return 1
    (arguments.out / "report.rst").write_text(report)
    print(f"speed paths report: written {arguments.out / 'report.rst'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        fail(str(error))
        sys.exit(1)

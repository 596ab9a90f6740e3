#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
MACRO_LEF = os.path.join(KIT, "sg13g2_sram", "lef")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")

# Utilization targets in percent, and the tolerance either side
UTILIZATION = {"reva": 50.0, "revb": 55.0}
UTILIZATION_1_2 = {"reva": 50.0, "revb": 55.5}
UTILIZATION_TOLERANCE = 3.0

# Memory roles and the edge that their pins must face
FACING = {
    "u_snap": "south", "u_fft0": "south", "u_fft1": "south",
    "u_psd": "north", "u_cir0": "north", "u_cir2": "north",
    "u_cir1": "south", "u_cir3": "south",
}

# Pin edges and ranges in microns of revision A
PIN_EDGES = [
    ("west", r"^(adc_.*|core_clk|core_rst_n)$", 300.0, 680.0),
    ("east", r"^cor_.*$", 200.0, 700.0),
    ("north", r"^(ahb_.*|irq|fab_clk|fab_rst_n)$", 2300.0, 2620.0),
    ("south", r"^scan_.*$", None, None),
]
SOUTH_CLEARANCE = 105.0
TOP_SIGNAL_LAYER = "Metal5"
TRACK_PITCH_Y = 0.42
STRAP_LAYER = "TopMetal1"


class Results:
    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.skipped = 0
        self.pending = pending

    def check(self, key, ok, detail):
        if ok:
            self.passed += 1
            print(f"PASS {key}: {detail}")
        elif key in self.pending:
            self.skipped += 1
            print(f"PENDING {key}: {detail} ({self.pending[key]})")
        else:
            self.failed += 1
            print(f"FAIL {key}: {detail}")

    def skip(self, key, detail):
        self.skipped += 1
        print(f"SKIP {key}: {detail}")


def read_lef_sizes(paths):
    """Size and signal-pin boxes of every macro in the LEF files."""
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
            boxes = []
            for name, pin in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                if re.search(r"USE (POWER|GROUND)", pin):
                    continue
                for rect in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin):
                    boxes.append(tuple(float(value) for value in rect))
            pins[macro] = boxes
    return sizes, pins


def read_def(path):
    """Die, rows, components, pins and the units of a DEF file."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for x, y, orient, nx, ny, sx, sy in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append((int(x), int(y), int(nx) * int(sx) if int(nx) > 1 else int(sx), int(ny)))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        tokens = entry.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        master = tokens[2]
        status = None
        location = None
        orient = None
        halo = None
        for i, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[i + 1] == "(":
                status = token
                location = (int(tokens[i + 2]), int(tokens[i + 3]))
                orient = tokens[i + 5]
            if token == "HALO":
                values = [tok for tok in tokens[i + 1:i + 6] if re.match(r"^-?\d+$", tok)]
                halo = tuple(int(value) for value in values[:4])
        components[name] = {"master": master, "status": status, "location": location,
                            "orient": orient, "halo": halo}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in re.split(r"\n\s*- ", "\n" + section.group(1)):
        head = re.match(r"\s*(\S+)\s+\+ NET", entry)
        if not head:
            continue
        layer = re.search(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        special = "+ SPECIAL" in entry or re.search(r"\+ USE (POWER|GROUND)", entry)
        pins[head.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(v) for v in layer.groups()[1:]) if layer else None,
            "location": (int(place.group(1)), int(place.group(2))) if place else None,
            "special": bool(special),
        }
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins}


def read_lef_directions(paths):
    """Signal pin directions of every macro in the LEF files."""
    directions = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = {}
            for name, pin in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin)
                if direction and not re.search(r"USE (POWER|GROUND)", pin):
                    pins[name] = direction.group(1)
            directions[macro] = pins
    return directions


def read_nets(path):
    """Instance and pin pairs of every net in a DEF file, ports as PIN."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    nets = {}
    for entry in section.group(1).split(";"):
        connections = entry.split(" + ")[0]
        head = re.match(r"\s*-\s+(\S+)", connections)
        if not head:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections[head.end():])
        nets[head.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in terms]
    return nets


def read_chain_list(path):
    """Chains written by the stitch stage, each with its clock, length and flops."""
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(words[0].replace("\\", ""))
    return chains


def trace_scan_chains(def_file, chain_file, comps, directions):
    """Trace every chain from scan_in to scan_out and hold it to the scan plan."""
    nets = read_nets(def_file)
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net
    problems = []

    # Classify the cells
    # A repeater is any cell with one signal input and one output, and an
    # inverter among them flips the shifted data, which the test patterns must
    # then allow for.
    repeaters = {}
    for master, pins in directions.items():
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            repeaters[master] = (inputs[0], outputs[0], "_inv_" in master)
    scan_flops = {name for name, comp in comps.items() if "SCD" in directions.get(comp["master"], {})}

    # Find the scan inputs and scan outputs that a net reaches through repeaters
    def reached(start):
        found = []
        pending = [(start, 0, 0)]
        seen = set()
        while pending:
            net, buffers, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((pin, buffers, inverters))
                    continue
                if pin == "SCD" and inst in scan_flops:
                    found.append((inst, buffers, inverters))
                    continue
                repeater = repeaters.get(comps.get(inst, {}).get("master"))
                if repeater and pin == repeater[0] and (inst, repeater[1]) in net_of:
                    pending.append((net_of[(inst, repeater[1])], buffers + (not repeater[2]), inverters + repeater[2]))
        return found

    # Find the clock port behind a flop through repeaters
    clock_of_net = {}

    def clock_port(flop):
        start = net_of.get((flop, "CLK"))
        if start not in clock_of_net:
            net = start
            clock = None
            for _ in range(64):
                driver = next(((inst, pin) for inst, pin in nets.get(net, []) if inst == "PIN" or
                               directions.get(comps.get(inst, {}).get("master"), {}).get(pin) == "OUTPUT"), None)
                if driver is None:
                    break
                if driver[0] == "PIN":
                    clock = driver[1]
                    break
                repeater = repeaters.get(comps[driver[0]]["master"])
                if repeater is None and driver[1] == "GCLK":
                    repeater = ("CLK", "GCLK", False)
                if repeater is None:
                    break
                net = net_of.get((driver[0], repeater[0]))
            clock_of_net[start] = clock
        return clock_of_net[start]

    # Trace each chain from its scan_in port
    ports = {pin for terms in nets.values() for inst, pin in terms if inst == "PIN"}
    count = len([port for port in ports if port.startswith("scan_in[")])
    outputs = len([port for port in ports if port.startswith("scan_out[")])
    if count != 8 or outputs != 8:
        problems.append(f"{count} scan_in and {outputs} scan_out ports, planned 8 each")
    chain_of = {}
    traced = []
    for index in range(count):
        order = []
        buffers = 0
        inverters = 0
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        end = None
        while net is not None:
            found = reached(net)
            if len(found) != 1:
                last = order[-1] if order else f"scan_in[{index}]"
                problems.append(f"chain {index}: {last} reaches {len(found)} scan inputs and ports "
                                f"({', '.join(name for name, _, _ in found[:3])})")
                break
            name, hop_buffers, hop_inverters = found[0]
            buffers += hop_buffers
            inverters += hop_inverters
            if name.startswith("scan_out["):
                end = name
                break
            if name in chain_of:
                problems.append(f"chain {index} reaches {name} of chain {chain_of[name]} again")
                break
            chain_of[name] = index
            order.append(name)
            net = net_of.get((name, "Q"))
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end or 'no port'}, not scan_out[{index}]")
        clocks = sorted({str(clock_port(flop)) for flop in order})
        print(f"chain {index}: {len(order)} flops on {', '.join(clocks) or 'no clock'}, "
              f"{buffers} buffers and {inverters} inverters between the ports, ends at {end}")
        traced.append({"index": index, "flops": order, "clocks": clocks})

    # Check the chains against the scan plan
    missed = sorted(scan_flops - set(chain_of))
    if missed:
        problems.append(f"{len(missed)} of {len(scan_flops)} scan flops on no chain, among them "
                        f"{', '.join(missed[:3])}")
    lengths = {}
    for chain in traced:
        want = "fab_clk" if chain["index"] == 7 else "core_clk"
        if chain["clocks"] != [want]:
            problems.append(f"chain {chain['index']} holds flops of {', '.join(chain['clocks']) or 'no clock'}, "
                            f"planned {want}")
        lengths.setdefault(want, []).append(len(chain["flops"]))
        last = chain["flops"][-1] if chain["flops"] else ""
        if re.search(r"(^|\.)first(\$|$)", last):
            problems.append(f"chain {chain['index']} ends on synchronizer stage {last}")
    for clock, values in sorted(lengths.items()):
        if max(values) - min(values) > 1:
            problems.append(f"{clock} chains from {min(values)} to {max(values)} flops")

    # Compare with the stitch stage's list
    if not os.path.exists(chain_file):
        problems.append(f"no chain list {chain_file}")
    else:
        listed = read_chain_list(chain_file)
        if [chain["index"] for chain in listed] != [chain["index"] for chain in traced]:
            problems.append(f"{os.path.basename(chain_file)} lists chains "
                            f"{[chain['index'] for chain in listed]}, the layout has {count}")
        for chain, found in zip(listed, traced):
            if chain["length"] != len(chain["flops"]):
                problems.append(f"{os.path.basename(chain_file)} gives chain {chain['index']} "
                                f"{chain['length']} flops and lists {len(chain['flops'])}")
            if [chain["clock"]] != found["clocks"]:
                problems.append(f"{os.path.basename(chain_file)} gives chain {chain['index']} "
                                f"{chain['clock']}, the layout {', '.join(found['clocks'])}")
            if chain["flops"] != found["flops"]:
                position = next((i for i, (a, b) in enumerate(zip(chain["flops"], found["flops"])) if a != b),
                                min(len(chain["flops"]), len(found["flops"])))
                problems.append(f"chain {chain['index']} differs from {os.path.basename(chain_file)} "
                                f"at flop {position}")

    summary = (f"{len(traced)} chains trace from scan_in to scan_out through {len(chain_of)} of "
               f"{len(scan_flops)} scan flops, " +
               ", ".join(f"{clock} {min(values)} to {max(values)} flops" for clock, values in sorted(lengths.items())) +
               f", none ends on a synchronizer's first stage, same as {os.path.basename(chain_file)}")
    return problems, summary


def placed_box(comp, size, units):
    """Placed box of a component in database units."""
    width, height = (round(v * units) for v in size)
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = comp["location"]
    return (x, y, x + width, y + height)


def pin_facing(comp, master_pins, size):
    """Edge of the placed memory that holds its signal pins."""
    height = size[1]
    low = sum(1 for box in master_pins if box[1] < height - box[3])
    high = len(master_pins) - low
    edge = "south" if low > high else "north"
    if comp["orient"] in ("FS", "S"):
        edge = "north" if edge == "south" else "south"
    return edge


def read_tcl_values(paths):
    """Plain 'set name value' and 'set name {list}' lines of the flow's scripts."""
    values = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        text = open(path).read()
        for name, value in re.findall(r"^\s*set (\w+) ([\w.\-]+)\s*$", text, re.M):
            values.setdefault(name, value)
        for match in re.finditer(r"^\s*set (\w+) \{", text, re.M):
            depth = 0
            for end in range(match.end() - 1, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if not depth:
                    values.setdefault(match.group(1), text[match.end():end])
                    break
    return values


def tcl_words(text):
    """Top-level words of a Tcl list, braces stripped."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise ValueError(f"unbalanced braces in '{text.strip()[:40]}'")
    if word:
        words.append(word)
    return words


def read_pending(path):
    pending = {}
    if path and os.path.exists(path):
        for line in open(path):
            fields = line.split(None, 1)
            if fields and not line.startswith("#") and ":" not in fields[0]:
                pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return pending


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    x, y = pin["location"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def read_lef_pin_centres(paths, masters):
    """Centre of every signal pin's shapes, per macro, in microns of the unplaced macro."""
    centres = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if macro not in masters:
                continue
            pins = {}
            for name, pin in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                rects = [tuple(float(value) for value in rect) for rect in
                         re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin)]
                if rects:
                    pins[name] = (sum(r[0] + r[2] for r in rects) / (2 * len(rects)),
                                  sum(r[1] + r[3] for r in rects) / (2 * len(rects)))
            centres[macro] = pins
    return centres


def placed_point(comp, size, point, units):
    """A point of the unplaced macro, in database units of the placed one."""
    width, height = (round(v * units) for v in size)
    px, py = (round(v * units) for v in point)
    x, y = comp["location"]
    return {
        "N": (x + px, y + py), "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py), "FS": (x + px, y + height - py),
        "W": (x + height - py, y + px), "E": (x + py, y + width - px),
        "FW": (x + py, y + px), "FE": (x + height - py, y + width - px),
    }[comp["orient"]]


def read_straps(path, layer):
    """Upright stripes of every special net on one layer: net -> [(x, bottom, top)]."""
    text = open(path).read()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        return None
    straps = {}
    net = None
    for line in section.group(1).splitlines():
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            net = head.group(1)
            straps.setdefault(net, [])
        wire = re.search(rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s.*?\+ SHAPE STRIPE\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
        if net is None or not wire or not int(wire.group(1)):
            continue
        x0, y0 = int(wire.group(2)), int(wire.group(3))
        x1 = x0 if wire.group(4) == "*" else int(wire.group(4))
        y1 = y0 if wire.group(5) == "*" else int(wire.group(5))
        if x0 == x1:
            straps[net].append((x0, min(y0, y1), max(y0, y1)))
    return straps


def row_reach(start, end, straps):
    """Farthest distance from a point of [start, end] to the nearest strap."""
    if not straps:
        return math.inf
    xs = sorted(straps)
    worst = max(min(abs(start - x) for x in xs), min(abs(end - x) for x in xs))
    for left, right in zip(xs, xs[1:]):
        middle = (left + right) / 2
        if start <= middle <= end:
            worst = max(worst, (right - left) / 2)
    return worst


def spare_coverage(rows, centres, row_height, step):
    """Farthest row point from every cluster centre: (distance, x, y, cluster)."""
    worst = (0.0, None, None, None)
    order = sorted(centres.items(), key=lambda item: item[1][0])
    for x, y, length, _ in rows:
        middle = y + row_height / 2
        points = list(range(x, x + length, step)) + [x + length]

        # Sweep from each side, so a point meets only the best cluster behind it
        nearest = [(math.inf, None)] * len(points)
        for reverse in (False, True):
            best = (math.inf, None)
            clusters = list(reversed(order)) if reverse else order
            indices = range(len(points) - 1, -1, -1) if reverse else range(len(points))
            position = 0
            for index in indices:
                point = points[index]
                while position < len(clusters) and (clusters[position][1][0] >= point if reverse
                                                    else clusters[position][1][0] <= point):
                    name, (cx, cy) = clusters[position]
                    key = abs(middle - cy) + (cx if reverse else -cx)
                    best = min(best, (key, name))
                    position += 1
                distance = best[0] + (-point if reverse else point)
                if distance < nearest[index][0]:
                    nearest[index] = (distance, best[1])
        for point, (distance, name) in zip(points, nearest):
            if distance > worst[0]:
                worst = (distance, point, middle, name)
    return worst


def check_release_1_2(results, args, layout, sizes, core, zones):
    """Spare clusters, shared ties and edge straps of release 1.2."""
    units = layout["units"]
    comps = layout["components"]
    row_height = round(3.78 * units)
    paths = [os.path.join(args.settings, name) for name in ("release_1_2.tcl", "pdn.tcl")]
    settings = read_tcl_values(paths)
    wanted = ("spare_cells", "spare_ties", "spare_bound", "tie_fanout", "tie_bound",
              "top1_pitch", "edge_strap_inset")
    missing = [name for name in wanted if name not in settings]
    if missing:
        for key in ("floorplan-spares", "floorplan-spare-coverage", "floorplan-ties", "floorplan-straps"):
            results.check(key, False, f"{', '.join(missing)} not set in {' or '.join(paths)}")
        return
    spare_cells = dict(zip(*[iter(tcl_words(settings["spare_cells"]))] * 2))
    spare_ties = {tie: tcl_words(loads) for tie, loads in zip(*[iter(tcl_words(settings["spare_ties"]))] * 2)}

    # Release 1.4 adds a clock gate to each cluster, in front of the flop
    if args.release in ("1.4", "1.5", "2.0"):
        path = os.path.join(args.settings, "release_1_4.tcl")
        with open(path) as handle:
            text = handle.read()
        for kind, master in re.findall(r"^lappend spare_cells (\w+) (\S+)$", text, re.M):
            spare_cells[kind] = master
        for tie, load in re.findall(r"^dict lappend spare_ties (\w+) (\S+)$", text, re.M):
            spare_ties.setdefault(tie, []).append(load)
        if "gate" not in spare_cells:
            results.check("floorplan-spares", False, f"no spare gate in {path}")
            return

    masters = {comp["master"] for comp in comps.values()}
    macro_lefs = [os.path.join(MACRO_LEF, f"{m}.lef") for m in masters
                  if os.path.exists(os.path.join(MACRO_LEF, f"{m}.lef"))]
    directions = read_lef_directions([CELL_LEF] + macro_lefs)
    pin_centres = read_lef_pin_centres([CELL_LEF] + macro_lefs, masters)
    nets = read_nets(args.def_file)
    net_of = {term: net for net, terms in nets.items() for term in terms}

    def output_pin(master):
        return next((pin for pin, direction in directions.get(master, {}).items() if direction == "OUTPUT"), None)

    # Spare clusters
    problems = []
    clusters = {}
    for name, comp in comps.items():
        if not name.startswith("spare_"):
            continue
        match = re.match(r"^(spare_c\d+_r\d+)_(\w+)$", name)
        if not match or match.group(2) not in spare_cells:
            problems.append(f"{name} is not named as a cluster cell")
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
        if comp["master"] != spare_cells[match.group(2)]:
            problems.append(f"{name} is {comp['master']}, planned {spare_cells[match.group(2)]}")
        if comp["status"] != "FIXED":
            problems.append(f"{name} is {comp['status'] or 'unplaced'}, not FIXED")
        elif comp["master"] in sizes:
            box = placed_box(comp, sizes[comp["master"]], units)
            if any(box[0] < z[2] and z[0] < box[2] and box[1] < z[3] and z[1] < box[3] for z in zones):
                problems.append(f"{name} overlaps a memory or its keep-out")
    tie_of = {load: tie for tie, loads in spare_ties.items() for load in loads}
    for prefix, cells in sorted(clusters.items()):
        absent = [kind for kind in spare_cells if kind not in cells]
        if absent:
            problems.append(f"{prefix} lacks {', '.join(absent)}")
            continue

        # Inputs on the cluster's own ties, as planned
        for kind, name in cells.items():
            master = comps[name]["master"]
            if master not in directions:
                problems.append(f"{name} is {master}, which no LEF file holds")
            for pin, direction in directions.get(master, {}).items():
                net = net_of.get((name, pin))
                terms = nets.get(net, [])
                if direction == "OUTPUT" and kind in spare_ties:
                    continue
                if kind == "gate" and pin == "GCLK":
                    if sorted(terms) != sorted([(name, pin), (cells.get("flop"), "CLK")]):
                        problems.append(f"{name}/GCLK drives {net}, not the cluster's flop alone")
                    continue
                if direction == "OUTPUT":
                    if any(term != (name, pin) for term in terms):
                        problems.append(f"{name}/{pin} drives {net}")
                elif kind == "gate" and pin == "CLK":
                    if net != "core_clk":
                        problems.append(f"{name}/CLK on {net or 'no net'}, not core_clk")
                elif kind == "flop" and pin == "CLK" and "gate" in cells:
                    if (cells["gate"], "GCLK") not in terms:
                        problems.append(f"{name}/CLK on {net or 'no net'}, not behind {cells['gate']}")
                elif kind == "flop" and pin == "CLK":
                    if net != "core_clk":
                        problems.append(f"{name}/CLK on {net or 'no net'}, not core_clk")
                elif f"{kind}/{pin}" not in tie_of:
                    problems.append(f"{name}/{pin} has no planned tie")
                else:
                    tie = cells[tie_of[f"{kind}/{pin}"]]
                    if (tie, output_pin(comps[tie]["master"])) not in terms:
                        problems.append(f"{name}/{pin} on {net or 'no net'}, not driven by {tie}")
        for kind, loads in spare_ties.items():
            tie = cells[kind]
            net = net_of.get((tie, output_pin(comps[tie]["master"])))
            driven = sorted(term for term in nets.get(net, []) if term[0] != tie)
            planned = sorted((cells[load.split("/")[0]], load.split("/")[1]) for load in loads)
            if driven != planned:
                problems.append(f"{tie} drives {len(driven)} pins, planned {len(planned)} of its own cluster")
    count = sum(len(cells) for cells in clusters.values())
    results.check("floorplan-spares", bool(clusters) and not problems,
                  "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
                  or (f"{len(clusters)} clusters of {len(spare_cells)} cells ({count} cells) fixed, "
                      "clear of the keep-outs, inputs on their own ties, flops on core_clk, outputs open"
                      if clusters else "no spare cells"))

    # Spare coverage of the rows
    bound = float(settings["spare_bound"])
    centres = {}
    for prefix, cells in clusters.items():
        boxes = [placed_box(comps[name], sizes[comps[name]["master"]], units) for name in cells.values()
                 if comps[name]["location"] and comps[name]["master"] in sizes]
        if boxes:
            centres[prefix] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                               (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    if centres:
        distance, x, y, nearest = spare_coverage(layout["rows"], centres, row_height, 2 * units)
        results.check("floorplan-spare-coverage", distance <= bound * units,
                      f"farthest row point ({x / units:.1f}, {y / units:.1f}) um is {distance / units:.1f} um "
                      f"from {nearest}, bound {bound:g} um")
    else:
        results.check("floorplan-spare-coverage", False, "no spare cluster to measure from")

    # Shared ties
    fanout = int(settings["tie_fanout"])
    tie_bound = float(settings["tie_bound"])
    problems = []
    ties = 0
    loads = 0
    worst = (0.0, "none")
    for name, comp in sorted(comps.items()):
        if not re.match(r"^sg13g2_tie(lo|hi)$", comp["master"]):
            continue
        ties += 1
        if comp["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        net = net_of.get((name, output_pin(comp["master"])))
        driven = [term for term in nets.get(net, []) if term[0] != name]
        loads += len(driven)
        if len(driven) > fanout:
            problems.append(f"{name} drives {len(driven)} pins")
        box = placed_box(comp, sizes[comp["master"]], units)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for inst, pin in driven:
            if inst == "PIN":
                place = layout["pins"].get(pin, {}).get("location")
            elif comps[inst]["location"] is None:
                place = None
            else:
                load = comps[inst]
                point = pin_centres.get(load["master"], {}).get(pin)
                if point is not None:
                    place = placed_point(load, sizes[load["master"]], point, units)
                else:
                    other = placed_box(load, sizes[load["master"]], units)
                    place = ((other[0] + other[2]) / 2, (other[1] + other[3]) / 2)
            if place is None:
                problems.append(f"{inst}/{pin} has no place")
                continue
            distance = (abs(place[0] - centre[0]) + abs(place[1] - centre[1])) / units
            if distance > worst[0]:
                worst = (distance, f"{name} to {inst}/{pin}")
            if distance > tie_bound:
                problems.append(f"{name} is {distance:.1f} um from {inst}/{pin}")
    results.check("floorplan-ties", ties > 0 and not problems,
                  "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
                  or f"{ties} ties drive {loads} pins, at most {fanout} each, farthest load "
                     f"{worst[0]:.1f} um ({worst[1]}), bound {tie_bound:g} um")

    # Straps near every row
    reach = float(settings["top1_pitch"]) / 2 * units
    inset = round(float(settings["edge_strap_inset"]) * units)
    straps = read_straps(args.def_file, STRAP_LAYER)
    if straps is None:
        results.check("floorplan-straps", False, "no SPECIALNETS section")
        return
    # Judge the rows within half a pitch of the west and east core edges, and
    # report the rest, where straps over the memories end short of some rows.
    problems = []
    figures = []
    zones = ((core[0], core[0] + reach), (core[2] - reach, core[2]))
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            problems.append(f"no {STRAP_LAYER} stripes of {net}")
            continue
        worst = (0.0, None)
        inside = (0.0, None)
        beyond = 0
        for x, y, length, _ in layout["rows"]:
            spanning = [sx for sx, bottom, top in straps[net] if bottom <= y + row_height and y <= top]
            for low, high in zones:
                start, end = max(x, low), min(x + length, high)
                if start > end:
                    continue
                distance = row_reach(start, end, spanning)
                beyond += distance > reach
                if distance > worst[0]:
                    worst = (distance, (start, end, y))
            distance = row_reach(x, x + length, spanning)
            if distance > inside[0]:
                inside = (distance, (x, x + length, y))
        if beyond:
            problems.append(f"{beyond} row stretches at the core edges farther than {reach / units:g} um "
                            f"from a {net} strap")
        if worst[1] is None:
            problems.append(f"no rows within {reach / units:g} um of the core edges")
            continue
        start, end, y = (value / units for value in worst[1])
        figures.append(f"{net} at the edges worst {worst[0] / units:.1f} um (row at y {y:.2f} um, "
                       f"x {start:.2f} to {end:.2f})")
        start, end, y = (value / units for value in inside[1])
        figures.append(f"{net} over the whole core, not judged, worst {inside[0] / units:.1f} um "
                       f"(row at y {y:.2f} um, x {start:.2f} to {end:.2f})")
    for edge, x in (("west", core[0] + inset), ("east", core[2] - inset)):
        if not any(sx == x for sx, _, _ in straps.get("VDD", [])):
            problems.append(f"no VDD strap {inset / units:g} um inside the {edge} core edge")
    results.check("floorplan-straps", not problems,
                  "; ".join(problems + figures) if problems else
                  f"every row point within {reach / units:g} um of the west and east core edges lies within "
                  f"{reach / units:g} um of a {STRAP_LAYER} strap of VDD and VSS, VDD straps "
                  f"{inset / units:g} um inside both core edges; " + "; ".join(figures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--variant", required=True, choices=sorted(UTILIZATION))
    parser.add_argument("--settings", default="flow")
    parser.add_argument("--reference", help="revision A DEF to hold revision B pins against")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--chains", help="chain list of the stitch stage, chains.txt beside the DEF by default")
    parser.add_argument("--release", default="1.0", choices=("1.0", "1.2", "1.4", "1.5", "2.0"),
                        help="1.2 adds the spare clusters, shared ties and edge straps")
    args = parser.parse_args()

    print(f"checking {args.def_file} as {args.variant}" + (f", release {args.release}" if args.release != "1.0" else ""))
    results = Results(read_pending(args.pending))
    layout = read_def(args.def_file)
    units = layout["units"]
    die = layout["die"]
    comps = layout["components"]
    masters = {comp["master"] for comp in comps.values()}
    macro_lefs = [os.path.join(MACRO_LEF, f"{m}.lef") for m in masters
                  if os.path.exists(os.path.join(MACRO_LEF, f"{m}.lef"))]
    sizes, macro_pins = read_lef_sizes([CELL_LEF] + macro_lefs)
    macro_masters = {os.path.basename(path)[:-4] for path in macro_lefs}
    settings = read_tcl_values([os.path.join(args.settings, name) for name in
                                ("outline_reva.tcl", "settings.tcl", "floorplan.tcl")])

    # Outline
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    reference_height = height
    if args.variant == "revb":
        cut = math.ceil(0.06 * height / TRACK_PITCH_Y - 1e-6) * TRACK_PITCH_Y
        height -= cut
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    results.check("floorplan-outline", abs(die_width - width) < 1e-3 and abs(die_height - height) < 1e-3,
                  f"die {die_width:.2f} x {die_height:.2f} um, planned {width:.2f} x {height:.2f} um")
    north_shift = reference_height - die_height

    # Core from the rows
    row_boxes = [(x, y, x + length, y + round(3.78 * units)) for x, y, length, _ in layout["rows"]]
    core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
            max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2

    # Memories
    macros = {name: comp for name, comp in comps.items() if comp["master"] in macro_masters}
    boxes = {name: placed_box(comp, sizes[comp["master"]], units) for name, comp in macros.items()}
    problems = []
    if len(macros) != 8:
        problems.append(f"{len(macros)} memories, expected 8")
    for name, box in boxes.items():
        if macros[name]["status"] != "FIXED":
            problems.append(f"{name} is not fixed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} lies outside the core")
        if box[0] % 5 or box[1] % 5:
            problems.append(f"{name} is off the manufacturing grid")
        for other, obox in boxes.items():
            if other < name and box[0] < obox[2] and obox[0] < box[2] and box[1] < obox[3] and obox[1] < box[3]:
                problems.append(f"{name} overlaps {other}")
    results.check("floorplan-macros", not problems,
                  "; ".join(problems) or f"{len(macros)} memories fixed, inside the core, on grid, no overlap")

    # Utilization
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values()) / units ** 2
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in comps.values()
                    if c["master"] in sizes and c["master"] not in macro_masters
                    and not re.search(r"fill|decap", c["master"]))
    utilization = 100.0 * cell_area / (core_area - macro_area)
    target = (UTILIZATION_1_2 if args.release in ("1.2", "1.4", "1.5", "2.0") else UTILIZATION)[args.variant]
    # Release 1.4 keeps release 1.3's outline as a drop-in with fewer cells, so its
    # utilization has a key of its own for the pending list.
    key = "floorplan-utilization-r14" if args.release in ("1.4", "1.5", "2.0") else "floorplan-utilization"
    results.check(key, abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{utilization:.1f}% ({cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2), "
                  f"target {target:g} +- {UTILIZATION_TOLERANCE:.0f}%")

    # Keep-outs
    halo_x = float(settings.get("halo_x", 0))
    halo_y = float(settings.get("halo_y", 0))
    want = (round(halo_x * units), round(halo_y * units))
    problems = []
    for name, comp in macros.items():
        halo = comp["halo"]
        if halo is None or halo[0] < want[0] or halo[2] < want[0] or halo[1] < want[1] or halo[3] < want[1]:
            problems.append(f"{name} keep-out {halo}, planned {halo_x} x {halo_y} um")
    zones = [(b[0] - want[0], b[1] - want[1], b[2] + want[0], b[3] + want[1]) for b in boxes.values()]
    intruders = 0
    for name, comp in comps.items():
        if comp["master"] in macro_masters or comp["location"] is None or comp["master"] not in sizes:
            continue
        box = placed_box(comp, sizes[comp["master"]], units)
        if any(box[0] < z[2] and z[0] < box[2] and box[1] < z[3] and z[1] < box[3] for z in zones):
            intruders += 1
    if intruders:
        problems.append(f"{intruders} cells inside keep-outs")
    results.check("floorplan-keepouts", not problems,
                  "; ".join(problems) or f"every memory keeps {halo_x:g} um at its sides and {halo_y:g} um "
                  "at its pin and back edges, no cell inside")

    # Memory orientation
    problems = []
    for role, edge in FACING.items():
        found = [name for name in macros if re.search(rf"(^|[./]){role}([./]|$)", name)]
        if len(found) != 1:
            problems.append(f"{role}: {len(found)} memories")
            continue
        comp = macros[found[0]]
        facing = pin_facing(comp, macro_pins[comp["master"]], sizes[comp["master"]])
        if facing != edge:
            problems.append(f"{role} ({comp['orient']}) has its pins to the {facing}, planned {edge}")
    results.check("floorplan-orientation", not problems,
                  "; ".join(problems) or "north row pins south, PSD and lower CIR banks north, upper CIR banks south")

    # Pin edges and the south clearance
    problems = []
    signal_pins = {name: pin for name, pin in layout["pins"].items() if not pin["special"]}
    east_start = max((b[2] for b in boxes.values() if b[1] == core[1]), default=0) / units
    for name, pin in sorted(signal_pins.items()):
        rule = next(((edge, low, high) for edge, pattern, low, high in PIN_EDGES
                     if re.match(pattern, name.split("[")[0])), None)
        if rule is None:
            problems.append(f"{name} has no planned edge")
            continue
        edge, low, high = rule
        if pin["location"] is None:
            problems.append(f"{name} is not placed")
            continue
        actual = pin_edge(pin, die)
        if actual != edge:
            problems.append(f"{name} on the {actual} edge, planned {edge}")
            continue
        x = pin["location"][0] / units
        y_a = pin["location"][1] / units + north_shift
        if edge in ("west", "east"):
            if not low <= y_a <= high:
                problems.append(f"{name} at y {y_a:.2f} of revision A, planned {low:g} to {high:g}")
            if y_a < SOUTH_CLEARANCE:
                problems.append(f"{name} within {SOUTH_CLEARANCE:g} um of the revision A south edge")
        elif edge == "north" and not low <= x <= high:
            problems.append(f"{name} at x {x:.2f}, planned {low:g} to {high:g}")
        elif edge == "south" and x < east_start:
            problems.append(f"{name} at x {x:.2f}, west of the east region at {east_start:.2f}")
    results.check("floorplan-pins", not problems,
                  "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
                  or f"{len(signal_pins)} pins on their edges, none within {SOUTH_CLEARANCE:g} um of the "
                  "revision A south edge")

    # Revision B pins against revision A
    if args.variant == "revb":
        if args.reference and os.path.exists(args.reference):
            reference = read_def(args.reference)
            ref_die = reference["die"]
            problems = []
            for name, pin in signal_pins.items():
                ref = reference["pins"].get(name)
                if ref is None or ref["location"] is None:
                    problems.append(f"{name} missing in revision A")
                    continue
                edge = pin_edge(ref, ref_die)
                if edge == "south":
                    continue
                from_corner = (pin["location"][0] - die[0], die[3] - pin["location"][1])
                ref_corner = (ref["location"][0] - ref_die[0], ref_die[3] - ref["location"][1])
                if from_corner != ref_corner:
                    problems.append(f"{name} moved against the north-west corner")
            order = sorted((p["location"][0], n) for n, p in signal_pins.items() if pin_edge(p, die) == "south")
            ref_order = sorted((p["location"][0], n) for n, p in reference["pins"].items()
                               if not p["special"] and p["location"] and pin_edge(p, ref_die) == "south")
            if [n for _, n in order] != [n for _, n in ref_order]:
                problems.append("south pins changed order")
            results.check("floorplan-pins-revb", not problems,
                          "; ".join(problems[:5]) or "west, east and north pins in place against the "
                          "north-west corner, south pins in order")
        else:
            results.check("floorplan-pins-revb", False, "no revision A layout to compare with")

    # Routing layers
    layers = re.findall(r"^\s*LAYER (\S+)", open(TECH_LEF).read(), re.M)
    routing = [name for name in layers if re.match(r"^(Metal\d|TopMetal\d)$", name)]
    top = routing.index(TOP_SIGNAL_LAYER)
    problems = []
    signal_range = settings.get("signal_layers", "")
    if "-" not in signal_range or routing.index(signal_range.split("-")[1]) > top:
        problems.append(f"signal layers {signal_range or 'not set'}")
    for path in sorted(os.listdir(args.settings)):
        if path.endswith(".tcl"):
            for layer in re.findall(r"set_routing_layers[^\n]*-signal\s+\S+-(\S+)", open(os.path.join(args.settings, path)).read()):
                if layer.startswith("$"):
                    continue
                if layer not in routing or routing.index(layer) > top:
                    problems.append(f"{path} routes signals up to {layer}")
    for name, pin in signal_pins.items():
        if pin["layer"] and pin["layer"] in routing and routing.index(pin["layer"]) > top:
            problems.append(f"pin {name} on {pin['layer']}")
    results.check("floorplan-layers", not problems,
                  "; ".join(problems[:5]) or f"signals on {signal_range}, every signal pin at or below {TOP_SIGNAL_LAYER}")

    # Scan flops and chains
    # The spare flops of release 1.2 are plain flops and stay out of the chains.
    spare_flops = [n for n, c in comps.items() if args.release in ("1.2", "1.4", "1.5", "2.0") and n.startswith("spare_")
                   and re.match(r"^sg13g2_df", c["master"])]
    flops = [c["master"] for n, c in comps.items() if re.match(r"^sg13g2_s?df", c["master"]) and n not in spare_flops]
    plain = [m for m in flops if not m.startswith("sg13g2_sdf")]
    results.check("floorplan-scan-flops", bool(flops) and not plain,
                  f"{len(flops) - len(plain)} scan flops, {len(plain)} plain flops" +
                  (f", {len(spare_flops)} spare flops apart" if args.release in ("1.2", "1.4", "1.5", "2.0") else ""))
    stitched = "SCANCHAINS" in open(args.def_file).read() or os.path.exists(
        os.path.join(args.settings, "scan_stitch.tcl"))
    if stitched:
        directions = read_lef_directions([CELL_LEF] + macro_lefs)
        chain_file = args.chains or os.path.join(os.path.dirname(args.def_file), "chains.txt")
        problems, summary = trace_scan_chains(args.def_file, chain_file, comps, directions)
        results.check("floorplan-scan-chains", not problems,
                      "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
                      or summary)
    else:
        results.skip("floorplan-scan-chains", "not stitched yet")

    if args.release in ("1.2", "1.4", "1.5", "2.0"):
        check_release_1_2(results, args, layout, sizes, core, zones)

    summary = f"{results.passed} passed, {results.failed} failed"
    if results.skipped:
        summary += f", {results.skipped} skipped"
    print(summary)
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

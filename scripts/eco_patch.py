#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import fnmatch
import hashlib
import math
import random
import re
import sys
import threading
from collections import defaultdict

# Random patterns per net. Address decoders of 10 bits and more are only
# exercised with many thousands of patterns, so the signatures are long.
WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
SCAN_PINS = {"SCD", "SCE"}


# Read the cell functions of a Liberty file
def read_liberty(path):
    cells = {}
    stack = []
    cell = pin = None
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as handle:
        for line in handle:
            opened = group.match(line)
            if opened:
                kind, name = opened.groups()
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name.strip(), {"pins": {}, "sequential": False})
                elif kind == "pin" and cell is not None and stack[-2] == "cell":
                    pin = cell["pins"].setdefault(name.strip(), {"direction": None, "function": None})
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell["sequential"] = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            found = attribute.match(line)
            if found and stack and stack[-1] == "pin" and pin is not None:
                key, value = found.groups()
                if key in ("direction", "function"):
                    pin[key] = value.strip()
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None
    return cells


# Compile a Liberty function into Python
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


# Read a connectivity dump
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "INPUT":
                        self.driver[net] = ("port", name, None)
                    else:
                        self.loads[net].append(("port", name, None))
                elif fields[0] == "cell":
                    _, name, master, x, y, status = fields
                    self.cells[name] = {"master": master, "x": int(x), "y": int(y), "status": status}
                elif fields[0] == "pin":
                    _, cell, pin, direction, net = fields
                    self.pins[cell][pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.driver[net] = ("cell", cell, pin)
                    else:
                        self.loads[net].append(("cell", cell, pin))


def register_base(name):
    return name.split("$", 1)[0]


def leaf_value(key):
    digest = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(digest).getrandbits(WIDTH)


# Simulate random values through the combinational logic
class Signatures:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {}
        self.functions = {}

    def kind(self, cell):
        master = self.netlist.cells[cell]["master"]
        entry = self.library.get(master)
        if entry is None:
            return "block"
        return "sequential" if entry["sequential"] else "logic"

    def value(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            result = 0
        elif driver[0] == "port":
            result = leaf_value(("port", driver[1]))
        else:
            _, cell, pin = driver
            kind = self.kind(cell)
            if kind == "block":
                result = leaf_value(("block", cell, pin))
            elif kind == "sequential":
                result = leaf_value(("register", register_base(cell), pin))
            else:
                master = self.netlist.cells[cell]["master"]
                function = self.library[master]["pins"][pin]["function"]
                if function is None:
                    raise SystemExit(f"eco: {master} pin {pin} has no function")
                code = self.functions.get(function)
                if code is None:
                    code = self.functions[function] = compile_function(function)
                inputs = {}
                for name, (direction, input_net) in self.netlist.pins[cell].items():
                    if direction == "INPUT":
                        inputs[name] = self.value(input_net)
                for name, entry in self.library[master]["pins"].items():
                    if entry["direction"] == "input" and name not in inputs:
                        inputs[name] = 0
                result = eval(code, {}, inputs) & MASK
        self.values[net] = result
        return result


# List the endpoints: register and memory inputs, and output ports
def endpoints(netlist, signatures, ignored=()):
    found = {}
    for cell, pins in netlist.pins.items():
        kind = signatures.kind(cell)
        if kind == "logic":
            continue
        for pin, (direction, net) in pins.items():
            if direction != "INPUT" or pin in SCAN_PINS:
                continue
            if kind == "sequential":
                found[("register", register_base(cell), pin)] = (cell, pin, net)
            else:
                found[("block", cell, pin)] = (cell, pin, net)
    for name, (direction, net) in netlist.ports.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in ignored):
            continue
        if direction == "OUTPUT" and net != "-":
            found[("port", name)] = (None, name, net)
    return found


def distance(a, b):
    if a is None or b is None:
        return math.inf
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Patch:
    def __init__(self, old, new, library, old_chains, ignored, max_fanout):
        self.ignored = ignored
        self.max_fanout = max_fanout
        self.extra = defaultdict(int)
        self.moved = set()
        self.virtual = {}
        self.buffers = 0
        self.old = old
        self.new = new
        self.library = library
        self.old_signatures = Signatures(old, library)
        self.new_signatures = Signatures(new, library)
        self.lines = []
        self.created_cells = {}
        self.created_nets = {}
        self.position = {}
        self.chains = old_chains
        self.report = []

    def say(self, text):
        print(f"eco: {text}", flush=True)
        self.report.append(text)

    def build(self):
        old_signatures = self.old_signatures
        new_signatures = self.new_signatures

        # Index the database's nets by signature
        self.say("simulating the routed database")
        self.by_signature = defaultdict(list)
        for net in set(self.old.driver) | set(self.old.loads):
            self.by_signature[old_signatures.value(net)].append(net)
        self.say("simulating the new netlist")
        old_endpoints = endpoints(self.old, old_signatures, self.ignored)
        new_endpoints = endpoints(self.new, new_signatures, self.ignored)

        # Compare every endpoint
        self.changed = []
        self.added_registers = []
        for key, (cell, pin, net) in sorted(new_endpoints.items()):
            value = new_signatures.value(net)
            if key in old_endpoints:
                old_cell, old_pin, old_net = old_endpoints[key]
                if old_signatures.value(old_net) != value:
                    self.changed.append((key, old_cell, old_pin, net))
            elif key[0] == "register":
                if cell not in self.added_registers:
                    self.added_registers.append(cell)
            else:
                raise SystemExit(f"eco: endpoint {key} is new and is no register")
        removed = sorted({key[1] for key in old_endpoints if key[0] == "register"}
                         - {key[1] for key in new_endpoints if key[0] == "register"})
        if removed:
            raise SystemExit(f"eco: registers removed by the change: {removed[:10]}")
        self.say(f"{len(self.changed)} endpoints changed, {len(self.added_registers)} registers added")
        for key, old_cell, old_pin, net in self.changed:
            self.say(f"changed endpoint {'/'.join(str(part) for part in key[1:])}")
        for cell in self.added_registers:
            self.say(f"added register {cell}")

        # Collect the new logic behind every changed endpoint
        self.needed = {}
        for cell in self.added_registers:
            self.add_register(cell)
        for key, old_cell, old_pin, net in self.changed:
            self.collect(net)
        self.place_estimates()
        self.emit()

    # Mark a net of the new netlist as needed, with the cells that drive it
    def collect(self, net):
        if net in self.needed:
            return
        value = self.new_signatures.value(net)
        if value in (0, MASK):
            self.needed[net] = ("constant", value)
            return
        if value in self.by_signature:
            self.needed[net] = ("database", value)
            return
        driver = self.new.driver.get(net)
        if driver is None or driver[0] != "cell":
            raise SystemExit(f"eco: net {net} has no counterpart and no driving cell")
        cell = driver[1]
        kind = self.new_signatures.kind(cell)
        if kind == "sequential":
            if cell not in self.added_registers:
                raise SystemExit(f"eco: register {cell} changed its output")
            self.needed[net] = ("new", cell)
            return
        if kind == "block":
            raise SystemExit(f"eco: memory output {net} has no counterpart")
        self.needed[net] = ("new", cell)
        if cell not in self.created_cells:
            self.created_cells[cell] = self.new.cells[cell]["master"]
            for pin, (direction, input_net) in self.new.pins[cell].items():
                if direction == "INPUT":
                    self.collect(input_net)

    def add_register(self, cell):
        master = self.new.cells[cell]["master"]
        twin = re.sub(r"^sg13g2_(df\w+)$", r"sg13g2_s\1", master)
        if twin == master:
            raise SystemExit(f"eco: register {cell} ({master}) has no scan twin")
        self.created_cells[cell] = twin
        for pin, (direction, net) in self.new.pins[cell].items():
            if direction == "INPUT":
                self.collect(net)

    # Place each new cell at the mean of what it connects to
    def place_estimates(self):
        anchors = defaultdict(list)
        for key, old_cell, old_pin, net in self.changed:
            if old_cell is not None:
                location = self.old_location(old_cell)
            else:
                location = self.port_location(old_pin)
            driver = self.new.driver.get(net)
            if driver and driver[0] == "cell" and driver[1] in self.created_cells:
                anchors[driver[1]].append(location)
        neighbours = defaultdict(set)
        reads = defaultdict(list)
        for cell in self.created_cells:
            for pin, (direction, net) in self.new.pins[cell].items():
                state = self.needed.get(net)
                # Clock and reset reach everywhere and pull toward nothing
                if direction == "INPUT" and state and state[0] == "database" and pin not in ("CLK", "RESET_B"):
                    reads[cell].append(state[1])
                driver = self.new.driver.get(net)
                if driver and driver[0] == "cell" and driver[1] in self.created_cells and driver[1] != cell:
                    neighbours[cell].add(driver[1])
                    neighbours[driver[1]].add(cell)
        for cell in self.created_cells:
            anchors[cell] = [a for a in anchors[cell] if a is not None]
        # Weigh the fixed cells above the new ones, so a chain of new
        # registers spreads along its path instead of gathering at one end
        # A register goes next to the logic that drives its D pin, so the long
        # wire, if any, lies on the path that starts at the register.
        weight = 3.0
        for _ in range(100):
            for cell in sorted(self.created_cells):
                if self.new_signatures.kind(cell) == "sequential":
                    data = self.new.pins[cell]["D"][1]
                    driver = self.new.driver.get(data)
                    if driver and driver[0] == "cell" and driver[1] in self.position:
                        self.position[cell] = self.position[driver[1]]
                        continue
                    state = self.needed.get(data)
                    if state and state[0] == "database":
                        location = self.net_location(self.root(state[1]))
                        if location is not None:
                            self.position[cell] = location
                            continue
                # A signal with buffered copies pulls toward its copy nearest
                # the cell, so a net that spans the block does not drag the
                # cell across it.
                points = [(p, weight) for p in anchors[cell]]
                for value in reads[cell]:
                    here = self.position.get(cell)
                    if here is None:
                        location = self.net_location(self.root(value))
                    else:
                        nets = [net for net in self.by_signature[value] if not self.is_port_net(net)]
                        location = min((self.net_location(net) for net in nets),
                                       key=lambda point: distance(point, here), default=None)
                    if location is not None:
                        points.append((location, weight))
                points += [(self.position[other], 1.0) for other in neighbours[cell] if other in self.position]
                if points:
                    total = sum(w for p, w in points)
                    self.position[cell] = (sum(p[0] * w for p, w in points) / total,
                                           sum(p[1] * w for p, w in points) / total)
        for cell in self.created_cells:
            if cell not in self.position:
                raise SystemExit(f"eco: no place found for {cell}")

    # Take the net of a signal that its logic drives, ahead of its buffered copies
    def root(self, value):
        candidates = sorted(self.by_signature[value])
        for net in candidates:
            driver = self.old.driver.get(net)
            if driver is None or driver[0] != "cell":
                return net
            master = self.old.cells[driver[1]]["master"]
            function = self.library.get(master, {}).get("pins", {}).get(driver[2], {}).get("function")
            if function != "A":
                return net
        return candidates[0]

    def old_location(self, cell):
        entry = self.old.cells[cell]
        return (entry["x"], entry["y"])

    def port_location(self, name):
        direction, net = self.old.ports[name]
        driver = self.old.driver.get(net)
        if driver and driver[0] == "cell":
            return self.old_location(driver[1])
        return None

    def net_location(self, net):
        if net in self.virtual:
            return self.virtual[net]
        driver = self.old.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            points = [self.old_location(load[1]) for load in self.old.loads[net] if load[0] == "cell"]
            if not points:
                return None
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        return self.old_location(driver[1])

    def is_port_net(self, net):
        driver = self.old.driver.get(net)
        if driver and driver[0] == "port":
            return True
        return any(load[0] == "port" for load in self.old.loads.get(net, []))

    def fanout(self, net):
        return len(self.old.loads.get(net, [])) + self.extra[net]

    # Pick the database net for a signal, near the cell that takes it
    # Port nets are passed over, as every port has its own buffer. Every pin
    # takes a net with room under the fanout limit, a clock pin the nearest
    # leaf of the tree with room. Other pins without such a net get a new
    # buffer that takes over the nearest load of the nearest copy, which the
    # clock tree may not get.
    def pick(self, value, where, pin):
        candidates = [net for net in self.by_signature[value] if not self.is_port_net(net)]
        if not candidates:
            raise SystemExit(f"eco: a signal for pin {pin} is found only on a port net")
        preferred = [net for net in candidates
                     if any(load[0] == "cell" and load[2] == pin for load in self.old.loads.get(net, []))]
        if pin in ("CLK", "RESET_B", "SCE") and preferred:
            candidates = preferred
        roomy = [net for net in candidates if self.fanout(net) < self.max_fanout]
        if not roomy:
            if pin == "CLK":
                raise SystemExit("eco: no clock leaf has room for another sink")
            return self.split(candidates, where)
        candidates = roomy
        net = min(sorted(candidates), key=lambda net: distance(self.net_location(net), where))
        self.extra[net] += 1
        return net

    def split(self, candidates, where):
        self.buffers += 1
        net = min(sorted(candidates), key=lambda net: distance(self.net_location(net), where))
        loads = [load for load in self.old.loads[net] if load[0] == "cell" and (load[1], load[2]) not in self.moved]
        moved = min(sorted(loads), key=lambda load: distance(self.old_location(load[1]), where))
        name = f"eco_fanout_{self.buffers}"
        output = f"eco_fanout_net_{self.buffers}"
        self.lines.append(f"eco_cell {{{name}}} sg13g2_buf_2 {where[0]:.0f} {where[1]:.0f}")
        self.lines.append(f"eco_net {{{output}}}")
        self.lines.append(f"eco_connect {{{name}}} A {{{net}}}")
        self.lines.append(f"eco_connect {{{name}}} X {{{output}}}")
        self.lines.append(f"eco_disconnect {{{moved[1]}}} {moved[2]}")
        self.lines.append(f"eco_connect {{{moved[1]}}} {moved[2]} {{{output}}}")
        self.moved.add((moved[1], moved[2]))
        self.virtual[output] = where
        self.extra[output] = 2
        for value, nets in self.by_signature.items():
            if net in nets:
                nets.append(output)
                break
        self.say(f"buffer {name} takes {moved[1]}/{moved[2]} off {net}, which is at its fanout limit")
        return output

    def net_name(self, net):
        return "eco_" + net

    def cell_name(self, cell):
        if self.new_signatures.kind(cell) == "sequential":
            return cell
        return "eco_" + cell

    # Write the patch as calls of the stage's procedures
    def emit(self):
        lines = self.lines
        ties = 0

        def source(net, where, pin):
            nonlocal ties
            state = self.needed[net]
            if state[0] == "database":
                return ("net", self.pick(state[1], where, pin))
            if state[0] == "constant":
                ties += 1
                name = f"eco_tie_{ties}"
                master = "sg13g2_tiehi" if state[1] == MASK else "sg13g2_tielo"
                lines.append(f"eco_cell {{{name}}} {master} {where[0]:.0f} {where[1]:.0f}")
                net_name = f"eco_tie_net_{ties}"
                lines.append(f"eco_net {{{net_name}}}")
                output = "L_HI" if state[1] == MASK else "L_LO"
                lines.append(f"eco_connect {{{name}}} {output} {{{net_name}}}")
                return ("net", net_name)
            return ("net", self.net_name(net))

        # Cells and their output nets
        for cell in sorted(self.created_cells):
            x, y = self.position[cell]
            lines.append(f"eco_cell {{{self.cell_name(cell)}}} {self.created_cells[cell]} {x:.0f} {y:.0f}")
        for net, state in sorted(self.needed.items()):
            if state[0] == "new":
                lines.append(f"eco_net {{{self.net_name(net)}}}")
        for cell in sorted(self.created_cells):
            where = self.position[cell]
            for pin, (direction, net) in sorted(self.new.pins[cell].items()):
                if direction == "OUTPUT":
                    if net in self.needed:
                        lines.append(f"eco_connect {{{self.cell_name(cell)}}} {pin} {{{self.net_name(net)}}}")
                    continue
                kind, name = source(net, where, pin)
                lines.append(f"eco_connect {{{self.cell_name(cell)}}} {pin} {{{name}}}")

        # Reconnect the changed endpoints
        for key, old_cell, old_pin, net in self.changed:
            if old_cell is None:
                old_cell, old_pin = self.port_input(old_pin)
            where = self.old_location(old_cell)
            kind, name = source(net, where, old_pin)
            lines.append(f"eco_disconnect {{{old_cell}}} {old_pin}")
            lines.append(f"eco_connect {{{old_cell}}} {old_pin} {{{name}}}")

        # Stitch each new register into the chain of its clock, ahead of the
        # nearest register of that chain
        scan_input = {}
        for cell, pins in self.old.pins.items():
            if "SCD" in pins:
                scan_input[cell] = pins["SCD"][1]
        clock_of = {}
        for chain in self.chains:
            for flop in chain["flops"]:
                clock_of[flop] = chain
        for cell in sorted(self.added_registers):
            clock_net = self.new.pins[cell]["CLK"][1]
            clock_value = self.new_signatures.value(clock_net)
            where = self.position[cell]
            best = None
            for flop, chain in clock_of.items():
                if flop not in self.old.cells:
                    continue
                flop_clock = self.old.pins[flop]["CLK"][1]
                if self.old_signatures.value(flop_clock) != clock_value:
                    continue
                span = distance(self.old_location(flop), where)
                if best is None or span < best[0] or (span == best[0] and flop < best[1]):
                    best = (span, flop)
            if best is None:
                raise SystemExit(f"eco: no chain for {cell}")
            follower = best[1]
            chain = clock_of[follower]
            output = self.new.pins[cell]["Q"][1]
            enable_value = self.old_signatures.value(self.old.pins[follower]["SCE"][1])
            enable = self.pick(enable_value, where, "SCE")
            lines.append(f"eco_connect {{{cell}}} SCD {{{scan_input[follower]}}}")
            lines.append(f"eco_connect {{{cell}}} SCE {{{enable}}}")
            lines.append(f"eco_disconnect {{{follower}}} SCD")
            lines.append(f"eco_connect {{{follower}}} SCD {{{self.net_name(output)}}}")
            scan_input[follower] = self.net_name(output)
            scan_input[cell] = scan_input.get(cell)
            chain["flops"].insert(chain["flops"].index(follower), cell)
            clock_of[cell] = chain
            self.say(f"register {cell} joins chain {chain['index']} ahead of {follower}")
        self.say(f"{len(self.created_cells)} cells, {ties} ties and {self.buffers} fanout buffers to add")

    # Find the buffer input that carries an output port's signal
    def port_input(self, port):
        direction, net = self.old.ports[port]
        pin = None
        while True:
            driver = self.old.driver.get(net)
            if driver is None or driver[0] != "cell":
                break
            cell = driver[1]
            master = self.old.cells[cell]["master"]
            function = self.library.get(master, {}).get("pins", {}).get(driver[2], {}).get("function")
            if function != "A":
                break
            input_net = self.old.pins[cell]["A"][1]
            pin = (cell, "A")
            if len(self.old.loads[input_net]) != 1:
                break
            net = input_net
        if pin is None:
            raise SystemExit(f"eco: output {port} has no port buffer")
        return pin


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("chain "):
                _, index, clock, length = line.split()
                chains.append({"index": int(index), "clock": clock, "flops": []})
            else:
                chains[-1]["flops"].append(line)
    return chains


def write_chains(chains, path, header):
    with open(path, "w") as out:
        out.write(header)
        for chain in chains:
            out.write(f"chain {chain['index']} {chain['clock']} {len(chain['flops'])}\n")
            for flop in chain["flops"]:
                out.write(flop + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--database", required=True, help="dump of the routed database")
    parser.add_argument("--netlist", required=True, help="dump of the new netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-fanout", type=int, required=True)
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output ports added in layout, left out of the comparison")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    print(f"eco: {len(library)} cells read from the library", flush=True)
    old = Netlist(args.database)
    new = Netlist(args.netlist)
    print(f"eco: {len(old.cells)} cells in the database, {len(new.cells)} in the new netlist", flush=True)
    with open(args.chains) as handle:
        header = "".join(line for line in handle if line.startswith("#"))
    patch = Patch(old, new, library, read_chains(args.chains), args.ignore_port, args.max_fanout)
    patch.build()
    with open(args.patch, "w") as out:
        out.write("# Generated by scripts/eco_patch.py: the new logic, its connections and scan links\n")
        out.write("\n".join(patch.lines) + "\n")
    write_chains(patch.chains, args.chains_out, header)
    with open(args.report, "w") as out:
        out.write("\n".join(patch.report) + "\n")


if __name__ == "__main__":
    # Run in a thread with a deep stack, as the signatures recurse along
    # the longest logic paths
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    outcome = []

    def run():
        try:
            main()
            outcome.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            outcome.append(1)

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    sys.exit(outcome[0] if outcome else 1)

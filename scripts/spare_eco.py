#!/usr/bin/env python3
"""Metal-only change of release 1.3 from the spare cells"""

import argparse
import random
import re
import sys

from eco_patch import Netlist, compile_function, read_liberty

# Patterns: the ten data address bits and the two count bits take every
# combination, and every other source of the logic is random.
ADDRESS_BITS = 10
PATTERNS = 1 << (ADDRESS_BITS + 2)
MASK = (1 << PATTERNS) - 1
ADDR_STATUS = 0x003
READ_BIT = 7
SPARE_NAME = re.compile(r"^(spare_c\d+_r\d+)_([a-z0-9]+)$")


def say(text):
    print(f"spare eco: {text}", flush=True)


def fail(text):
    sys.exit(f"spare eco: FAIL: {text}")


def pattern(bit):
    value = 0
    for index in range(PATTERNS):
        if (index >> bit) & 1:
            value |= 1 << index
    return value


# Find a register's output net by the register's name
def register_output(netlist, name):
    found = [cell for cell in netlist.cells if cell.split("$", 1)[0] == name]
    if len(found) != 1:
        fail(f"register {name} matches {len(found)} cells")
    pins = netlist.pins[found[0]]
    if "Q" not in pins:
        fail(f"register {found[0]} has no Q net")
    return found[0], pins["Q"][1]


class Logic:
    def __init__(self, netlist, library, fixed):
        self.netlist = netlist
        self.library = library
        self.values = dict(fixed)
        self.functions = {}
        self.random = random.Random(13)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[current] = self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            _, cell, pin = driver
            entry = self.library.get(self.netlist.cells[cell]["master"])
            if entry is None or entry["sequential"]:
                self.values[current] = self.random.getrandbits(PATTERNS)
                stack.pop()
                continue
            inputs = {name: net_name for name, (direction, net_name) in self.netlist.pins[cell].items()
                      if direction == "INPUT"}
            waiting = [net_name for net_name in inputs.values() if net_name not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = entry["pins"][pin]["function"]
            if function is None:
                fail(f"{cell} pin {pin} has no function")
            code = self.functions.setdefault(function, compile_function(function))
            arguments = {name: 0 for name, item in entry["pins"].items() if item["direction"] == "input"}
            for name, net_name in inputs.items():
                arguments[name] = self.values[net_name]
            self.values[current] = eval(code, {}, arguments) & MASK
            stack.pop()
        return self.values[net]


def place(netlist, cell):
    entry = netlist.cells[cell]
    return entry["x"], entry["y"]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def loads(netlist, net):
    return len(netlist.loads.get(net, []))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--database", required=True, help="dump of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--max-fanout", type=int, required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.database)
    library = read_liberty(args.liberty)
    report = []

    def note(text):
        say(text)
        report.append(text)

    # Find the data address and the count bits
    fixed = {}
    address = []
    for bit in range(ADDRESS_BITS):
        cell, net = register_output(netlist, f"u_regs.data_addr\\[{bit}\\]")
        fixed[net] = pattern(bit)
        address.append(pattern(bit))
    count = []
    count_nets = []
    for bit in range(2):
        cell, net = register_output(netlist, f"u_regs.cir_symbols\\[{bit}\\]")
        fixed[net] = pattern(ADDRESS_BITS + bit)
        count.append(pattern(ADDRESS_BITS + bit))
        count_nets.append((cell, net))
        note(f"count bit {bit}: net {net} from {cell}")
    logic = Logic(netlist, library, fixed)

    # Find the STATUS read decode
    status = MASK
    for bit in range(ADDRESS_BITS):
        status &= address[bit] if (ADDR_STATUS >> bit) & 1 else ~address[bit] & MASK
    candidates = []
    for net, driver in netlist.driver.items():
        if driver[0] != "cell" or SPARE_NAME.match(driver[1]):
            continue
        if logic.value(net) == status:
            candidates.append(net)
    if not candidates:
        fail("no net of the database decodes the STATUS address")

    # Find the read-data bit in front of its output buffer
    port = f"ahb_hrdata[{READ_BIT}]"
    if port not in netlist.ports:
        fail(f"no port {port}")
    driver = netlist.driver.get(netlist.ports[port][1])
    if driver is None or driver[0] != "cell":
        fail(f"{port} has no driving cell")
    buffer = driver[1]
    buffer_master = netlist.cells[buffer]["master"]
    if library.get(buffer_master, {}).get("pins", {}).get(driver[2], {}).get("function") != "A":
        fail(f"{buffer} ({buffer_master}) in front of {port} is no buffer")
    read_net = netlist.pins[buffer]["A"][1]
    if logic.value(read_net) & status:
        fail(f"{read_net} does not read 0 at the STATUS address, so the bit is in use")
    note(f"read-data bit {READ_BIT}: net {read_net}, into {buffer} ({buffer_master}) in front of {port}")

    # Take the decode nearest the buffer that can take one more load
    candidates.sort(key=lambda net: distance(place(netlist, netlist.driver[net][1]), place(netlist, buffer)))
    candidates = [net for net in candidates if loads(netlist, net) < args.max_fanout]
    if not candidates:
        fail("every STATUS decode net is at the fanout limit")
    status_net = candidates[0]
    note(f"STATUS decode: net {status_net} from {netlist.driver[status_net][1]}, {loads(netlist, status_net)} loads")
    for _, net in count_nets:
        if loads(netlist, net) >= args.max_fanout:
            fail(f"count bit net {net} is at the fanout limit")

    # Find the free spares of each cluster
    # A spare is free while each of its inputs is on a tie net of its own
    # cluster and its output is open.
    clusters = {}
    for cell, entry in netlist.cells.items():
        match = SPARE_NAME.match(cell)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = cell
    free = {}
    for cluster, members in clusters.items():
        tie_nets = {net for kind, cell in members.items() if kind.startswith("tie")
                    for direction, net in netlist.pins[cell].values() if direction == "OUTPUT"}
        for kind, cell in members.items():
            pins = netlist.pins[cell]
            inputs_tied = all(net in tie_nets for direction, net in pins.values() if direction == "INPUT")
            output_open = not any(direction == "OUTPUT" for direction, net in pins.values())
            if inputs_tied and output_open:
                free.setdefault(cluster, set()).add(kind)

    # Choose the cluster with the least wire
    # The mux joins the buffer, the old bit's driver and the decode, and the
    # NAND joins both count registers and the mux.
    buffer_place = place(netlist, buffer)
    read_place = place(netlist, netlist.driver[read_net][1])
    status_place = place(netlist, netlist.driver[status_net][1])
    count_places = [place(netlist, cell) for cell, _ in count_nets]
    best = None
    for cluster, kinds in free.items():
        if not {"nand2", "mux2"} <= kinds:
            continue
        mux_place = place(netlist, clusters[cluster]["mux2"])
        nand_place = place(netlist, clusters[cluster]["nand2"])
        wire = (distance(mux_place, buffer_place) + distance(mux_place, read_place)
                + distance(mux_place, status_place) + distance(nand_place, mux_place)
                + sum(distance(nand_place, point) for point in count_places))
        if best is None or wire < best[0]:
            best = (wire, cluster)
    if best is None:
        fail("no cluster has a free NAND and a free mux")
    cluster = best[1]
    nand = clusters[cluster]["nand2"]
    mux = clusters[cluster]["mux2"]
    units = 1000.0
    note(f"cluster {cluster}: {nand} and {mux}, {best[0] / units:.1f} um of pin-to-pin distance")
    for label, point in (("buffer", buffer_place), ("read-data driver", read_place),
                         ("STATUS decode driver", status_place), ("count bit 0", count_places[0]),
                         ("count bit 1", count_places[1])):
        note(f"distance from the mux to the {label}: {distance(place(netlist, mux), point) / units:.1f} um")

    # Check the new function before writing it
    unaligned = ~(count[0] & count[1]) & MASK
    new_bit = (status & unaligned) | (~status & MASK & logic.value(read_net))
    expected = logic.value(read_net) | (status & unaligned)
    if new_bit != expected:
        fail("the mux does not give the old bit or the new flag")

    # Keep the nets that are routed again off Via4 and above
    # Their wires are taken out and routed anew on Metal2 to Metal4, so a net
    # with wire on an upper layer would change that layer's mask.
    touched = {count_nets[0][1], count_nets[1][1], read_net, status_net}
    touched |= {netlist.pins[cell][pin][1] for cell in (nand, mux) for pin, (direction, net)
                in netlist.pins[cell].items() if direction == "INPUT"}
    upper = re.compile(r"^(Via[4-9]|Metal[5-9]|TopVia|TopMetal)")
    found = set()
    inside = False
    name = None
    try:
        handle = open(args.def_file)
    except OSError as error:
        fail(f"can't read {args.def_file}: {error}")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                name = start.group(1)
            if name not in touched:
                continue
            found.add(name)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)|\)\s+([A-Za-z]\w*)\s*$", line):
                for word in layer:
                    if word and upper.match(word):
                        fail(f"net {name} has wire on {word}, which the change must keep")
    if found != touched:
        fail(f"nets not found in {args.def_file}: {sorted(touched - found)}")
    note(f"{len(touched)} nets to route again, each on Metal1 to Metal4 before the change")

    # Write the patch
    unaligned_net = "u_regs.cir_count_unaligned"
    read_new_net = f"u_regs.read_bit{READ_BIT}"
    for name in (unaligned_net, read_new_net):
        if name in netlist.driver or name in netlist.loads:
            fail(f"net {name} exists already")
    lines = [
        f"spare_net {unaligned_net}",
        f"spare_net {read_new_net}",
        f"spare_rewire {nand} A {count_nets[0][1]}",
        f"spare_rewire {nand} B {count_nets[1][1]}",
        f"spare_rewire {nand} Y {unaligned_net}",
        f"spare_rewire {mux} A0 {read_net}",
        f"spare_rewire {mux} A1 {unaligned_net}",
        f"spare_rewire {mux} S {status_net}",
        f"spare_rewire {mux} X {read_new_net}",
        f"spare_rewire {buffer} A {read_new_net}",
    ]
    with open(args.patch, "w") as handle:
        handle.write("# Generated by scripts/spare_eco.py from the routed database\n")
        for line in lines:
            handle.write(" ".join("{" + word + "}" for word in line.split()) + "\n")
    with open(args.used, "w") as handle:
        handle.write("# Generated by scripts/spare_eco.py: spare pins of release 1.3 and their nets\n")
        for cell, pin, net in ((nand, "A", count_nets[0][1]), (nand, "B", count_nets[1][1]),
                               (nand, "Y", unaligned_net), (mux, "A0", read_net), (mux, "A1", unaligned_net),
                               (mux, "S", status_net), (mux, "X", read_new_net)):
            handle.write(f"{cell}\t{pin}\t{net}\n")
    with open(args.report, "w") as handle:
        handle.write("# Generated by scripts/spare_eco.py\n")
        for line in report:
            handle.write(line + "\n")
        for line in lines:
            handle.write(line + "\n")
    say(f"{len(lines)} edits written to {args.patch}")


if __name__ == "__main__":
    main()

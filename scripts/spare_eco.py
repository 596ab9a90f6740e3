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
ADDR_CIR_SYMBOLS = 0x006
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


# Value of a cell's output from its Liberty function and its input values
def cell_output(library, master, pin, inputs):
    function = library[master]["pins"][pin]["function"]
    if function is None:
        fail(f"{master} pin {pin} has no function")
    return eval(compile_function(function), {}, dict(inputs)) & MASK


# Read-data net of a bit, the input of the buffer in front of its port
def read_data_net(netlist, library, bit):
    port = f"ahb_hrdata[{bit}]"
    if port not in netlist.ports:
        fail(f"no port {port}")
    driver = netlist.driver.get(netlist.ports[port][1])
    if driver is None or driver[0] != "cell":
        fail(f"{port} has no driving cell")
    buffer = driver[1]
    master = netlist.cells[buffer]["master"]
    if library.get(master, {}).get("pins", {}).get(driver[2], {}).get("function") != "A":
        fail(f"{buffer} ({master}) in front of {port} is no buffer")
    return port, buffer, master, netlist.pins[buffer]["A"][1]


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
    parser.add_argument("--assume-true-count", action="store_true",
                        help="fault case: take the count nets as the bits, whatever the read-back says")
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
    stored = []
    count_nets = []
    for bit in range(2):
        cell, net = register_output(netlist, f"u_regs.cir_symbols\\[{bit}\\]")
        fixed[net] = pattern(ADDRESS_BITS + bit)
        stored.append(pattern(ADDRESS_BITS + bit))
        count_nets.append((cell, net))
    logic = Logic(netlist, library, fixed)

    # Tell whether each count register holds its bit or its inverse
    # A register that resets to 1 on a flop with only a clear holds the
    # inverse. The read-back of CIR_SYMBOLS must show the same: at its
    # address, read-data bit k equals the register's net or its inverse.
    readback = MASK
    for bit in range(ADDRESS_BITS):
        readback &= address[bit] if (ADDR_CIR_SYMBOLS >> bit) & 1 else ~address[bit] & MASK
    count = []
    inverted = []
    for bit, (cell, net) in enumerate(count_nets):
        _, _, _, data_net = read_data_net(netlist, library, bit)
        value = logic.value(data_net) & readback
        if value == stored[bit] & readback:
            by_readback = False
        elif value == ~stored[bit] & readback:
            by_readback = True
        else:
            fail(f"read-data bit {bit} at the CIR_SYMBOLS address is neither {net} nor its inverse")
        by_reset = cell.split("$", 1)[-1].startswith("_DFFE_PN1") or cell.split("$", 1)[-1].startswith("_DFF_PN1")
        if by_readback != by_reset:
            fail(f"{cell}: the read-back says {'inverted' if by_readback else 'true'}, "
                 f"the reset value says {'inverted' if by_reset else 'true'}")
        inverted.append(by_readback)
        count.append(~stored[bit] & MASK if by_readback else stored[bit])
        note(f"count bit {bit}: net {net} from {cell}, holding {'the inverse of ' if by_readback else ''}the bit")
    if args.assume_true_count:
        note("fault case: the count nets are taken to hold the bits, whatever the read-back says")
        inverted = [False, False]
    if inverted[0] != inverted[1]:
        fail("one count register holds its bit and the other its inverse")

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
    port, buffer, buffer_master, read_net = read_data_net(netlist, library, READ_BIT)
    if logic.value(read_net) & status:
        fail(f"{read_net} does not read 0 at the STATUS address, so the bit is in use")
    note(f"read-data bit {READ_BIT}: net {read_net}, into {buffer} ({buffer_master}) in front of {port}")

    # Decodes that can take one more load
    candidates = sorted(net for net in candidates if loads(netlist, net) < args.max_fanout)
    if not candidates:
        fail("every STATUS decode net is at the fanout limit")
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

    # The flag's gates
    # Registers that hold their bits give the flag from one NAND2. Registers
    # that hold the inverses give ~(c0 & c1) = q0 | q1, a NOR2 and an
    # inverter.
    unaligned_net = "u_regs.cir_count_unaligned"
    read_new_net = f"u_regs.read_bit{READ_BIT}"
    if inverted[0]:
        aligned_net = "u_regs.cir_count_aligned"
        flag_cells = [("nor2", {"A": count_nets[0][1], "B": count_nets[1][1], "Y": aligned_net}),
                      ("inv", {"A": aligned_net, "Y": unaligned_net})]
    else:
        flag_cells = [("nand2", {"A": count_nets[0][1], "B": count_nets[1][1], "Y": unaligned_net})]

    # Choose the cluster and decode with the least wire
    # The mux joins the buffer, the old bit's driver and the decode, the first
    # flag gate joins both count registers, and each flag gate the next one or
    # the mux.
    buffer_place = place(netlist, buffer)
    read_place = place(netlist, netlist.driver[read_net][1])
    count_places = [place(netlist, cell) for cell, _ in count_nets]
    best = None
    for cluster, kinds in sorted(free.items()):
        chosen = {}
        for kind, _ in flag_cells + [("mux2", None)]:
            options = sorted(k for k in kinds if k == kind or (kind == "inv" and re.fullmatch(r"inv\d+", k)))
            if not options:
                break
            chosen[kind] = clusters[cluster][options[0]]
        else:
            mux_place = place(netlist, chosen["mux2"])
            gates = [place(netlist, chosen[kind]) for kind, _ in flag_cells]
            wire = (distance(mux_place, buffer_place) + distance(mux_place, read_place)
                    + sum(distance(gates[0], point) for point in count_places)
                    + sum(distance(a, b) for a, b in zip(gates, gates[1:] + [mux_place])))
            for status_net in candidates:
                total = wire + distance(mux_place, place(netlist, netlist.driver[status_net][1]))
                if best is None or total < best[0]:
                    best = (total, cluster, chosen, status_net)
    if best is None:
        fail(f"no cluster has a free {', '.join(kind for kind, _ in flag_cells)} and mux2")
    _, cluster, chosen, status_net = best
    mux = chosen["mux2"]
    status_driver = netlist.driver[status_net][1]
    note(f"STATUS decode: net {status_net} from {status_driver} ({netlist.cells[status_driver]['master']}), "
         f"{loads(netlist, status_net)} loads")
    units = 1000.0
    note(f"cluster {cluster}: {', '.join(chosen[kind] for kind, _ in flag_cells)} and {mux}, "
         f"{best[0] / units:.1f} um of pin-to-pin distance")
    for label, point in (("buffer", buffer_place), ("read-data driver", read_place),
                         ("STATUS decode driver", place(netlist, status_driver)), ("count bit 0", count_places[0]),
                         ("count bit 1", count_places[1])):
        note(f"distance from the mux to the {label}: {distance(place(netlist, mux), point) / units:.1f} um")

    # Check the new function before writing it
    # The spares are evaluated from their Liberty functions on the count
    # registers' nets, and the result is held to the specified flag on the
    # register values, ~&count[1:0], and to the old bit elsewhere.
    values = {count_nets[0][1]: stored[0], count_nets[1][1]: stored[1]}
    for kind, pins in flag_cells:
        master = netlist.cells[chosen[kind]]["master"]
        inputs = {pin: values[net] for pin, net in pins.items() if pin != "Y"}
        values[pins["Y"]] = cell_output(library, master, "Y", inputs)
    unaligned = ~(count[0] & count[1]) & MASK
    if values[unaligned_net] != unaligned:
        fail("the flag from the spares differs from ~&count[1:0] on the register values")
    mux_master = netlist.cells[mux]["master"]
    new_bit = cell_output(library, mux_master, "X", {"A0": logic.value(read_net), "A1": values[unaligned_net],
                                                     "S": logic.value(status_net)})
    expected = logic.value(read_net) | (status & unaligned)
    if new_bit != expected:
        fail("the mux does not give the old bit or the new flag")

    # Keep the nets that are routed again off Via4 and above
    # Their wires are taken out and routed anew on Metal2 to Metal4, so a net
    # with wire on an upper layer would change that layer's mask.
    used_cells = [chosen[kind] for kind, _ in flag_cells] + [mux]
    touched = {count_nets[0][1], count_nets[1][1], read_net, status_net}
    touched |= {netlist.pins[cell][pin][1] for cell in used_cells for pin, (direction, net)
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
    for name in [pins["Y"] for _, pins in flag_cells] + [read_new_net]:
        if name in netlist.driver or name in netlist.loads:
            fail(f"net {name} exists already")
    wiring = []
    for kind, pins in flag_cells:
        for pin, net in pins.items():
            wiring.append((chosen[kind], pin, net))
    wiring += [(mux, "A0", read_net), (mux, "A1", unaligned_net), (mux, "S", status_net), (mux, "X", read_new_net)]
    lines = [f"spare_net {pins['Y']}" for _, pins in flag_cells] + [f"spare_net {read_new_net}"]
    lines += [f"spare_rewire {cell} {pin} {net}" for cell, pin, net in wiring]
    lines.append(f"spare_rewire {buffer} A {read_new_net}")
    with open(args.patch, "w") as handle:
        handle.write("# Generated by scripts/spare_eco.py from the routed database\n")
        for line in lines:
            handle.write(" ".join("{" + word + "}" for word in line.split()) + "\n")
    with open(args.used, "w") as handle:
        handle.write("# Generated by scripts/spare_eco.py: spare pins of release 1.3 and their nets\n")
        for cell, pin, net in wiring:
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

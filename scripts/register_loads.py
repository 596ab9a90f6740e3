#!/usr/bin/env python3
# Register load fractions
import argparse
import csv
import re
import sys
import time

FLOP = re.compile(r'^(.*?)\$_(DFFE?)_[A-Z0-9]+_$')
INDEX = re.compile(r'^(.*)\[(\d+)\]$')
CLOCKS = ('core_clk', 'fab_clk')
ENABLES = ('a_en', 'b_en', 'en')


def fail(message):
    sys.exit(f'register loads: FAIL {message}')


def parse_netlist(path):
    # Map each flop to its clock port through the tree's buffers
    text = open(path).read()
    drivers = {}
    flops = {}
    for statement in text.split(';'):
        head = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)', statement, re.S)
        if not head:
            continue
        cell, name = head.group(1), head.group(2).lstrip('\\')
        if cell in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        pins = {pin: net.strip().lstrip('\\').strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', head.group(3))}
        for pin in ('X', 'Y', 'GCLK'):
            if pin in pins:
                drivers[pins[pin]] = pins
        if FLOP.match(name):
            if 'CLK' not in pins:
                fail(f'flop {name} has no CLK pin')
            flops[name] = pins['CLK']
    clock_of = {}
    for name, net in flops.items():
        seen = 0
        while net not in CLOCKS:
            pins = drivers.get(net)
            source = pins and (pins.get('A') or pins.get('CLK'))
            if not source or seen > 64:
                fail(f'clock of {name} not traced past net {net}')
            net = source.lstrip('\\').strip()
            seen += 1
        clock_of[name] = net
    return clock_of


def register_bits(clock_of):
    # Split each flop name into group, word and bit
    bits = []
    for name, clock in clock_of.items():
        base, kind = FLOP.match(name).groups()
        word, bit = base, None
        found = INDEX.match(base)
        if found:
            word, bit = found.group(1), int(found.group(2))
        group = word
        while INDEX.match(group):
            group = INDEX.match(group).group(1)
        bits.append((group, word, bit, base, kind, clock))
    return bits


def parse_header(stream, scope_root):
    # Read variables, with ranges, under the design's scope
    scope = []
    variables = {}
    unit = 1.0
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == '$scope':
            scope.append(words[2])
        elif words[0] == '$upscope':
            scope.pop()
        elif words[0] == '$timescale':
            spec = ''.join(words[1:-1]) if words[-1] == '$end' else ''.join(words[1:])
            if not spec:
                spec = next(stream).strip()
            found = re.match(r'(\d+)\s*(s|ms|us|ns|ps|fs)', spec)
            if not found:
                fail(f'timescale not understood: {line.strip()}')
            scale = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}[found.group(2)]
            unit = int(found.group(1)) * scale
        elif words[0] == '$var':
            path = '.'.join(scope)
            if not path.startswith(scope_root):
                continue
            path = path[len(scope_root) + 1:]
            reference = words[4]
            msb, lsb = int(words[2]) - 1, 0
            if len(words) > 6 and words[5].startswith('['):
                found = re.match(r'\[(\d+)(?::(\d+))?\]', words[5])
                msb = int(found.group(1))
                lsb = int(found.group(2) or found.group(1))
            full = f'{path}.{reference}' if path else reference
            variables[full] = (words[3], msb, lsb, int(words[2]))
        elif words[0] == '$enddefinitions':
            return variables, unit
    fail('VCD has no $enddefinitions')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--vcd', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--scope', default='nbis_tb.dut')
    parser.add_argument('--from-ns', type=float, default=0.0)
    parser.add_argument('--to-ns', type=float, default=float('inf'))
    parser.add_argument('--out', required=True)
    parser.add_argument('--enables', required=True)
    args = parser.parse_args()
    started = time.time()

    print(f'register loads: reading {args.netlist}', flush=True)
    clock_of = parse_netlist(args.netlist)
    bits = register_bits(clock_of)
    print(f'register loads: {len(bits)} flops, '
          + ', '.join(f'{sum(1 for b in bits if b[5] == c)} on {c}' for c in CLOCKS), flush=True)

    print(f'register loads: reading the header of {args.vcd}', flush=True)
    stream = open(args.vcd)
    variables, unit = parse_header(stream, args.scope)

    # Attach every flop bit to a VCD variable and position
    watch = {}
    groups = {}
    for group, word, bit, base, kind, clock in bits:
        entry = groups.setdefault(group, {'clock': clock, 'kind': kind, 'bits': 0, 'words': {}})
        if entry['clock'] != clock:
            fail(f'group {group} spans two clocks')
        entry['bits'] += 1
        entry['words'].setdefault(word, 0)
        # A one-element array is dumped without its index
        name = word if word in variables or not word.endswith('[0]') else word[:-3]
        if bit is not None and name in variables:
            code, msb, lsb, width = variables[name]
        elif base in variables and variables[base][3] == 1:
            code, msb, lsb, width = variables[base]
            bit = lsb
        else:
            fail(f'flop {base} has no variable under {args.scope} in the VCD')
        position = msb - bit if msb >= lsb else bit - msb
        if not 0 <= position < width:
            fail(f'flop {base} lies outside its variable\'s range')
        watch.setdefault(code, []).append((group, word, position, width))

    clock_codes = {}
    for clock in CLOCKS:
        if clock not in variables:
            fail(f'clock {clock} not in the VCD')
        clock_codes[variables[clock][0]] = clock
    enables = {}
    for name, (code, msb, lsb, width) in variables.items():
        parts = name.split('.')
        if len(parts) == 2 and parts[1] in ENABLES and re.match(r'u_(snap|fft\d|psd|cir\d)$', parts[0]):
            enables[name] = code
    if not enables:
        fail('no memory port enables in the VCD')

    # Stream the changes
    print(f'register loads: streaming changes, window {args.from_ns} to {args.to_ns} ns', flush=True)
    values = {}
    edges = {clock: 0 for clock in CLOCKS}
    word_loads = {}
    group_loads = {group: 0 for group in groups}
    enable_high = {name: 0 for name in enables}
    first_edge = last_edge = None
    changed = {}
    rose = []
    now = 0.0
    lines = 0

    def close_step():
        nonlocal first_edge, last_edge
        if not rose or not args.from_ns <= now <= args.to_ns:
            return
        first_edge = now if first_edge is None else first_edge
        last_edge = now
        for clock in rose:
            edges[clock] += 1
        hit_words = set()
        hit_groups = set()
        for code, old in changed.items():
            new = values.get(code)
            for group, word, position, width in watch[code]:
                if groups[group]['clock'] not in rose or (group, word) in hit_words:
                    continue
                if old is None or old[position] != new[position]:
                    hit_words.add((group, word))
                    hit_groups.add(group)
        for key in hit_words:
            word_loads[key] = word_loads.get(key, 0) + 1
        for group in hit_groups:
            group_loads[group] += 1
        if 'core_clk' in rose:
            for name, code in enables.items():
                if enable_before.get(code) == '1':
                    enable_high[name] += 1

    enable_codes = set(enables.values())
    enable_before = {}
    for line in stream:
        lines += 1
        if lines % 2000000 == 0:
            print(f'register loads: {lines} lines, {now:.0f} ns', flush=True)
        head = line[0:1]
        if head == '#':
            close_step()
            changed = {}
            rose = []
            enable_before = {code: values.get(code) for code in enable_codes}
            now = int(line[1:]) * unit
            continue
        if head in ('b', 'r'):
            value, code = line[1:].split()
            if head == 'r':
                continue
        elif head in '01xzXZ' and head:
            value, code = head, line[1:].strip()
        elif line.startswith('$') or not line.strip():
            continue
        else:
            fail(f'line {lines} of the changes not understood: {line.strip()[:60]}')
        if code in clock_codes:
            if value == '1' and values.get(code) != '1':
                rose.append(clock_codes[code])
        if code in watch:
            old = values.get(code)
            width = watch[code][0][3]
            value = value.rjust(width, '0' if value[0] in '01' else value[0])[-width:]
            changed.setdefault(code, old)
        values[code] = value
    close_step()
    if first_edge is None:
        fail('no clock edge inside the window')

    # Write the fractions
    with open(args.out, 'w', newline='') as handle:
        table = csv.writer(handle)
        table.writerow(['group', 'clock', 'kind', 'bits', 'words', 'cycles', 'loads', 'load_fraction', 'word_fraction'])
        for group in sorted(groups):
            entry = groups[group]
            cycles = edges[entry['clock']]
            if cycles == 0:
                fail(f'no edge of {entry["clock"]} in the window')
            words = entry['words']
            word_fraction = sum(word_loads.get((group, word), 0) for word in words) / len(words) / cycles
            table.writerow([group, entry['clock'], entry['kind'], entry['bits'], len(words), cycles,
                            group_loads[group], f'{group_loads[group] / cycles:.6f}', f'{word_fraction:.6f}'])
    with open(args.enables, 'w', newline='') as handle:
        table = csv.writer(handle)
        table.writerow(['enable', 'cycles', 'high', 'fraction'])
        for name in sorted(enables):
            cycles = edges['core_clk']
            table.writerow([name, cycles, enable_high[name], f'{enable_high[name] / cycles:.6f}'])
            print(f'register loads: {name:12s} high in {enable_high[name] / cycles:.4f} of core cycles')
    print(f'register loads: window {first_edge:.1f} to {last_edge:.1f} ns, '
          + ', '.join(f'{edges[c]} {c} edges' for c in CLOCKS))
    print(f'register loads: {len(groups)} groups written to {args.out} in {time.time() - started:.0f} s')


if __name__ == '__main__':
    main()

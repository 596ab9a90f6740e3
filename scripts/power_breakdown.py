#!/usr/bin/env python3
# Power breakdown of a sign-off run
import argparse
import csv
import json
import os
import re
import sys

GROUPS = ('clock', 'sequential', 'combinational', 'macro')
FIGURES = {'clock': 'clock_power_mw', 'sequential': 'sequential_power_mw',
           'combinational': 'combinational_power_mw', 'macro': 'macro_power_mw',
           'leakage': 'leakage_power_mw', 'total': 'power_mw'}
UNITS = ('u_sample_in', 'u_notch_bank', 'u_detector', 'u_cir_accum', 'u_regenerator', 'u_cdc', 'u_regs',
         'u_snap', 'u_fft0', 'u_fft1', 'u_psd', 'u_cir0', 'u_cir1', 'u_cir2', 'u_cir3',
         'top level', 'clock tree', 'spares')
FLOP = re.compile(r'^(.*?)\$_(DFFE?)_[A-Z0-9]+_$')
TOLERANCE = 0.005


def fail(message):
    sys.exit(f'power breakdown: FAIL {message}')


def read_classes(path):
    classes = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 3 and words[0] == 'GROUP' and words[1] in ('clock', 'sequential'):
            classes[words[2]] = words[1]
        elif len(words) == 4 and words[0] == 'CLOCK' or words == ['SCRIPT', 'FINISHED']:
            continue
        else:
            fail(f'{path}:{number} not understood: {line.strip()[:60]}')
    if not classes:
        fail(f'{path} classifies no instance')
    return classes


def unit_of(name, group):
    if group == 'clock':
        return 'clock tree'
    if name.startswith('spare_'):
        return 'spares'
    first = name.split('.')[0]
    return first if first in UNITS else 'top level'


def register_group(name):
    found = FLOP.match(name)
    if not found:
        return None, None
    base = found.group(1)
    while re.search(r'\[\d+\]$', base):
        base = re.sub(r'\[\d+\]$', '', base)
    return base, found.group(2)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('run')
    parser.add_argument('--loads', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--top', type=int, default=40)
    args = parser.parse_args()
    name = os.path.basename(os.path.normpath(args.run))
    os.makedirs(args.out, exist_ok=True)

    # Read the run's figures and tables
    print(f'power breakdown: reading {args.run}', flush=True)
    try:
        figures = json.load(open(os.path.join(args.run, 'report.json')))['figures']
    except (OSError, ValueError, KeyError) as error:
        fail(f'report.json of {args.run}: {error}')
    for key in list(FIGURES.values()) + ['internal_power_mw', 'switching_power_mw']:
        if not isinstance(figures.get(key), (int, float)):
            fail(f'report.json has no figure {key}')
    classes = read_classes(os.path.join(args.run, 'power', 'clocks.log'))

    loads = {}
    try:
        for row in csv.DictReader(open(args.loads)):
            loads[row['group']] = row
    except (OSError, KeyError) as error:
        fail(f'loads {args.loads}: {error}')

    # Sum the instances by group, unit and register
    by_group = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    by_unit = {unit: {group: 0.0 for group in GROUPS} for unit in UNITS}
    registers = {}
    path = os.path.join(args.run, 'power', 'instances.tsv')
    with open(path) as handle:
        if handle.readline().split() != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{path} has an unknown header')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                instance, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except (ValueError, IndexError):
                fail(f'{path}:{number} not understood: {line.strip()[:60]}')
            group = 'macro' if cell.startswith('RM_') else classes.get(instance, 'combinational')
            by_group[group][0] += internal + switching
            by_group[group][1] += leakage
            by_group[group][2] += total
            by_unit[unit_of(instance, group)][group] += total
            register, kind = register_group(instance) if group == 'sequential' else (None, None)
            if register:
                entry = registers.setdefault(register, {'bits': 0, 'kind': kind, 'power': 0.0})
                entry['bits'] += 1
                entry['power'] += total

    # Hold the sums to the report's figures
    sums = {group: by_group[group][2] for group in GROUPS}
    sums['leakage'] = sum(value[1] for value in by_group.values())
    sums['total'] = sum(value[2] for value in by_group.values())
    for key, figure in FIGURES.items():
        reported = figures[figure]
        if abs(sums[key] - reported) > TOLERANCE * max(abs(reported), 1e-9):
            fail(f'{key} sums to {sums[key]:.4f} mW over the instances, the report gives {reported:.4f} mW')
    print(f'power breakdown: instance sums agree with report.json within {TOLERANCE:.1%}')

    # Group table
    total = figures['power_mw']
    labels = {'clock': 'clock network', 'sequential': 'sequential', 'combinational': 'combinational',
              'macro': 'memories (macros)'}
    group_rows = [[labels[group], f'{by_group[group][0]:.3f}', f'{by_group[group][1]:.4f}',
                   f'{figures[FIGURES[group]]:.3f}', f'{figures[FIGURES[group]] / total:.1%}'] for group in GROUPS]
    group_rows.append(['leakage (in the above)', '', f'{figures["leakage_power_mw"]:.4f}',
                       f'{figures["leakage_power_mw"]:.3f}', f'{figures["leakage_power_mw"] / total:.1%}'])
    group_rows.append(['total', f'{figures["internal_power_mw"] + figures["switching_power_mw"]:.3f}',
                       f'{figures["leakage_power_mw"]:.4f}', f'{total:.3f}', '100.0%'])
    group_header = ['group', 'dynamic mW', 'leakage mW', 'total mW', 'share']

    # Unit table
    unit_rows = []
    for unit in UNITS:
        values = by_unit[unit]
        unit_total = sum(values.values())
        unit_rows.append([unit] + [f'{values[group]:.3f}' for group in GROUPS]
                         + [f'{unit_total:.3f}', f'{unit_total / total:.1%}'])
    unit_header = ['unit', 'clock mW', 'sequential mW', 'combinational mW', 'macro mW', 'total mW', 'share']

    # Register table, by power
    register_rows = []
    for register, entry in sorted(registers.items(), key=lambda item: -item[1]['power']):
        if register not in loads:
            fail(f'register {register} has no load fraction in {args.loads}')
        load = loads[register]
        if int(load['bits']) != entry['bits']:
            fail(f'register {register} has {entry["bits"]} bits here and {load["bits"]} in {args.loads}')
        register_rows.append([register, entry['bits'], 'yes' if entry['kind'] == 'DFFE' else 'no', load['clock'],
                              f'{entry["power"]:.4f}', f'{float(load["load_fraction"]):.4f}',
                              f'{float(load["word_fraction"]):.4f}'])
    register_header = ['register', 'bits', 'enable', 'clock', 'power mW', 'load fraction', 'word load fraction']

    enabled = [row for row in register_rows if row[2] == 'yes']
    enabled_power = sum(float(row[4]) for row in enabled)
    mean_load = sum(float(row[5]) for row in enabled) / len(enabled)
    weighted_load = sum(float(row[4]) * float(row[5]) for row in enabled) / enabled_power
    flop_power = sum(float(row[4]) for row in register_rows)
    summary = [f'{len(enabled)} of {len(register_rows)} registers have a load enable and take '
               f'{enabled_power:.3f} mW of the {flop_power:.3f} mW of the flops.',
               f'Their mean load fraction is {mean_load:.4f} ({weighted_load:.4f} weighted by power).']

    # Write CSV and reStructuredText
    for suffix, header, rows in (('groups', group_header, group_rows), ('units', unit_header, unit_rows),
                                 ('registers', register_header, register_rows)):
        with open(os.path.join(args.out, f'{name}_{suffix}.csv'), 'w', newline='') as handle:
            csv.writer(handle).writerows([header] + rows)
    text = [f'Power of {name}', '=' * len(f'Power of {name}'), '',
            'Typical corner, workload activity, in mW.', '']
    text += rst_table(group_header, group_rows) + ['']
    text += rst_table(unit_header, unit_rows) + ['']
    text += rst_table(register_header, register_rows[:args.top]) + [''] + summary
    with open(os.path.join(args.out, f'{name}.rst'), 'w') as handle:
        handle.write('\n'.join(text) + '\n')
    print('\n'.join(text[4:]))
    print(f'power breakdown: wrote {args.out}/{name}.rst and {name}_groups.csv, _units.csv, _registers.csv')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Power of a signed-off layout by cell class, unit, macro, clock gate and ungated flop group."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.001  # classes against the table total

KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(')
CONNECTION = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L'}
DOMAIN_MUXES = {'u_clock_reset.u_dec_mux.u_mux': 'clk_dec',
                'u_clock_reset.u_in_mux.u_mux': 'clk_in',
                'u_clock_reset.u_out_mux.u_mux': 'clk_out'}
CLOCK_DOMAINS = {'clk_dec', 'clk_in', 'clk_out', 'clk_scan'}
FLOP_SUFFIX = re.compile(r'\$_\w+_$')
BIT_INDEX = re.compile(r'(\[\d+\])+$')
CLOCK_BUFFER = re.compile(r'^clkbuf_|_clock_buffer$|_delay\d+$')
REPAIR_BUFFER = re.compile(r'^(rebuffer|load_slew|remap)\d+$')
HOLD_BUFFER = re.compile(r'^(eco_)?hold\d+$')


class InputError(Exception):
    pass


# READERS
def read_table(path):
    if not os.path.isfile(path):
        raise InputError(f'{path}: no such file')
    rows = {}
    with open(path) as lines:
        header = lines.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise InputError(f'{path}:1: unexpected header')
        for number, line in enumerate(lines, 2):
            fields = line.rstrip('\n').split('\t')
            try:
                if len(fields) != 6:
                    raise ValueError
                powers = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f'{path}:{number}: cannot parse "{line.strip()[:80]}"')
            if fields[0] in rows:
                raise InputError(f'{path}:{number}: instance {fields[0]} listed twice')
            rows[fields[0]] = (fields[1], powers)
    if not rows:
        raise InputError(f'{path}: no instances')
    return rows


def read_activity(path):
    if not os.path.isfile(path):
        raise InputError(f'{path}: no such file')
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith('set '):
                continue
            found = ACTIVITY.match(line)
            try:
                if not found:
                    raise ValueError
                name = re.sub(r'\\(.)', r'\1', found.group(1))
                activity[name] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise InputError(f'{path}:{number}: cannot parse "{line.strip()[:80]}"')
    if not activity:
        raise InputError(f'{path}: no activity')
    return activity


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f'{path}: no such file')
    instances = {}
    statement = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if statement is None:
                found = INSTANCE.match(line)
                if not found or found.group(1) in KEYWORDS:
                    continue
                cell, name = found.group(1), found.group(2).lstrip('\\')
                statement = [line[found.end():]]
                start = number
            else:
                statement.append(line)
            if line.rstrip().endswith(';'):
                pins = {pin: net.lstrip('\\').strip() for pin, net in CONNECTION.findall(''.join(statement))}
                instances[name] = (cell, pins)
                statement = None
    if statement is not None:
        raise InputError(f'{path}:{start}: instance {name} not closed')
    if not instances:
        raise InputError(f'{path}: no instances')
    return instances


def read_clock_energy(folder):
    # The macro view charges its clock pin energy on every edge, whatever ce_in is.
    paths = sorted(glob.glob(os.path.join(folder, 'power', 'macro*.lib')))
    if not paths:
        raise InputError(f'{folder}/power: no macro view (macro*.lib)')
    text = open(paths[0]).read()
    found = re.search(r'pin\s*\(\s*clk\s*\).*?rise_power.*?values\s*\(\s*"([\d.]+).*?'
                      r'fall_power.*?values\s*\(\s*"([\d.]+)', text, re.S)
    if not found:
        raise InputError(f'{paths[0]}: no clock pin energy')
    return (float(found.group(1)) + float(found.group(2))) / 2 * 1e-12


# CLOCK TRACING
def clock_tracer(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    cache = {}

    def trace(net):
        path = []
        found = []
        top_gate = None
        while True:
            if net in cache:
                domain, top_gate = cache[net]
                break
            path.append(net)
            driver = drivers.get(net)
            if driver is None:
                domain = net
                break
            cell, pins = instances[driver]
            if driver in DOMAIN_MUXES:
                domain = DOMAIN_MUXES[driver]
                break
            if cell.startswith('ICG'):
                found.append((len(path), driver))
                net = pins.get('CLK')
            elif re.match(r'(BUF|INV|CKINV|HB)', cell):
                net = pins.get('A')
            else:
                domain = 'unknown'
                break

        # A net takes the nearest gate above it.
        for index, walked in enumerate(path):
            gate = next((name for position, name in found if position > index), top_gate)
            cache[walked] = (domain, gate)
        return cache[path[0]] if path else (domain, top_gate)

    return trace


def gate_label(gate):
    return gate[:-len('.u_icg')] if gate.endswith('.u_icg') else gate


def register_name(instance):
    return BIT_INDEX.sub('', FLOP_SUFFIX.sub('', instance))


def unit_of(instance):
    return instance.split('.')[0] if '.' in instance else 'flow cells (no unit)'


# CLASSES
def classify(name, cell, pins, trace):
    # Spares sit on tie nets, so their flops trace to no clock.
    spare = re.match(r'spare_(c?)[^_]*_', name)
    if spare:
        return 'spares', 'channel islands' if spare.group(1) else 'grid islands'
    if cell.startswith('fakeram'):
        return 'macros', None
    if cell.startswith('ICG'):
        return 'clock gates', None
    if re.match(r'(TAPCELL|FILLER|DECAP)', cell):
        return 'other', 'fill, decap and tap'
    if HOLD_BUFFER.match(name):
        return 'hold buffers', 'ECO' if name.startswith('eco_') else 'flow'
    if REPAIR_BUFFER.match(name):
        return 'repair buffers', REPAIR_BUFFER.match(name).group(1)
    if CLOCK_BUFFER.search(name) or name in DOMAIN_MUXES:
        domain, gate = trace(pins.get('Y', ''))
        if domain not in CLOCK_DOMAINS:
            raise InputError(f'clock buffer {name} not traced to a clock source (reached {domain})')
        if domain == 'clk_dec':
            domain += ', below gates' if gate else ', above gates'
        return 'clock tree', domain
    if re.match(r'(SDF|DFF|ASYNC_DFF)', cell):
        domain, gate = trace(pins.get('CLK', ''))
        if domain not in CLOCK_DOMAINS:
            raise InputError(f'flop {name} not traced to a clock source (reached {domain})')
        if gate:
            return 'flops', 'gate ' + gate_label(gate)
        return 'flops', 'ungated ' + domain
    if name.startswith('scan_enable_level'):
        return 'other', 'scan enable tree'
    if re.match(r'(input|output)\d+$', name):
        return 'other', 'port buffers'
    if name.endswith('_data_buffer'):
        return 'other', 'divider data buffers'
    if cell.startswith('TIE'):
        return 'other', 'ties'
    if cell.startswith('DLL') or cell.startswith('DHL'):
        return 'other', 'lock-up latches'
    if '.' in name or re.match(r'_\d+_$', name):
        return 'logic', None
    return 'other', 'unclassified'


# REPORT
CHANGE_BANDS = ((0.0, 'never'), (0.01, 'up to 1%'), (0.1, '1% to 10%'), (0.5, '10% to 50%'), (2.0, 'over 50%'))


def mw(value):
    return f'{value * 1e3:9.3f}'


def print_sums(title, sums, counts, total):
    print(title)
    print(f'  {"":<52} {"cells":>7} {"internal":>9} {"switching":>9} {"leakage":>9} {"total":>9} {"share":>6}')
    for key, (internal, switching, leakage) in sums.items():
        whole = internal + switching + leakage
        print(f'  {key:<52} {counts[key]:>7} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(whole)}'
              f' {100 * whole / total:5.1f}%')
    print()


class Sums:
    def __init__(self):
        self.powers = defaultdict(lambda: [0.0, 0.0, 0.0])
        self.counts = defaultdict(int)

    def add(self, key, powers):
        self.powers[key] = [a + b for a, b in zip(self.powers[key], powers[:3])]
        self.counts[key] += 1

    def total(self):
        return sum(sum(values) for values in self.powers.values())


def report(args):
    table = read_table(os.path.join(args.run, 'power', 'instances.tsv'))
    activity = read_activity(os.path.join(args.run, 'activity', 'activity.tcl'))
    instances = read_netlist(args.netlist)
    clock_energy = read_clock_energy(args.run)

    missing = sorted(set(instances) - set(table))
    if missing:
        raise InputError(f'{len(missing)} netlist instances not in the power table, first {missing[0]}')
    extra = sorted(set(table) - set(instances))
    if extra:
        raise InputError(f'{len(extra)} power table instances not in the netlist, first {extra[0]}')

    def toggles(pin):
        if pin not in activity:
            raise InputError(f'no activity for {pin}')
        return activity[pin][0]

    def probability(pin):
        toggles(pin)
        return activity[pin][1]

    dec_edges = toggles('clk_dec') / 2
    trace = clock_tracer(instances)
    table_total = sum(powers[3] for _, powers in table.values())

    # CLASSIFY
    classes, others, units = Sums(), Sums(), Sums()
    trees = defaultdict(float)
    flops = {}
    macro_gates = {}
    gates = []
    for name, (cell, pins) in instances.items():
        powers = table[name][1]
        kind, detail = classify(name, cell, pins, trace)
        if kind == 'other':
            others.add(detail, powers)
            classes.add('other', powers)
        else:
            classes.add(f'{kind}, {detail}' if detail else kind, powers)
        units.add(unit_of(name), powers)
        if kind == 'clock tree' and detail.endswith('below gates'):
            trees[gate_label(trace(pins['Y'])[1])] += sum(powers[:3])
        elif kind == 'flops':
            flops[name] = (detail, pins, powers)
        elif kind == 'macros':
            macro_gates[name] = trace(pins.get('clk', ''))[1]
        elif kind == 'clock gates':
            gates.append(name)

    if 'unclassified' in others.counts:
        raise InputError(f'{others.counts["unclassified"]} instances fit no class')
    for label, sums in (('classes', classes), ('units', units)):
        if abs(sums.total() - table_total) > TOLERANCE * table_total:
            raise InputError(f'{label} add up to {sums.total() * 1e3:.3f} mW, '
                             f'the table total_w to {table_total * 1e3:.3f} mW')

    print(f'POWER BY CLASS  {args.run}, TT, workload activity, total {table_total * 1e3:.3f} mW, '
          f'clk_dec {dec_edges / 1e9:.4f} GHz')
    print()
    order = sorted(classes.powers, key=lambda key: (key == 'other', key))
    print_sums('CLASSES (mW)', {key: classes.powers[key] for key in order}, classes.counts, table_total)
    print_sums('OTHER (mW)', dict(sorted(others.powers.items())), others.counts, table_total)
    print_sums('UNITS (mW)', dict(sorted(units.powers.items(), key=lambda item: -sum(item[1]))),
               units.counts, table_total)

    # MACROS
    print('MACROS')
    print(f'  {"macro (.u_sram.u_macro)":<50} {"clock":>6} {"access":>7} {"per edge":>8} {"internal":>9}'
          f' {"clock mW":>9} {"gated":>9} {"saving":>9}')
    savings = 0.0
    for name in sorted(macro_gates):
        clock = toggles(name + '.clk')
        access = probability(name + '.ce_in')
        share = clock / 2 / dec_edges
        clock_power = clock * clock_energy
        gated_power = min(2 * access * dec_edges * clock_energy, clock_power)
        savings += clock_power - gated_power
        print(f'  {name.replace(".u_sram.u_macro", ""):<50} {share:6.3f} {access:7.4f}'
              f' {access / share if share else 0.0:8.4f} {mw(table[name][1][0])} {mw(clock_power)}'
              f' {mw(gated_power)} {mw(clock_power - gated_power)}')
    print('  clock: rising edges per clk_dec edge; access: share of clk_dec cycles with ce_in high;')
    print('  per edge: access over clock; gated: clock pin power with a pulse only in access cycles')
    print(f'  clock pin energy {clock_energy * 1e12:.3f} pJ an edge; saving of all macros {savings * 1e3:.3f} mW')
    print()

    # CLOCK GATES
    behind = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (detail, pins, powers) in flops.items():
        if detail.startswith('gate '):
            entry = behind[detail[len('gate '):]]
            entry[0] += 1
            entry[1] += powers[0]
            entry[2] += sum(powers[:3])
    print('CLOCK GATES')
    print(f'  {"gate":<52} {"duty":>6} {"ENA":>6} {"flops":>6} {"internal":>9} {"total":>9}'
          f' {"tree":>9} {"macros":>6}')
    for name in sorted(gates):
        label = gate_label(name)
        duty = toggles(name + '.GCLK') / toggles(name + '.CLK')
        count, internal, whole = behind[label]
        below = sum(1 for gate in macro_gates.values() if gate == name)
        print(f'  {label:<52} {duty:6.3f} {probability(name + ".ENA"):6.3f} {count:>6} {mw(internal)}'
              f' {mw(whole)} {mw(trees[label])} {below:>6}')
    print('  duty: gated clock toggles over input clock toggles; ENA: share of time the enable is high;')
    print('  internal and total of the flops behind the gate, tree: clock buffers below it, in mW')
    print()

    # UNGATED FLOPS
    groups = defaultdict(lambda: {'count': 0, 'powers': [0.0, 0.0, 0.0], 'change': 0.0, 'data': 0.0})
    bands = defaultdict(lambda: [0, 0.0])
    for name, (detail, pins, powers) in flops.items():
        if not detail.startswith('ungated '):
            continue
        edges = toggles(name + '.CLK') / 2
        output = name + ('.QN' if 'QN' in pins else '.Q')
        change = toggles(output) / edges if edges else 0.0
        group = groups[(detail[len('ungated '):], register_name(name))]
        group['count'] += 1
        group['powers'] = [a + b for a, b in zip(group['powers'], powers[:3])]
        group['change'] += change
        group['data'] += toggles(name + '.D') / edges if edges else 0.0
        band = next(label for limit, label in CHANGE_BANDS if change <= limit)
        bands[band][0] += 1
        bands[band][1] += powers[0]

    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    for (domain, register), group in groups.items():
        entry = by_unit[(domain, unit_of(register))]
        entry[0] += group['count']
        entry[1] += group['powers'][0]
        entry[2] += sum(group['powers'])
    print('UNGATED FLOPS BY DOMAIN AND UNIT')
    print(f'  {"domain":<8} {"unit":<28} {"flops":>6} {"internal":>9} {"total":>9}')
    for (domain, unit), (count, internal, whole) in sorted(by_unit.items(), key=lambda item: -item[1][2]):
        print(f'  {domain:<8} {unit:<28} {count:>6} {mw(internal)} {mw(whole)}')
    print()

    print('UNGATED FLOPS BY SHARE OF EDGES AT WHICH Q CHANGES')
    for _, band in CHANGE_BANDS:
        count, internal = bands.get(band, (0, 0.0))
        print(f'  {band:<12} {count:>6} flops {mw(internal)} mW internal')
    print()

    print(f'UNGATED REGISTERS HOLDING IN {100 * args.hold_share:.0f}% OF EDGES OR MORE, '
          f'{args.least_power} mW OR MORE INTERNAL')
    print(f'  {"domain":<8} {"register":<46} {"flops":>5} {"Q chg":>6} {"D tgl":>6} {"internal":>9} {"total":>9}')
    listed = [0, 0.0, 0.0]
    for (domain, register), group in sorted(groups.items(), key=lambda item: -item[1]['powers'][0]):
        change = group['change'] / group['count']
        if change > 1 - args.hold_share or group['powers'][0] * 1e3 < args.least_power:
            continue
        listed[0] += group['count']
        listed[1] += group['powers'][0]
        listed[2] += sum(group['powers'])
        print(f'  {domain:<8} {register:<46} {group["count"]:>5} {change:6.3f}'
              f' {group["data"] / group["count"]:6.3f} {mw(group["powers"][0])} {mw(sum(group["powers"]))}')
    print(f'  {"all listed":<55} {listed[0]:>5} {"":>13} {mw(listed[1])} {mw(listed[2])}')
    print('  Q chg: share of edges at which Q changes (D differs from Q); D tgl: D toggles an edge')
    print()

    print(f'PASS  {len(instances)} instances; classes and units add up to {classes.total() * 1e3:.3f} mW, '
          f'the table to {table_total * 1e3:.3f} mW')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('run', help='sign-off run folder (power/, activity/)')
    parser.add_argument('netlist', help='final netlist of the same layout')
    parser.add_argument('--hold-share', type=float, default=0.9,
                        help='least share of edges at which a listed register holds its value')
    parser.add_argument('--least-power', type=float, default=0.005,
                        help='least internal power of a listed register, mW')
    args = parser.parse_args()
    try:
        report(args)
    except InputError as error:
        print(f'FAIL  {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())

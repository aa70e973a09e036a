#!/usr/bin/env python3
"""Record of the iteration-count ECO: islands and masters, new cells, rerouted nets, long lines,
hold buffers, chains and the fix paths against the specification's detour figures."""

import argparse
import collections
import glob
import os
import re
import sys

from rehearsal_summary import hold_buffers, read_changes, table

HOLD_LIMIT = 4000
LONG_UM = 25.0

# Detour cost at SS per um of the specification's table (Spare cells and
# metal-only fixes, Detour cost), and the setup slack that one stage with a
# 30 um detour needs (Slack a fix path needs)
DETOUR_PS_PER_UM = {'INVx2': 0.54, 'INVx4': 0.31, 'BUFx2': 0.48, 'BUFx4': 0.28, 'NAND2xp5': 1.35,
                    'NOR2xp33': 2.52, 'AOI22xp5': 1.70, 'OAI22xp5': 1.70, 'AO22x1': 0.94, 'HB2xp67': 1.37,
                    'AND2x2': 0.50, 'OR2x2': 0.48, 'XOR2xp5': 1.71, 'XNOR2xp5': 1.69, 'NAND3xp33': 1.65,
                    'NOR3xp33': 2.50, 'SDFHx1': 1.08}
NEED_30_UM = {'INVx2': 38.3, 'INVx4': 26.3, 'BUFx2': 52.9, 'BUFx4': 50.5, 'NAND2xp5': 80.8, 'NOR2xp33': 130.7,
              'AOI22xp5': 98.4, 'OAI22xp5': 98.3, 'AO22x1': 80.0, 'HB2xp67': 106.7, 'AND2x2': 55.5,
              'OR2x2': 56.2, 'XOR2xp5': 106.0, 'XNOR2xp5': 104.4, 'NAND3xp33': 94.2, 'NOR3xp33': 131.7,
              'SDFHx1': 109.4}


def read_record(path):
    record = collections.defaultdict(list)
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            record[fields[0]].append(fields[1:])
    return record


def read_def(path, wanted):
    """Places of every component, and pins and routed length in um of the nets wanted."""
    places, nets = {}, {}
    units = 1000
    section = None
    text = []
    with open(path) as lines:
        for line in lines:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith(('COMPONENTS', 'NETS ')):
                section = line.split()[0]
            elif line.startswith('END '):
                section = None
            elif section == 'COMPONENTS':
                found = re.match(r'\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if found:
                    places[found.group(1).replace('\\', '')] = (int(found.group(3)) / units, int(found.group(4)) / units)
            elif section == 'NETS':
                stripped = line.strip()
                if stripped.startswith('- '):
                    text = [stripped]
                else:
                    text.append(stripped)
                if stripped.endswith(';'):
                    entry = ' '.join(text)
                    name = entry.split()[1].replace('\\', '')
                    if name in wanted:
                        nets[name] = parse_net(entry, units)
    return places, nets


def parse_net(entry, units):
    head, _, wiring = entry.partition('+ ROUTED')
    pins = re.findall(r'\( (\S+) (\S+) \)', head)
    length = 0.0
    for piece in re.split(r'\bNEW\b', wiring):
        last = None
        for x, y in re.findall(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', piece):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
            length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return [(name.replace('\\', ''), pin) for name, pin in pins], length / units


def read_paths(folder):
    """(layout, mode, corner) -> label -> check -> (slack, start, end), and the worst slacks."""
    paths, worst = {}, {}
    for log in glob.glob(os.path.join(folder, '*.log')):
        layout, mode, corner = os.path.basename(log)[:-4].split('_')
        found = collections.defaultdict(dict)
        with open(log) as lines:
            for line in lines:
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'PATH' and len(fields) == 6:
                    found[fields[1]][fields[2]] = (fields[3], fields[4], fields[5])
                elif fields[0] == 'WORST':
                    worst[layout, mode, corner] = (fields[2], fields[4])
        paths[layout, mode, corner] = found
    return paths, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--record', required=True)
    parser.add_argument('--chains', required=True, help="the ECO's chain list")
    parser.add_argument('--base-chains', required=True)
    parser.add_argument('--def', dest='def_file', required=True, help="the ECO's final DEF")
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--changes', required=True)
    parser.add_argument('--timing', required=True)
    parser.add_argument('--start', type=int, required=True)
    parser.add_argument('--end', type=int, required=True)
    parser.add_argument('--grade', required=True)
    args = parser.parse_args()

    record = read_record(args.record)
    changes = read_changes(args.changes)
    paths, worst = read_paths(args.timing)
    out = [f'Iteration-count ECO, grade {args.grade}', '']
    failed = False

    # ISLANDS AND CELLS
    rows = [('island', 'x um', 'y um', 'masters used')]
    for island, x, y, masters in record['island']:
        rows.append((island, x, y, masters))
    for buffer, master, *_ in record['hold_buffer']:
        island = buffer.split('_')[1]
        rows.append((island, '', '', f'{master}:1 (hold buffer)'))
    out += ['Islands and masters', table(rows), '']
    rows = [('spare', 'master', 'function', 'um from its logic')]
    for spare, master, island, _, _, gap, role in record['cell']:
        rows.append((spare, master, role, gap))
    for buffer, master, name, pin, _ in record['hold_buffer']:
        rows.append((buffer, master, f'hold buffer of {name}/{pin}', ''))
    out += [f'New cells: {len(rows) - 1}', table(rows), '']
    rows = [('master', 'used', 'free in the islands within reach')]
    for master, used, free, islands in record['count']:
        rows.append((master, used, f'{free} in {islands} islands'))
    out += ['Count against the islands in reach, before the edits', table(rows), '']

    # NETS AND LINES
    new_nets = [entry[0] for entry in record['net']] + [entry[4] for entry in record['hold_buffer']]
    rerouted = [entry[0].replace('\\', '') for entry in record['rerouted']]
    places, nets = read_def(args.def_file, set(new_nets) | set(rerouted))
    drivers = {}
    masters = {entry[0]: entry[1] for entry in record['cell']}
    masters.update({entry[0]: entry[1] for entry in record['hold_buffer']})
    for instance, pin, net in record['connect']:
        if pin in ('Y', 'QN'):
            drivers[net] = instance
    for buffer, _, _, _, net in record['hold_buffer']:
        drivers[net] = buffer
    rows = [('new net', 'driver', 'master', 'pins', 'routed um', 'straight um', 'detour um', 'est. ps at SS')]
    detours = {}
    for net in new_nets:
        if net not in nets:
            out.append(f'FAIL  new net {net} is not in the ECO DEF')
            failed = True
            continue
        pins, length = nets[net]
        points = [places[name] for name, _ in pins if name in places]
        straight = (max(x for x, _ in points) - min(x for x, _ in points)) + \
                   (max(y for _, y in points) - min(y for _, y in points))
        master = masters.get(drivers.get(net), '?')
        detour = length - straight
        detours[net] = (master, length, straight, detour)
        cost = DETOUR_PS_PER_UM.get(master)
        rows.append((net, drivers.get(net, '?'), master, len(pins), f'{length:.1f}', f'{straight:.1f}',
                     f'{detour:+.1f}', f'{max(detour, 0) * cost:.1f}' if cost else ''))
    out += ['New nets: routed length against the half perimeter of their pins (the straight connection), and the',
            'detour\'s cost by the specification\'s per-um figure of the driver', table(rows), '']
    rows = [('long line', 'driver', 'master', 'routed um', 'straight um', 'spec. slack need at 30 um, ps')]
    for net, driver, master, source_net, *_ in record['line']:
        _, length, straight, _ = detours.get(net, (master, 0, 0, 0))
        rows.append((net, driver, master, f'{length:.1f}', f'{straight:.1f}', NEED_30_UM.get(master, '')))
    out += ['Long lines', table(rows), '']
    counted = sum(len(changes.get(label, [])) for label in ('new', 'connections changed', 'wires changed only'))
    out.append(f'Nets rerouted by the stage: {len(rerouted)} ({len(record["stuck"])} after DRT-1231)')
    out.append(f'Nets that differ between the base and ECO DEF: {counted} ({len(changes.get("new", []))} new, '
               f'{len(changes.get("connections changed", []))} with changed connections, '
               f'{len(changes.get("wires changed only", []))} with changed wires only, '
               f'{len(changes.get("removed", []))} removed)')
    redrawn = sorted(set(changes.get('wires changed only', [])) - set(rerouted))
    if redrawn:
        out.append('  redrawn by the router beside them: ' + ', '.join(redrawn))
    out.append(f'Router violations after the last detailed route: {record["route_violations"][0][0]}')
    out.append('')

    # FIX PATHS
    rows = [('path', 'check', 'func SS', 'func FF', 'shift SS', 'shift FF', 'base func SS', 'base func FF')]
    labels = []
    for layout_paths in paths.values():
        for label in layout_paths:
            if label not in labels:
                labels.append(label)
    for label in labels:
        for check in ('setup', 'hold'):
            cells = [paths.get(('eco', mode, corner), {}).get(label, {}).get(check, ('',))[0]
                     for mode in ('func', 'shift') for corner in ('slow', 'fast')]
            base = [paths.get(('base', 'func', corner), {}).get(label, {}).get(check, ('',))[0]
                    for corner in ('slow', 'fast')]
            rows.append((label, check, *cells, *base))
    if len(rows) > 1:
        out += ['Fix paths: worst slack in ps, one session a layout, mode and corner (flow extraction)', table(rows)]
        rows = [('layout', 'mode', 'corner', 'worst setup ps', 'worst hold ps')]
        for (layout, mode, corner), (setup, hold) in sorted(worst.items()):
            rows.append((layout, mode, corner, setup, hold))
        out += ['Worst slack of each session', table(rows), '']
    else:
        out += ['Fix paths: no timing sessions yet (make eco-paths)', '']

    # CHAINS
    def summary(path):
        found = {}
        with open(path) as lines:
            for line in lines:
                match = re.match(r'^#\s*chain\s+(\d+),\s*(\d+) flops,.*scan_out (\w+)', line)
                if match:
                    found[int(match.group(1))] = (int(match.group(2)), match.group(3))
        return found
    before, after = summary(args.base_chains), summary(args.chains)
    spliced = {int(entry[0]): entry for entry in record['splice']}
    rows = [('chain', 'flops', 'scan_out', 'base flops', 'base scan_out', 'spare flop', 'after position')]
    for chain in sorted(after):
        entry = spliced.get(chain)
        rows.append((chain, after[chain][0], after[chain][1], before[chain][0], before[chain][1],
                     entry[5] if entry else '', entry[1] if entry else ''))
    out += ['Scan chains', table(rows), '']

    # HOLD BUFFERS
    base_count = hold_buffers(args.base_def)
    island_count = len(record['hold_buffer'])
    total = base_count + island_count
    out.append(f'Hold buffers: {island_count} from the islands and {base_count:,} of the base, '
               f'{total:,} against the grade\'s {HOLD_LIMIT:,}.')
    if total > HOLD_LIMIT:
        out.append(f'FAIL  hold buffers {total:,}, {total - HOLD_LIMIT} over {HOLD_LIMIT:,}')
        failed = True
    out.append(f'Wall time of the stage, plan to final DEF: {args.end - args.start} s')
    print('\n'.join(out))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

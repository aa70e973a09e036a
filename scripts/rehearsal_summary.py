#!/usr/bin/env python3
"""Figures of the ECO rehearsal for its run record."""

import argparse
import collections
import glob
import os
import re
import sys
import time

HOLD_LIMIT = 4000
HOLD_NAME = re.compile(r'^\s*- (hold\d+) ')


def read_record(path):
    record = collections.defaultdict(list)
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            record[fields[0]].append(fields[1:])
    return record


def hold_buffers(def_path):
    count = 0
    with open(def_path) as lines:
        for line in lines:
            if line.startswith('END COMPONENTS'):
                break
            if HOLD_NAME.match(line):
                count += 1
    return count


def read_paths(folder):
    """(layout, mode, corner) -> label -> check -> (slack, length, start, end)."""
    paths = {}
    for log in glob.glob(os.path.join(folder, '*.log')):
        layout, mode, corner = os.path.basename(log)[:-4].split('_')
        table = collections.defaultdict(dict)
        with open(log) as lines:
            for line in lines:
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'PATH' and len(fields) == 7:
                    table[fields[1]][fields[2]] = (float(fields[3]), fields[4], fields[5], fields[6])
        paths[layout, mode, corner] = table
    return paths


def read_changes(path):
    changes = {}
    label = None
    with open(path) as lines:
        for line in lines:
            if line.startswith('  '):
                changes[label].append(line.strip())
            else:
                label = line.split(':')[0]
                changes[label] = []
    return changes


def plain(name):
    return name.replace('\\', '')


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for index, row in enumerate(rows):
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append('  '.join('-' * width for width in widths))
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--record', required=True)
    parser.add_argument('--chains', required=True, help="the rehearsal's chain list")
    parser.add_argument('--timing', required=True, help='folder of the fix path sessions')
    parser.add_argument('--changes', required=True, help='net changes between the base and rehearsal DEF')
    parser.add_argument('--base-def', required=True)
    parser.add_argument('--start', type=int, required=True, help='start of the stage, in seconds since the epoch')
    parser.add_argument('--grade', required=True)
    args = parser.parse_args()

    record = read_record(args.record)
    paths = read_paths(args.timing)
    changes = read_changes(args.changes)
    out = []

    register, register_master, register_setup = record['register'][0]
    island, island_distance = record['island'][0]
    out.append(f'ECO rehearsal, grade {args.grade}')
    out.append('')
    out.append(f'Register {register} ({register_master}), behind clock gate {record["clock_gate"][0][0]}, '
               f'with {register_setup} ps of setup at D in the base (flow constraints, both corners).')
    if record['default']:
        default, reason, passed = record['default'][0]
        if reason != 'taken':
            out.append(f'The default register {default} was passed over ({reason}); {passed} registers in name order '
                       f'from it were passed over in all.')
    out.append(f'Island {island}, {island_distance} um from the logic.')
    out.append('')

    # CONE AND SPARES
    rows = [('original', 'master', 'spare', 'spare master', 'island', 'role')]
    for gate, master, spare, spare_master in record['cone']:
        rows.append((gate, master, spare, spare_master, island, 'cone'))
    rows.append((register, register_master, record['flop'][0][0], record['flop'][0][1], island, 'register'))
    for spare, master in (entry[:2] for entry in record['output_buffer']):
        rows.append(('-', '-', spare, master, island, 'output buffer'))
    for spare, master, _ in record['hold_buffer']:
        rows.append(('-', '-', spare, master, island, 'hold buffer'))
    out.append('Cone and spares used')
    out.append(table(rows))
    out.append('')
    out.append('Cone inputs: ' + ', '.join(entry[0] for entry in record['cone_input']))
    out.append(f'Clock leaf {record["clock_leaf"][0][0]}, scan enable leaf {record["enable_leaf"][0][0]}.')
    out.append('Loads moved to the spare flop: ' + ', '.join(f'{inst}/{pin}' for inst, pin in record['load']))
    out.append('Scan loads moved to the spare flop: ' + ', '.join(f'{inst}/{pin}' for inst, pin in record['scan_load']))
    span, limit = record['output_span'][0]
    out.append(f'The spare flop and its loads span {span} um (a BUFx4 of the island drives them beyond {limit} um).')
    out.append('')

    # NETS
    touched = [entry[0] for entry in record['net']]
    out.append(f'Nets rerouted by the stage: {len(touched)}')
    out.extend(f'  {name}' for name in touched)
    counted = sum(len(changes.get(label, [])) for label in ('new', 'connections changed', 'wires changed only'))
    out.append(f'Nets that differ between the base and rehearsal DEF: {counted} '
               f'({len(changes.get("new", []))} new, {len(changes.get("connections changed", []))} with changed '
               f'connections, {len(changes.get("wires changed only", []))} with changed wires only)')
    redrawn = sorted(set(changes.get('wires changed only', [])) - {name.replace('\\', '') for name in touched}
                     - set(touched))
    if redrawn:
        out.append('  redrawn by the router beside them: ' + ', '.join(redrawn))
    out.append('')

    # FIX PATHS
    rows = [('path', 'check', 'corner', 'base slack ps', 'rehearsal slack ps', 'base um', 'rehearsal um', 'detour um')]
    connections = (('data', 'func', 'data'), ('output', 'func', 'output'),
                   ('scan_in', 'shift', 'scan_in'), ('scan_out', 'shift', 'scan_out'))
    for label, mode, base_label in connections:
        for corner, name in (('slow', 'SS'), ('fast', 'FF')):
            for check in ('setup', 'hold'):
                base = paths.get(('base', mode, corner), {}).get(base_label, {}).get(check)
                new = paths.get(('rehearsal', mode, corner), {}).get(label, {}).get(check)
                if base is None or new is None:
                    rows.append((f'{label} ({mode})', check, name, 'missing', 'missing', '', '', ''))
                    continue
                detour = f'{float(new[1]) - float(base[1]):+.1f}' if '-' not in (new[1], base[1]) else ''
                rows.append((f'{label} ({mode})', check, name, f'{base[0]:+.1f}', f'{new[0]:+.1f}',
                             base[1], new[1], detour))
    out.append('Fix paths: worst slack at each end, and the pin to pin length of the base\'s worst path and of')
    out.append('the path from the same start to the same end through the spares')
    out.append(table(rows))
    for label, mode, base_label in connections:
        base = paths.get(('base', mode, 'slow'), {}).get(base_label, {}).get('setup')
        new = paths.get(('rehearsal', mode, 'slow'), {}).get(label, {}).get('setup')
        if base and new:
            out.append(f'  {label}: base {plain(base[2])} to {plain(base[3])}; '
                       f'rehearsal {plain(new[2])} to {plain(new[3])}')
    out.append('')

    # CHAIN
    chain, position, register_place, successor, _, spare = record['chain_place'][0]
    summary = {}
    with open(args.chains) as lines:
        for line in lines:
            found = re.match(r'^#\s*chain\s+(\d+),\s*(\d+) flops,.*scan_out (\w+)', line)
            if found:
                summary[found.group(1)] = (found.group(2), found.group(3))
    length, scan_out = summary[chain]
    out.append(f'Chain {chain}: {spare} at position {position} in place of {register_place}, before {successor}; '
               f'{length} flops, scan_out {scan_out}.')
    out.append('')

    # HOLD BUFFERS
    base_count = hold_buffers(args.base_def)
    island_count = len(record['hold_buffer'])
    total = base_count + island_count
    # A base already over the limit is reported and the stage goes on, since
    # the rehearsal neither causes that nor may mend it. Island buffers that
    # take a base under the limit over it fail the stage.
    out.append(f'Hold buffers: {island_count} from the island and {base_count} of the base, '
               f'{total:,} against the grade\'s {HOLD_LIMIT:,}.')
    failed = base_count <= HOLD_LIMIT < total
    if total > HOLD_LIMIT:
        cause = 'the island\'s buffers' if failed else 'the base alone'
        out.append(f'{"FAIL" if failed else "OVER"}  hold buffers {total:,}, {total - HOLD_LIMIT} over '
                   f'{HOLD_LIMIT:,}, by {cause}')
    out.append('')
    out.append(f'Wall time of the stage: {int(time.time()) - args.start} s')
    print('\n'.join(out))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

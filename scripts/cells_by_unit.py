#!/usr/bin/env python3
"""Count the cells of a flat netlist by top-level instance, from the instance names."""
import argparse
import gzip
import os
import re
from collections import defaultdict

KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(')
VT_SUFFIX = re.compile(r'_ASAP7_75t_([A-Z]+)$')


def read_library(path):
    """Area and kind of each cell: flop, latch, gate (clock gate), macro or logic."""
    opener = gzip.open if path.endswith('.gz') else open
    cells = {}
    name = None
    macro = not os.path.basename(path).startswith('asap7sc7p5t')
    with opener(path, 'rt') as lines:
        for line in lines:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                name = found.group(1)
                cells[name] = {'area': 0.0, 'kind': 'macro' if macro else 'logic'}
                continue
            if name is None:
                continue
            found = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
            if found:
                cells[name]['area'] = float(found.group(1))
            elif re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                cells[name]['kind'] = 'gate'
            elif re.match(r'\s*ff\s*\(', line) and cells[name]['kind'] == 'logic':
                cells[name]['kind'] = 'flop'
            elif re.match(r'\s*latch\s*\(', line) and cells[name]['kind'] == 'logic':
                cells[name]['kind'] = 'latch'
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--top-label', default='top',
                        help='label for cells whose names carry no instance path')
    parser.add_argument('netlist')
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        for name, cell in read_library(path).items():
            library.setdefault(name, cell)

    units = defaultdict(lambda: defaultdict(float))
    unknown = set()
    with open(args.netlist) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            cell, instance = found.group(1), found.group(2).lstrip('\\')
            if cell not in library:
                unknown.add(cell)
                continue
            unit = instance.split('.', 1)[0] if '.' in instance else args.top_label
            kind = library[cell]['kind']
            counts = units[unit]
            counts['cells'] += 1
            counts[kind] += 1
            counts['area'] += library[cell]['area']
            vt = VT_SUFFIX.search(cell)
            if vt:
                counts['vt_' + vt.group(1)] += 1
    if unknown:
        raise SystemExit('cells missing from the libraries: ' + ' '.join(sorted(unknown)))

    columns = ['cells', 'flop', 'latch', 'gate', 'macro', 'logic', 'area', 'vt_SL']
    heads = ['cells', 'flops', 'latches', 'clock gates', 'macros', 'logic', 'area um2', 'SLVT %']
    rows = []
    total = defaultdict(float)
    for unit in sorted(units, key=lambda name: -units[name]['area']):
        counts = units[unit]
        for key, value in counts.items():
            total[key] += value
        rows.append((unit, counts))
    rows.append(('total', total))

    width = max(len(unit) for unit, _ in rows)
    print(f'{"unit":<{width}}  ' + '  '.join(f'{head:>11}' for head in heads))
    for unit, counts in rows:
        values = []
        for key in columns:
            if key == 'area':
                values.append(f'{counts[key]:11.1f}')
            elif key == 'vt_SL':
                share = 100.0 * counts['vt_SL'] / counts['cells'] if counts['cells'] else 0.0
                values.append(f'{share:11.1f}')
            else:
                values.append(f'{int(counts[key]):11d}')
        print(f'{unit:<{width}}  ' + '  '.join(values))


if __name__ == '__main__':
    main()

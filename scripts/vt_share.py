#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 28.0  # percent of the logic cells

VT_SUFFIX = re.compile(r'_ASAP7_75t_([A-Z]+)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
VT_NAMES = {'L': 'LVT', 'SL': 'SLVT', 'R': 'RVT', 'SRAM': 'SRAM'}
NETLIST_INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(')


def def_masters(path):
    inside = False
    with open(path, errors='replace') as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'COMPONENTS':
                inside = True
            elif fields[0] == 'END' and fields[1:2] == ['COMPONENTS']:
                return
            elif inside and fields[0] == '-' and len(fields) >= 3:
                yield fields[2]


def netlist_masters(path):
    with open(path, errors='replace') as lines:
        for line in lines:
            found = NETLIST_INSTANCE.match(line)
            if found and found.group(1) not in ('module', 'input', 'output', 'wire', 'assign'):
                yield found.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('layout', help='flat netlist (.v) or DEF (.def)')
    parser.add_argument('--limit', type=float, default=SLVT_LIMIT, help='largest SLVT share, percent')
    args = parser.parse_args()

    masters = def_masters(args.layout) if args.layout.endswith('.def') else netlist_masters(args.layout)
    by_vt = Counter()
    physical = 0
    other = 0
    for master in masters:
        found = VT_SUFFIX.search(master)
        if not found:
            other += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            by_vt[VT_NAMES.get(found.group(1), found.group(1))] += 1

    total = sum(by_vt.values())
    print(f'VT SHARE  {args.layout}')
    if total == 0:
        print('FAIL  no standard cells found')
        return 1
    for vt, count in sorted(by_vt.items()):
        print(f'      {vt:<5} {count:>7} cells  {100.0 * count / total:5.1f}%')
    print(f'      left out: {physical} tap, fill and decap cells, {other} macros')

    share = 100.0 * by_vt['SLVT'] / total
    verdict = 'PASS' if share <= args.limit else 'FAIL'
    print(f'{verdict}  SLVT share {share:.1f}% of {total} cells (limit {args.limit:g}%)')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Spare list of the ECO layout: the base's, with the use of every spare that the ECO took."""

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--spares', required=True, help="the base's spare list")
    parser.add_argument('--record', required=True, help="the ECO stage's record")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    use = {}
    with open(args.record) as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'cell':
                use[fields[1]] = fields[7]
            elif fields[0] == 'hold_buffer':
                use[fields[1]] = f'hold buffer of {fields[3]}/{fields[4]}'

    found = collections.Counter()
    with open(args.spares) as source, open(args.out, 'w') as out:
        for line in source:
            line = line.rstrip('\n')
            if line.startswith('#'):
                out.write(line + '\n')
            elif line.startswith('instance\t'):
                out.write(line + '\tuse\n')
            elif line:
                name = line.split('\t')[0]
                out.write(f'{line}\t{use.get(name, "free")}\n')
                found[name] += 1
    missing = sorted(name for name in use if not found[name])
    for name in missing:
        print(f'FAIL  spare list: {name} is used by the ECO but is not in {args.spares}')
    if missing:
        return 1
    print(f"PASS  spare list: {len(use)} of {sum(found.values())} spares in use")
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Fix-register map of the iteration-count ECO: each count register's spare in the ECO netlist and the
register of the resynthesised patched RTL that it implements."""

import argparse
import re
import sys

REGISTER = 'u_egress.codeword_iterations'


def instances(path):
    names = set()
    with open(path) as lines:
        for line in lines:
            found = re.match(r'^\s*\w+\s+(\\\S+|\w+)\s*\(', line)
            if found:
                names.add(found.group(1).lstrip('\\'))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--record', required=True, help="the ECO stage's record")
    parser.add_argument('--synth', required=True, help='the resynthesised netlist of the patched RTL')
    parser.add_argument('--eco', required=True, help="the ECO's final netlist")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    spares = {}
    with open(args.record) as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'register':
                spares[int(fields[2])] = fields[1]
    synthesized = instances(args.synth)
    laid_out = instances(args.eco)
    problems = []
    pairs = []
    for bit, spare in sorted(spares.items()):
        names = sorted(name for name in synthesized if name.startswith(f'{REGISTER}[{bit}]$'))
        if len(names) != 1:
            problems.append(f'{len(names)} registers named {REGISTER}[{bit}]$* in {args.synth}')
            continue
        if spare not in laid_out:
            problems.append(f'no instance {spare} in {args.eco}')
            continue
        pairs.append((spare, names[0]))
    if len(spares) != 4:
        problems.append(f'the record names {len(spares)} count registers, not 4')
    for problem in problems:
        print(f'FAIL  fix-register map: {problem}')
    if problems:
        return 1
    with open(args.out, 'w') as out:
        out.write('instance\tregister\n')
        for spare, name in pairs:
            out.write(f'{spare}\t{name}\n')
            print(f'PASS  fix-register map: {spare} implements {name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Chain list of the rehearsal layout: the base's, with the spare flop in the rebuilt register's place."""

import argparse
import re
import sys

SUMMARY = re.compile(r'^#\s*chain\s+(\d+),\s*(\d+) flops,\s*(\d+) lock-up latches, scan_out (inverted|true)')


def read_list(path):
    header, summary, columns, rows = [], {}, None, []
    with open(path) as lines:
        for line in lines:
            line = line.rstrip('\n')
            found = SUMMARY.match(line)
            if found:
                summary[int(found.group(1))] = int(found.group(3))
            elif line.startswith('#'):
                header.append(line)
            elif line.startswith('chain\t'):
                columns = line
            elif line:
                fields = line.split('\t')
                fields[0], fields[1] = int(fields[0]), int(fields[1])
                rows.append(fields)
    return header, summary, columns, rows


def read_place(path):
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'chain_place':
                return int(fields[1]), int(fields[2]), fields[3], fields[4], fields[5], fields[6]
    raise SystemExit(f'rehearsal chains: no chain place in {path}')


def flops_of(rows, chain):
    return sorted((row for row in rows if row[0] == chain and row[2] == 'flop'), key=lambda row: row[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--chains', required=True, help="the base's chain list")
    parser.add_argument('--record', required=True, help="the ECO stage's record")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    header, lockups, columns, rows = read_list(args.chains)
    chain, position, register, successor, tree, spare = read_place(args.record)
    chains = sorted({row[0] for row in rows})
    lengths = {number: len(flops_of(rows, number)) for number in chains}

    # PLACE
    problems = []
    members = flops_of(rows, chain)
    index = next((number for number, row in enumerate(members) if row[1] == position), None)
    if index is None or members[index][3] != register:
        problems.append(f'{register} is not at position {position} of chain {chain}')
    elif index + 1 >= len(members) or members[index + 1][3] != successor:
        problems.append(f'{successor} does not follow {register} in chain {chain}')
    elif members[index][4] != tree:
        problems.append(f'{register} is on tree {members[index][4]}, not {tree}')
    if any(row[3] == spare for row in rows):
        problems.append(f'{spare} is in the base list already')

    # NEW LIST
    # The spare takes the register's row: position, tree and polarity stay,
    # since both flops invert.
    if not problems:
        members[index][3] = spare

    if max(lengths.values()) - min(lengths.values()) > 1:
        problems.append(f'chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one flop')
    for problem in problems:
        print(f'FAIL  chain list: {problem}')
    if problems:
        return 1

    # Each chain's rows, then its summary line, as the scan stitch writes them
    with open(args.out, 'w') as out:
        for line in header:
            out.write(line + '\n')
        out.write(columns + '\n')
        for number in chains:
            for row in rows:
                if row[0] == number:
                    out.write('\t'.join(str(field) for field in row) + '\n')
            inverted = flops_of(rows, number)[-1][5] == '0'
            out.write(f'# chain {number:2d}, {lengths[number]} flops, {lockups.get(number, 0)} lock-up latches, '
                      f'scan_out {"inverted" if inverted else "true"}\n')
    print(f'PASS  chain list: {spare} at position {position} of chain {chain} in place of {register}; '
          f'chains of {min(lengths.values())} to {max(lengths.values())} flops')
    return 0


if __name__ == '__main__':
    sys.exit(main())

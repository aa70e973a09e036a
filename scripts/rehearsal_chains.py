#!/usr/bin/env python3
"""Chain list of the rehearsal layout: the base's, with the spare flop spliced in."""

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


def read_splice(path):
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'splice':
                return int(fields[1]), int(fields[2]), fields[3], fields[4], fields[5], fields[6]
    raise SystemExit(f'rehearsal chains: no splice in {path}')


def flops_of(rows, chain):
    return sorted((row for row in rows if row[0] == chain and row[2] == 'flop'), key=lambda row: row[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--chains', required=True, help="the base's chain list")
    parser.add_argument('--record', required=True, help="the ECO stage's record")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    header, lockups, columns, rows = read_list(args.chains)
    chain, position, flop_a, flop_b, tree, spare = read_splice(args.record)
    chains = sorted({row[0] for row in rows})
    lengths = {number: len(flops_of(rows, number)) for number in chains}

    # SPLICE POINT
    problems = []
    members = flops_of(rows, chain)
    if lengths[chain] != min(lengths.values()):
        problems.append(f'chain {chain} has {lengths[chain]} flops, not the fewest ({min(lengths.values())})')
    if position + 1 >= len(members) or members[position][3] != flop_a or members[position + 1][3] != flop_b:
        problems.append(f'{flop_a} and {flop_b} are not at positions {position} and {position + 1} of chain {chain}')
    if any(row[0] == chain and row[2] == 'lockup' and row[1] == position for row in rows):
        problems.append(f'a lock-up latch follows position {position} of chain {chain}')
    if any(row[3] == spare for row in rows):
        problems.append(f'{spare} is in the base list already')

    # NEW LIST
    # Every flop behind the spare moves one place on and holds the opposite
    # polarity, since the spare inverts too.
    if not problems:
        spare_row = [chain, position + 1, 'flop', spare, tree, str(1 - int(members[position][5]))]
        for row in rows:
            if row[0] == chain and row[1] > position:
                row[1] += 1
                if row[2] == 'flop':
                    row[5] = str(1 - int(row[5]))
        rows.append(spare_row)
        rows.sort(key=lambda row: (row[0], row[1], row[2] != 'flop'))
        lengths[chain] += 1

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
    print(f'PASS  chain list: {spare} at position {position + 1} of chain {chain}, now {lengths[chain]} flops; '
          f'chains of {min(lengths.values())} to {max(lengths.values())} flops')
    return 0


if __name__ == '__main__':
    sys.exit(main())

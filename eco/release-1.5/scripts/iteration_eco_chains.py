#!/usr/bin/env python3
"""Chain list of the ECO layout: the base's, with each spare count register spliced in."""

import argparse
import sys

from rehearsal_chains import read_list


def read_splices(path):
    splices = []
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'splice':
                splices.append((int(fields[1]), int(fields[2]), fields[3], fields[4], fields[5], fields[6]))
    if not splices:
        raise SystemExit(f'iteration ECO chains: no splice in {path}')
    return splices


def escaped(name):
    """An instance name as the chain list writes it."""
    return name.replace('[', '\\[').replace(']', '\\]')


def flops_of(rows, chain):
    return sorted((row for row in rows if row[0] == chain and row[2] == 'flop'), key=lambda row: row[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--chains', required=True, help="the base's chain list")
    parser.add_argument('--record', required=True, help="the ECO stage's record or plan")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    header, lockups, columns, rows = read_list(args.chains)
    splices = read_splices(args.record)
    chains = sorted({row[0] for row in rows})
    lengths = {number: len(flops_of(rows, number)) for number in chains}
    base_lengths = dict(lengths)
    shortest = min(lengths.values())
    problems = []
    if len({chain for chain, *_ in splices}) != len(splices):
        problems.append('two spare flops go into one chain')

    # SPLICES
    # The spare flop takes the scan input of B, so it holds what B held, and B
    # and every flop behind it now follow the spare's QN: one more inversion.
    for chain, position, flop_a, flop_b, tree, spare in splices:
        members = flops_of(rows, chain)
        if base_lengths[chain] != shortest:
            problems.append(f'chain {chain} has {base_lengths[chain]} flops, not the fewest ({shortest})')
            continue
        if position + 1 >= len(members) or members[position][3] != escaped(flop_a) \
                or members[position + 1][3] != escaped(flop_b):
            problems.append(f'{flop_a} and {flop_b} are not at positions {position} and {position + 1} of chain {chain}')
            continue
        if any(row[0] == chain and row[2] == 'lockup' and row[1] == position for row in rows):
            problems.append(f'a lock-up latch follows position {position} of chain {chain}')
            continue
        if any(row[3] == escaped(spare) for row in rows):
            problems.append(f'{spare} is in the chain list already')
            continue
        spare_row = [chain, position + 1, 'flop', escaped(spare), tree, members[position + 1][5]]
        for row in rows:
            if row[0] == chain and row[1] > position:
                row[1] += 1
                if row[2] == 'flop':
                    row[5] = str(1 - int(row[5]))
        rows.append(spare_row)
        lengths[chain] += 1
    rows.sort(key=lambda row: (row[0], row[1], row[2] != 'flop'))

    if max(lengths.values()) - min(lengths.values()) > 1:
        problems.append(f'chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one flop')
    for problem in problems:
        print(f'FAIL  chain list: {problem}')
    if problems:
        return 1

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
    for chain, position, _, _, _, spare in splices:
        print(f'PASS  chain list: {spare} at position {position + 1} of chain {chain}, now {lengths[chain]} flops')
    print(f'PASS  chain list: chains of {min(lengths.values())} to {max(lengths.values())} flops')
    return 0


if __name__ == '__main__':
    sys.exit(main())

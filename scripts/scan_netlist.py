#!/usr/bin/env python3
"""Netlist and chain table for the scan shift simulation, optionally with one chain cut."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
PHYSICAL = re.compile(r'^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$')
SUMMARY = re.compile(r'^#\s*chain\s+(\d+),\s*(\d+) flops,.*scan_out (inverted|true)')


def read_chains(path):
    flops = defaultdict(list)
    summary = {}
    with open(path) as lines:
        for line in lines:
            found = SUMMARY.match(line)
            if found:
                summary[int(found.group(1))] = (int(found.group(2)), found.group(3) == 'inverted')
                continue
            fields = line.rstrip('\n').split('\t')
            if line.startswith('#') or len(fields) < 6 or fields[2] != 'flop':
                continue
            chain, position = int(fields[0]), int(fields[1])
            flops[chain].append((position, fields[3].replace('\\', ''), fields[5] == '1'))
    return flops, summary


def chain_table(flops, summary):
    """Length and scan_out inversion of each chain, checked against the list's own summary."""
    table = []
    problems = []
    for chain in range(CHAINS):
        members = sorted(flops.get(chain, []))
        if not members:
            problems.append(f'chain {chain} has no flops in the list')
            continue
        if [position for position, _, _ in members] != list(range(len(members))):
            problems.append(f'chain {chain} has gaps in its positions')
        # The flop holds the bit inverted where the list says so, and scan_out
        # is its QN, which inverts once more.
        inverted = not members[-1][2]
        if summary.get(chain) != (len(members), inverted):
            problems.append(f'chain {chain}: {len(members)} flops, scan_out '
                            f'{"inverted" if inverted else "true"}, but the summary says {summary.get(chain)}')
        table.append((chain, len(members), inverted))
    return table, problems


def cut_chain(text, instance):
    """Tie the scan input of one flop low, which breaks its chain there."""
    escaped = '\\' + instance + ' '
    start = text.find(' ' + escaped)
    if start < 0:
        raise SystemExit(f'instance {instance} is not in the netlist')
    end = text.find(';', start)
    block = text[start:end]
    cut, count = re.subn(r'\.SI\((?:[^()]|\([^()]*\))*\)', ".SI(1'b0)", block)
    if count != 1:
        raise SystemExit(f'instance {instance} has no single SI connection')
    return text[:start] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain list written by scan stitching')
    parser.add_argument('--out-netlist', required=True)
    parser.add_argument('--out-table', required=True)
    parser.add_argument('--cut', type=int, metavar='CHAIN', help='break this chain in the middle')
    args = parser.parse_args()

    flops, summary = read_chains(args.chains)
    table, problems = chain_table(flops, summary)
    for problem in problems:
        print(f'FAIL  chain list: {problem}')
    if problems or len(table) != CHAINS:
        return 1

    with open(args.netlist) as source:
        text = source.read()
    kept = [line for line in text.splitlines(keepends=True) if not PHYSICAL.match(line)]
    dropped = text.count('\n') - len(kept)
    text = ''.join(kept)

    if args.cut is not None:
        members = sorted(flops[args.cut])
        position, instance, _ = members[len(members) // 2]
        text = cut_chain(text, instance)
        print(f'scan netlist: chain {args.cut} cut at position {position} ({instance})')

    with open(args.out_netlist, 'w') as out:
        out.write(text)
    with open(args.out_table, 'w') as out:
        for chain, length, inverted in table:
            out.write(f'{chain} {length} {int(inverted)}\n')
    print(f'scan netlist: {len(table)} chains of {min(t[1] for t in table)} to {max(t[1] for t in table)} flops, '
          f'{dropped} physical cells left out')
    return 0


if __name__ == '__main__':
    sys.exit(main())

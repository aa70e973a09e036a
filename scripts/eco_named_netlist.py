#!/usr/bin/env python3
"""Copy of an ECO netlist in which each fix register takes the name of the RTL register that it implements."""

import argparse
import re
import sys


def verilog_name(name):
    """A database name as the netlist writes it: escaped where it is no plain identifier."""
    plain = name.replace('\\', '')
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', plain):
        return plain
    return '\\' + plain + ' '


def read_map(path):
    pairs = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'instance':
                continue
            if len(fields) < 2 or not fields[0] or not fields[1]:
                raise ValueError(f'{path}:{number}: no instance and register in "{line.rstrip()}"')
            pairs.append((fields[0], fields[1]))
    if not pairs:
        raise ValueError(f'{path}: no fix register')
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--map', required=True, help='instance and RTL register, one pair a line')
    parser.add_argument('--out', required=True)
    parser.add_argument('--latch-as-buffer', metavar='MASTER',
                        help='read each latch of this master (* for any characters) as a buffer from D to Q')
    args = parser.parse_args()

    try:
        pairs = read_map(args.map)
    except ValueError as error:
        print(f'FAIL  fix-register map: {error}')
        return 1
    registers = [register for _, register in pairs]
    if len(set(registers)) != len(registers) or len({instance for instance, _ in pairs}) != len(pairs):
        print('FAIL  fix-register map: an instance or a register appears twice')
        return 1

    with open(args.netlist) as source:
        text = source.read()
    edits = []
    for instance, register in pairs:
        old, new = verilog_name(instance), verilog_name(register)
        found = list(re.finditer(r'^(\s*\S+\s+)' + re.escape(old) + r'(\s*\()', text, re.MULTILINE))
        if len(found) != 1:
            print(f'FAIL  fix-register map: {len(found)} instances named {old.strip()} in {args.netlist}')
            return 1
        taken = re.search(r'^\s*\S+\s+' + re.escape(new) + r'\s*\(', text, re.MULTILINE)
        if taken:
            print(f'FAIL  fix-register map: {new.strip()} is already an instance of {args.netlist}')
            return 1
        edits.append((found[0], new))

    # Rewritten from the end backwards, so that earlier offsets still hold
    for match, new in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start()] + match.group(1) + new + match.group(2) + text[match.end():]

    # The scan stitch's lock-up latches lie only between a flop and the next
    # flop's scan input, which a proof with scan_en held at 0 never reads.
    # Read as buffers, they leave no register without a partner.
    if args.latch_as_buffer:
        master = re.escape(args.latch_as_buffer).replace(r'\*', r'\w*')
        latch = re.compile(r'^(\s*)' + master +
                           r'\s+(\S+)\s*\(\s*\.CLK\([^)]*\)\s*,\s*\.D\(([^)]*)\)\s*,\s*\.Q\(([^)]*)\)\s*\);', re.M)
        text, count = latch.subn(r'\1BUFx2_ASAP7_75t_L \2 (.A(\3), .Y(\4));', text)
        if count == 0 or re.search(r'^\s*' + master + r'\s', text, re.M):
            print(f'FAIL  latches of {args.latch_as_buffer}: {count} read as buffers, some left or none found')
            return 1
        print(f'PASS  {count} latches of {args.latch_as_buffer} read as buffers')
    with open(args.out, 'w') as out:
        out.write(text)
    for instance, register in pairs:
        print(f'PASS  fix register {instance} named {register}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Register map of the rehearsal, and a copy of its netlist in which the displaced register takes a name of its own."""

import argparse
import re
import sys


def verilog_name(name):
    """A database name as the netlist writes it: escaped where it is no plain identifier."""
    plain = name.replace('\\', '')
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', plain):
        return plain
    return '\\' + plain + ' '


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--record', required=True, help="the ECO stage's record")
    parser.add_argument('--map', required=True, help='map to write: spare flop and the RTL register it implements')
    parser.add_argument('--out', required=True, help='netlist copy to write')
    args = parser.parse_args()

    fields = {}
    with open(args.record) as lines:
        for line in lines:
            entry = line.rstrip('\n').split('\t')
            fields.setdefault(entry[0], entry[1:])
    register, spare = fields['register'][0], fields['flop'][0]
    displaced = register.replace('\\', '') + '_displaced'

    # The old register stays in place with no load. It holds the RTL name,
    # which the map gives to the spare, so it is renamed first.
    with open(args.netlist) as source:
        text = source.read()
    pattern = r'^(\s*\S+\s+)' + re.escape(verilog_name(register)) + r'(\s*\()'
    found = list(re.finditer(pattern, text, re.MULTILINE))
    if len(found) != 1:
        print(f'FAIL  register map: {len(found)} instances named {register} in {args.netlist}')
        return 1
    if re.search(r'^\s*\S+\s+' + re.escape(verilog_name(displaced)) + r'\s*\(', text, re.MULTILINE):
        print(f'FAIL  register map: {displaced} is already an instance of {args.netlist}')
        return 1
    match = found[0]
    text = text[:match.start()] + match.group(1) + verilog_name(displaced) + match.group(2) + text[match.end():]
    with open(args.out, 'w') as out:
        out.write(text)

    with open(args.map, 'w') as out:
        out.write('instance\tregister\n')
        out.write(f'{spare}\t{register}\n')
    print(f'PASS  register map: {spare} stands for {register}; the old register is named {displaced}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

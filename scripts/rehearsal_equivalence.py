#!/usr/bin/env python3
"""Copy of the rehearsal netlist in which the spare flop and the register that it stands for swap names."""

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
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    fields = {}
    with open(args.record) as lines:
        for line in lines:
            entry = line.rstrip('\n').split('\t')
            fields.setdefault(entry[0], entry[1:])
    register, spare = verilog_name(fields['register'][0]), verilog_name(fields['flop'][0])

    with open(args.netlist) as source:
        text = source.read()
    declarations = {}
    for name in (register, spare):
        found = list(re.finditer(r'^(\s*\S+\s+)' + re.escape(name) + r'(\s*\()', text, re.MULTILINE))
        if len(found) != 1:
            print(f'FAIL  equivalence copy: {len(found)} instances named {name.strip()} in {args.netlist}')
            return 1
        declarations[name] = found[0]

    # Both declarations are rewritten from the end of the file backwards, so
    # that the first one's offsets still hold.
    swapped = {register: spare, spare: register}
    for name in sorted(declarations, key=lambda key: declarations[key].start(), reverse=True):
        match = declarations[name]
        text = text[:match.start()] + match.group(1) + swapped[name] + match.group(2) + text[match.end():]
    with open(args.out, 'w') as out:
        out.write(text)
    print(f'PASS  equivalence copy: {spare.strip()} and {register.strip()} swap names')
    return 0


if __name__ == '__main__':
    sys.exit(main())

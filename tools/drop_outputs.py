#!/usr/bin/env python3
"""Copy a flat netlist with some outputs of its top turned into plain wires."""
import argparse
import re
import sys


def drop_outputs(text, top, names):
    start = re.search(r'^\s*module\s+\\?%s\s*\(' % re.escape(top), text, re.M)
    if not start:
        sys.exit(f'module {top} not found')
    header_end = text.index(');', start.end())
    header = text[start.end():header_end]
    ports = [port.strip() for port in header.split(',')]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f'not ports of {top}: {" ".join(missing)}')
    kept = ', '.join(port for port in ports if port not in names)
    body = text[header_end:]
    for name in names:
        declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;' % re.escape(name), re.M)
        body, count = declaration.subn(r'\1wire\2%s;' % name, body, count=1)
        if not count:
            sys.exit(f'no output declaration for {name}')
    return text[:start.end()] + kept + body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--drop', action='append', required=True, help='an output port to drop')
    parser.add_argument('netlist')
    parser.add_argument('output')
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, 'w') as target:
        target.write(drop_outputs(text, args.top, args.drop))


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Read-back of the iteration-count ECO netlist: every connection of the plan, and the next state of every
register, macro input, clock gate and output port against the base, from random values at the registers."""

import argparse
import collections
import sys

from iteration_eco_logic import Evaluator, Netlist, read_liberty

LAST_BEAT = 78
DRAINING = 4
WIDTH = 2048


def read_record(path):
    record = collections.defaultdict(list)
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip('\n').split('\t')
            record[fields[0]].append(fields[1:])
    return record


def register(netlist, prefix):
    found = [name for name in netlist.cells if name.startswith(prefix + '$')]
    if len(found) != 1:
        raise SystemExit(f'FAIL  ECO check: {len(found)} registers named {prefix}$*')
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help="the base's final netlist")
    parser.add_argument('--eco', required=True, help="the ECO's final netlist")
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--record', required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    base = Netlist(args.base).index(library)
    eco = Netlist(args.eco).index(library)
    record = read_record(args.record)
    problems = []

    # CONNECTIONS
    # Each planned connection, or the hold buffer that now stands in front of it
    buffered = {(name.replace('\\', ''), pin): (buffer, net) for buffer, _, name, pin, net in record['hold_buffer']}
    for name, pin, net in record['connect']:
        found = eco.net(name, pin) if name in eco.cells else None
        if (name, pin) in buffered:
            buffer, delayed = buffered[name, pin]
            if found != delayed or eco.net(buffer, 'A') != net:
                problems.append(f'{name}/{pin} is on {found}, not on {net} through {buffer}')
        elif found != net:
            problems.append(f'{name}/{pin} is on {found}, not on {net}')
    print(f'{"FAIL" if problems else "PASS"}  ECO check: {len(record["connect"])} planned connections read back '
          f'from the netlist, {len(buffered)} behind island hold buffers')

    # VALUES
    # Leaves take the same random values in both netlists by net name, so each
    # pin is compared bit-parallel over WIDTH vectors.
    base_values = Evaluator(base, width=WIDTH)
    eco_values = Evaluator(eco, width=WIDTH)
    mask = base_values.mask

    def state(evaluator, name):
        return ~evaluator.pin(name, 'QN') & mask

    iteration = [state(base_values, register(base, f'u_decode_control.iteration[{i}]')) for i in range(4)]
    dec_done = state(base_values, register(base, 'u_decode_control.dec_done'))
    decode_next = state(base_values, register(base, 'u_channel_memory.decode_next'))
    drain_next = state(base_values, register(base, 'u_channel_memory.drain_next'))
    draining = state(base_values, register(base, 'u_egress.draining'))

    def equals(names, value):
        result = mask
        for k, name in enumerate(names):
            bit = state(base_values, name)
            result &= bit if (value >> k) & 1 else ~bit & mask
        return result

    buffer_state = [register(base, f'u_channel_memory.buffer_state[{k}]') for k in range(6)]
    drain_valid = (drain_next & equals(buffer_state[3:6], DRAINING)) | (~drain_next & equals(buffer_state[0:3], DRAINING))
    start = ~draining & drain_valid & mask
    last = equals([register(base, f'u_egress.beat_index[{k}]') for k in range(7)], LAST_BEAT)

    expected = {}

    # Limit registers: the count when the decode of their buffer ends
    for name, old, _ in record['limit']:
        b = int(name.split('buffer_limit[')[1][0])
        i = int(name.split('][')[1][0])
        chosen = dec_done & (~decode_next if b == 1 else decode_next) & mask
        expected[name, 'D'] = (chosen & iteration[i]) | (~chosen & base_values.value(old) & mask)

    # Count registers: D = start ? limit[drain_next] : Q, clock and scan enable
    # as the egress registers beside them
    crc = register(base, 'u_egress.codeword_crc')
    count = {}
    splice_of = {entry[5]: entry for entry in record['splice']}
    for flop, bit, _, _, output in record['register']:
        i = int(bit)
        limits = [state(base_values, register(base, f'u_channel_memory.buffer_limit[{b}][{i}]')) for b in range(2)]
        drain = (drain_next & limits[1]) | (~drain_next & limits[0] & mask)
        count[i] = state(eco_values, flop)
        expected[flop, 'D'] = (start & drain) | (~start & count[i] & mask)
        expected[flop, 'CLK'] = base_values.pin(crc, 'CLK')
        expected[flop, 'SE'] = base_values.pin(crc, 'SE')
        chain, position, flop_a, flop_b, tree, spare, scan_net, _ = splice_of[flop]
        expected[flop, 'SI'] = base_values.pin(flop_b, 'SI')
        expected[flop_b, 'SI'] = eco_values.pin(flop, 'QN')

    # FIFO entries: bits 24 to 27 of the write data take the count on the last beat
    overrides = {}
    for i in range(4):
        pack = register(base, f'u_egress.pack_bits[{24 + i}]')
        value = state(base_values, pack) | (last & count[i])
        overrides[base.net(pack, 'QN')] = ~value & mask
    patched = Evaluator(base, width=WIDTH)
    patched.fixed.update(overrides)
    for _, _, _, _, entry in record['write']:
        expected[entry, 'D'] = patched.pin(entry, 'D')

    # Every input of a register, latch, clock gate or macro, and every output port
    compared = 0
    differ = []
    targets = [(name, pin) for name, (master, pins) in eco.cells.items()
               if eco.is_sequential(name) and library.get(master)
               for pin in library[master]['inputs'] if pin in pins and isinstance(pins[pin], str)]
    for name, pin in targets:
        got = eco_values.pin(name, pin)
        if (name, pin) in expected:
            want = expected.pop((name, pin))
        elif name in base.cells:
            want = base_values.pin(name, pin)
        else:
            if not name.startswith('spare_'):
                differ.append(f'{name}/{pin}: a cell that the base does not hold')
            continue
        compared += 1
        if got != want:
            differ.append(f'{name}/{pin}')
    for port in sorted(base.outputs):
        compared += 1
        if eco_values.value(port) != base_values.value(port):
            differ.append(f'port {port}')
    for name, pin in expected:
        differ.append(f'{name}/{pin}: expected but not found')
    for item in differ[:20]:
        problems.append(f'next state differs at {item}')
    print(f'{"FAIL" if differ else "PASS"}  ECO check: {compared} register, latch, clock gate and macro inputs '
          f'and output ports over {WIDTH} random vectors, {len(differ)} differ from the intended function')
    for problem in problems:
        print(f'FAIL  ECO check: {problem}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())

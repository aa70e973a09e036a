#!/usr/bin/env python3
"""Plan of the iteration-count ECO on a routed base: the nets that it reads, the spares that build it,
their connections, clock and scan-enable leaves and scan splices, counted against the islands in reach."""

import argparse
import collections
import itertools
import sys

from iteration_eco_logic import Evaluator, Netlist, plain, read_def_places, read_liberty

BITS = 4
LAST_BEAT = 78
DRAINING = 4
DEC_ROOT = 'u_clock_reset.u_dec_mux.u_mux'
PREFERENCE_UM = 8.0
TAP_UM = 25.0


class PlanError(Exception):
    pass


def read_table(path):
    rows = []
    columns = None
    with open(path) as lines:
        for line in lines:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if columns is None:
                columns = fields
                continue
            rows.append(dict(zip(columns, fields)))
    return rows


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


class Design:
    def __init__(self, args):
        self.netlist = Netlist(args.netlist).index(read_liberty(args.lib))
        self.places = read_def_places(args.def_file)
        self.evaluator = Evaluator(self.netlist, width=512)
        self.mask = self.evaluator.mask

    def register(self, prefix):
        found = [name for name in self.netlist.cells if name.startswith(prefix + '$')]
        if len(found) != 1:
            raise PlanError(f'{len(found)} registers named {prefix}$* in the base')
        return found[0]

    def where(self, name):
        if name not in self.places:
            raise PlanError(f'{name} has no place in the base DEF')
        _, x, y, _ = self.places[name]
        return (x, y)

    def value(self, net):
        return self.evaluator.value(net)

    def state(self, register):
        """A register's value, the complement of its QN net."""
        return ~self.value(self.netlist.net(register, 'QN')) & self.mask

    def pins_of(self, net):
        source = self.netlist.driver.get(net)
        names = [source[0]] if source else []
        names += [name for name, _ in self.netlist.loads.get(net, [])]
        return [self.where(name) for name in names if name in self.places]

    def reach(self, net, point):
        """Distance from a point to the nearest pin of a net."""
        return min(distance(point, pin) for pin in self.pins_of(net))


# SIGNALS
# Each signal that the fix reads is found in the base by its function over the
# registers, from random values at every register, port and macro output.
def copies(design, net, depth=3):
    """Nets behind a net through inverters and buffers, with their polarity."""
    found = [(net, True)]
    frontier = [(net, True)]
    for _ in range(depth):
        following = []
        for item, polarity in frontier:
            for name, pin in design.netlist.loads.get(item, []):
                master = design.netlist.master(name)
                if master.startswith(('INV', 'BUF', 'HB')) and not name.startswith('spare_'):
                    output = design.netlist.net(name, 'Y')
                    if output:
                        entry = (output, polarity if not master.startswith('INV') else not polarity)
                        following.append(entry)
                        found.append(entry)
        frontier = following
    return found


class Signal:
    """A function of the base with the nets that carry it or its complement."""

    def __init__(self, name):
        self.name = name
        self.true = []
        self.inverted = []


def find_signal(design, name, reference, candidates):
    signal = Signal(name)
    mask = design.mask
    for net in candidates:
        if net is None or net.startswith('spare_') or design.netlist.driver.get(net) is None:
            continue
        value = design.value(net)
        if value == reference:
            signal.true.append(net)
        elif value == ~reference & mask:
            signal.inverted.append(net)
    if not signal.true and not signal.inverted:
        raise PlanError(f'no net of the base carries {name} or its complement')
    return signal


def register_signal(design, name, register):
    qn = design.netlist.net(register, 'QN')
    candidates = [net for net, _ in copies(design, qn)]
    return find_signal(design, name, design.state(register), candidates)


# SPARES
class Spares:
    def __init__(self, design, rows, reach):
        self.design = design
        self.reach = reach
        self.free = collections.defaultdict(list)
        self.cells = {}
        self.islands = collections.defaultdict(list)
        for row in rows:
            island = row['island']
            master = row['master'].split('_ASAP7')[0]
            point = (float(row['x_um']), float(row['y_um']))
            self.cells[row['instance']] = (master, island, point, row['master'])
            self.islands[island].append(point)
            if row['kind'] == 'grid' and not master.startswith('TIE') and self.is_free(row['instance'], island, master):
                self.free[island, master].append(row['instance'])
        self.centers = {island: centroid(points) for island, points in self.islands.items()}
        self.used = {}

    def is_free(self, name, island, master):
        """A spare is free while its inputs sit on the island's tie nets and its output drives nothing."""
        cell = self.design.netlist.cells.get(name)
        if cell is None:
            raise PlanError(f'spare {name} of the spare list is not in the base netlist')
        tie = f'spare_{island}_tielo' if master.startswith('SDF') else f'spare_{island}_tiehi'
        for pin, net in cell[1].items():
            if self.design.netlist.driver.get(net, (None, None))[0] == name:
                if self.design.netlist.loads.get(net):
                    return False
            elif net != tie:
                return False
        return True

    def options(self, masters, anchor):
        """Islands in reach that hold every master of a group, nearest first."""
        need = collections.Counter(masters)
        found = []
        for island, center in self.centers.items():
            gap = distance(center, anchor)
            if gap <= self.reach and all(len(self.free[island, master]) >= count for master, count in need.items()):
                found.append((gap, island))
        return sorted(found)

    def take(self, island, master, anchor, role):
        candidates = self.free[island, master]
        best = min(candidates, key=lambda name: distance(self.cells[name][2], anchor))
        candidates.remove(best)
        self.used[best] = role
        return best

    def point(self, name):
        return self.cells[name][2]


# PLAN
class Plan:
    def __init__(self, design, spares):
        self.design = design
        self.spares = spares
        self.cells = []          # spare, master, island, role, anchor
        self.connections = []    # instance, pin, net
        self.new_nets = []
        self.lines = []
        self.notes = []
        self.delivered = {}

    def connect(self, instance, pin, net):
        self.connections.append((instance, pin, net))

    def place(self, role, choices, anchor, parts=None):
        """Takes the nearest island that holds one of the choices, a list of master lists in order of
        preference. A later choice wins only where its island is nearer by more than PREFERENCE_UM."""
        best = None
        for masters in choices:
            found = self.spares.options(masters, anchor)
            if found and (best is None or found[0][0] < best[0] - PREFERENCE_UM):
                best = (found[0][0], found[0][1], masters)
        if best is None:
            raise PlanError(f'no grid island within {self.spares.reach:.0f} um of {anchor[0]:.1f}, {anchor[1]:.1f} '
                            f'has {" or ".join("+".join(masters) for masters in choices)} free for {role}')
        gap, island, masters = best
        taken = []
        for index, master in enumerate(masters):
            name = role if len(masters) == 1 or parts is None else f'{role}, {parts[index]}'
            spare = self.spares.take(island, master, anchor, name)
            taken.append(spare)
            self.cells.append((spare, master, island, name, anchor, gap))
        return taken

    def net(self, name):
        base, count = name, 1
        while name in self.new_nets:
            count += 1
            name = f'{base}_{count}'
        self.new_nets.append(name)
        return name

    def deliver(self, signal, polarity, point, near):
        """The net that brings a signal in the polarity asked for to a point: an existing net
        within reach, a local inverter from the complement, or a line from a strong driver."""
        design = self.design
        for net, end, kind in self.delivered.get((signal.name, polarity), []):
            if kind == 'line' or distance(end, point) <= TAP_UM:
                return net
        same = [(design.reach(net, point), net) for net in (signal.true if polarity else signal.inverted)]
        other = [(design.reach(net, point), net) for net in (signal.inverted if polarity else signal.true)]
        same.sort()
        other.sort()
        if same and same[0][0] <= near:
            return same[0][1]
        if other and other[0][0] <= TAP_UM:
            net = self.net(f'iteration_eco_{signal.name}{"" if polarity else "_n"}')
            (inverter,) = self.place(f'{signal.name} inverter', [['INVx2'], ['INVx4']], point)
            self.connect(inverter, 'A', other[0][1])
            self.connect(inverter, 'Y', net)
            self.notes.append(f'{net}: local inverter {inverter} from {other[0][1]}')
            self.delivered.setdefault((signal.name, polarity), []).append((net, point, 'tap'))
            return net
        # A line from the source, from INVx4 where the complement exists, since
        # BUFx4 adds about 35 ps of its own.
        def source_of(entries):
            net = min(entries, key=lambda entry: distance(design.where(design.netlist.driver[entry[1]][0]), point))[1]
            return net, design.where(design.netlist.driver[net][0])
        choices = []
        if other:
            choices.append(('INVx4', *source_of(other)))
        if same:
            choices.append(('BUFx4', *source_of(same)))
        best = None
        for master, source_net, source in choices:
            found = self.spares.options([master], source)
            if found and (best is None or found[0][0] < best[0] - PREFERENCE_UM):
                best = (found[0][0], master, source_net, source)
        if best is None:
            raise PlanError(f'no grid island within {self.spares.reach:.0f} um of the source of {signal.name} '
                            f'has a line driver free')
        _, master, source_net, source = best
        net = self.net(f'iteration_eco_{signal.name}{"" if polarity else "_n"}_line')
        (driver,) = self.place(f'{signal.name} line driver', [[master]], source)
        self.connect(driver, 'A', source_net)
        self.connect(driver, 'Y', net)
        self.lines.append((net, driver, master, source_net, self.spares.point(driver), point))
        self.delivered.setdefault((signal.name, polarity), []).append((net, point, 'line'))
        return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help="the base's final netlist")
    parser.add_argument('--def', dest='def_file', required=True, help="the base's final DEF")
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--spares', required=True)
    parser.add_argument('--leaves', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--reach', type=float, default=30.0, help='um from a group of the fix to its island')
    parser.add_argument('--near', type=float, default=20.0, help='um up to which an existing net is wired directly')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        return plan(args)
    except PlanError as error:
        print(f'FAIL  ECO plan: {error}')
        return 1


def plan(args):
    design = Design(args)
    netlist = design.netlist
    mask = design.mask
    spares = Spares(design, read_table(args.spares), args.reach)
    result = Plan(design, spares)

    # REGISTERS
    iteration = [design.register(f'u_decode_control.iteration[{i}]') for i in range(BITS)]
    dec_done = design.register('u_decode_control.dec_done')
    decode_next = design.register('u_channel_memory.decode_next')
    drain_next = design.register('u_channel_memory.drain_next')
    limit = [[design.register(f'u_channel_memory.buffer_limit[{b}][{i}]') for i in range(BITS)] for b in range(2)]
    draining = design.register('u_egress.draining')
    crc = design.register('u_egress.codeword_crc')
    state = [design.register(f'u_channel_memory.buffer_state[{k}]') for k in range(6)]
    beat = [design.register(f'u_egress.beat_index[{k}]') for k in range(7)]
    pack = [design.register(f'u_egress.pack_bits[{24 + i}]') for i in range(BITS)]
    entries = [[design.register(f'u_egress.fifo_entry[{k}][{24 + i}]') for k in range(4)] for i in range(BITS)]
    last_entry = design.register('u_egress.fifo_entry[0][32]')

    # SIGNALS
    signals = {}
    for i in range(BITS):
        signals[f'iteration_{i}'] = register_signal(design, f'iteration_{i}', iteration[i])
    signals['dec_done'] = register_signal(design, 'dec_done', dec_done)
    signals['decode_next'] = register_signal(design, 'decode_next', decode_next)
    signals['drain_next'] = register_signal(design, 'drain_next', drain_next)

    def equals(registers, value):
        result_bits = mask
        for k, register in enumerate(registers):
            bit = design.state(register)
            result_bits &= bit if (value >> k) & 1 else ~bit & mask
        return result_bits

    next_value = design.state(drain_next)
    drain_valid = (next_value & equals(state[3:6], DRAINING)) | (~next_value & mask & equals(state[0:3], DRAINING))
    start_reference = ~design.state(draining) & drain_valid & mask
    cone = set(netlist.fan_in(netlist.net(crc, 'D'), 6)) | set(netlist.fan_in(netlist.net(draining, 'D'), 6))
    signals['start'] = find_signal(design, 'start', start_reference, sorted(cone))
    cone = netlist.fan_in(netlist.net(last_entry, 'D'), 4)
    signals['last'] = find_signal(design, 'last_beat', equals(beat, LAST_BEAT), sorted(cone))

    # FIFO WRITE INPUTS
    # The pins of each entry's write logic that take bit 24 + i of the packer
    write_pins = []
    for i in range(BITS):
        pack_value = design.state(pack[i])
        pins = []
        for entry in entries[i]:
            for net in netlist.fan_in(netlist.net(entry, 'D'), 2):
                if net in (None, netlist.net(entry, 'QN')):
                    continue
                value = design.value(net)
                if value not in (pack_value, ~pack_value & mask):
                    continue
                polarity = value == pack_value
                for name, pin in netlist.loads[net]:
                    if netlist.net(entry, 'D') in netlist.cells[name][1].values():
                        pins.append((name, pin, net, polarity, entry))
        if len({entry for *_, entry in pins}) != 4 or len(pins) != 4:
            raise PlanError(f'bit {24 + i}: the write inputs of the FIFO entries are not one pin each ({len(pins)} found)')
        if any(polarity for _, _, _, polarity, _ in pins):
            raise PlanError(f'bit {24 + i}: an entry takes the packer bit true; the insert is built for its complement')
        write_pins.append(pins)

    # DRAIN-SIDE COUNT
    # limit[drain_next][i], true, from the registers' QN, and the line to
    # egress with its complement from an INVx4 of the same island.
    drain_lines = {}
    for i in range(BITS):
        anchor = centroid([design.where(limit[0][i]), design.where(limit[1][i])])
        (gate, driver) = result.place(f'drain count {i}', [['AOI22xp5', 'INVx4']], anchor,
                                      ['select by drain_next', 'line driver'])
        point = spares.point(gate)
        net = result.net(f'iteration_eco_drain_count_{i}')
        line = result.net(f'iteration_eco_drain_count_{i}_n_line')
        result.connect(gate, 'A1', result.deliver(signals['drain_next'], True, point, args.near))
        result.connect(gate, 'A2', netlist.net(limit[1][i], 'QN'))
        result.connect(gate, 'B1', result.deliver(signals['drain_next'], False, point, args.near))
        result.connect(gate, 'B2', netlist.net(limit[0][i], 'QN'))
        result.connect(gate, 'Y', net)
        result.connect(driver, 'A', net)
        result.connect(driver, 'Y', line)
        drain_lines[i] = (line, driver, point)

    # START LINES
    # Both polarities of start travel to the egress registers' hold selects.
    egress_anchor = centroid(design.where(name) for i in range(BITS) for name in entries[i])
    start_lines = {polarity: result.deliver(signals['start'], polarity, egress_anchor, args.near)
                   for polarity in (True, False)}

    # LIMIT SELECTS
    # Each limit register takes the count when the decode of its buffer ends:
    # select b is dec_done and decode_next != b. The NOR drives only the first
    # inverter of its island, since each select and its complement reach four
    # selects spread over several islands, which a NOR2xp33 drives too slowly
    # for the Liberty slew limit.
    limit_points = [design.where(name) for row in limit for name in row]
    limit_anchor = centroid(limit_points)
    select = {}
    for b in range(2):
        gate, first, second = result.place(f'limit select {b}', [['NOR2xp33', 'INVx4', 'INVx4'],
                                                                 ['NOR2xp33', 'INVx4', 'INVx2'],
                                                                 ['NOR2xp33', 'INVx2', 'INVx2']], limit_anchor,
                                           ['decode', 'complement driver', 'select driver'])
        decoded = result.net(f'iteration_eco_limit_decode_{b}')
        select_n = result.net(f'iteration_eco_limit_select_{b}_n')
        chosen = result.net(f'iteration_eco_limit_select_{b}')
        point = spares.point(gate)
        result.connect(gate, 'A', result.deliver(signals['dec_done'], False, point, args.near))
        # decode_next = 1 selects buffer 0, whose NOR takes decode_next's complement
        result.connect(gate, 'B', result.deliver(signals['decode_next'], b == 1, point, args.near))
        result.connect(gate, 'Y', decoded)
        result.connect(first, 'A', decoded)
        result.connect(first, 'Y', select_n)
        result.connect(second, 'A', select_n)
        result.connect(second, 'Y', chosen)
        select[b] = (chosen, select_n)

    limit_inputs = {}
    for b in range(2):
        for i in range(BITS):
            register = limit[b][i]
            old = netlist.net(register, 'D')
            anchor = design.where(register)
            new = result.net(f'iteration_eco_limit_{b}_{i}')
            taken = result.place(f'limit {b} bit {i} select',
                                 [['AO22x1'], ['OAI22xp5', 'INVx2'], ['AOI22xp5', 'INVx2'],
                                  ['OAI22xp5', 'INVx4'], ['AOI22xp5', 'INVx4']], anchor,
                                 ['inverted select', 'output inverter'])
            count = result.deliver(signals[f'iteration_{i}'], True, spares.point(taken[0]), args.near)
            chosen, chosen_n = select[b]
            gate = taken[0]
            if len(taken) == 1:
                pins = {'A1': chosen, 'A2': count, 'B1': chosen_n, 'B2': old, 'Y': new}
            else:
                inverted = result.net(f'iteration_eco_limit_{b}_{i}_n')
                if spares.cells[gate][0] == 'AOI22xp5':
                    pins = {'A1': chosen, 'A2': count, 'B1': chosen_n, 'B2': old, 'Y': inverted}
                else:
                    pins = {'A1': chosen_n, 'A2': count, 'B1': chosen, 'B2': old, 'Y': inverted}
                result.connect(taken[1], 'A', inverted)
                result.connect(taken[1], 'Y', new)
            for pin, net in pins.items():
                result.connect(gate, pin, net)
            result.connect(register, 'D', new)
            limit_inputs[register] = (old, new)

    # EGRESS REGISTERS
    # D = start ? count : Q from the QN and the inverted count, and the write
    # data's complement pack_n & (last_n | QN), both without an inverter.
    registers = []
    leaves = collections.defaultdict(dict)
    for row in read_table(args.leaves):
        if row['domain'] == 'clk_dec':
            leaves[row['island']][row['branch']] = row
    for i in range(BITS):
        points = [design.where(name) for name, *_ in write_pins[i]]
        anchor = centroid(points)
        taken = result.place(f'count register {i}', [['SDFHx1', 'AOI22xp5', 'AO22x1'],
                                                     ['SDFHx1', 'OAI22xp5', 'AO22x1']], anchor,
                             ['register', 'hold select', f'write insert of bit {24 + i}'])
        flop, hold, insert = taken
        island = spares.cells[flop][1]
        point = spares.point(flop)
        output = result.net(f'iteration_eco_count_{i}_n')
        data = result.net(f'iteration_eco_count_{i}_d')
        write = result.net(f'iteration_eco_write_{24 + i}_n')
        start, start_n = start_lines[True], start_lines[False]
        count_n, driver, source = drain_lines[i]
        result.lines.append((count_n, driver, 'INVx4', f'iteration_eco_drain_count_{i}', source, spares.point(hold)))
        if spares.cells[hold][0] == 'AOI22xp5':
            pins = {'A1': start, 'A2': count_n, 'B1': start_n, 'B2': output, 'Y': data}
        else:
            pins = {'A1': start_n, 'A2': count_n, 'B1': start, 'B2': output, 'Y': data}
        for pin, net in pins.items():
            result.connect(hold, pin, net)
        last_n = result.deliver(signals['last'], False, spares.point(insert), args.near)
        pack_n = write_pins[i][0][2]
        for pin, net in {'A1': pack_n, 'A2': last_n, 'B1': pack_n, 'B2': output, 'Y': write}.items():
            result.connect(insert, pin, net)
        for name, pin, _, _, _ in write_pins[i]:
            result.connect(name, pin, write)

        leaf = leaves.get(island, {}).get('ungated')
        if leaf is None or not check_leaf(design, leaf['leaf_net']):
            raise PlanError(f'island {island} has no ungated clk_dec leaf in the spare list that reaches {DEC_ROOT} '
                            f'through clock buffers alone')
        result.connect(flop, 'D', data)
        result.connect(flop, 'CLK', leaf['leaf_net'])
        result.connect(flop, 'QN', output)
        registers.append((flop, i, point, leaf, output))

    # SCAN ENABLE
    enable_leaves = [(net, design.where(name)) for net, (name, _) in netlist.driver.items()
                     if name.startswith('scan_enable_level0_') and name in design.places]
    if not enable_leaves:
        raise PlanError('no scan_enable_level0_* buffers in the base')
    for flop, _, point, _, _ in registers:
        net = min(enable_leaves, key=lambda entry: (distance(entry[1], point), entry[0]))[0]
        result.connect(flop, 'SE', net)

    # SCAN SPLICES
    splices = splice_chains(design, read_table(args.chains), registers)
    for (flop, _, _, _, output), (_, _, _, flop_b, scan_net, _) in zip(registers, splices):
        result.connect(flop, 'SI', scan_net)
        result.connect(flop_b, 'SI', output)

    write_plan(args.out, result, signals, registers, splices, write_pins, limit_inputs, spares, design)
    return 0


def check_leaf(design, net):
    """True where a leaf net climbs to the clk_dec mux through the tree builder's buffers alone
    (clkbuf_*), with no clock gate, delay cell or hold buffer on the way."""
    netlist = design.netlist
    for _ in range(64):
        source = netlist.driver.get(net)
        if source is None:
            return False
        name, _ = source
        if name == DEC_ROOT:
            return True
        if not name.startswith('clkbuf_') or 'A' not in netlist.cells[name][1]:
            return False
        net = netlist.net(name, 'A')
    return False


def splice_chains(design, rows, registers):
    """One splice a register, each into a different chain of the fewest flops, on the clk_dec tree,
    with the least added wire through the spare flop."""
    netlist = design.netlist
    chains = collections.defaultdict(list)
    lockups = set()
    for row in rows:
        chain, position = int(row['chain']), int(row['position'])
        if row['kind'] == 'lockup':
            lockups.add((chain, position))
        else:
            chains[chain].append((position, plain(row['instance']), row['tree']))
    shortest = min(len(flops) for flops in chains.values())
    candidates = {}
    for chain, flops in chains.items():
        if len(flops) != shortest:
            continue
        flops.sort()
        for flop, _, point, _, _ in registers:
            best = None
            for (position_a, name_a, tree_a), (_, name_b, tree_b) in zip(flops, flops[1:]):
                if (chain, position_a) in lockups or tree_a != DEC_ROOT or tree_b != DEC_ROOT:
                    continue
                a, b = design.where(name_a), design.where(name_b)
                cost = distance(a, point) + distance(point, b) - distance(a, b)
                if best is None or cost < best[0]:
                    best = (cost, position_a, name_a, name_b)
            if best:
                candidates[flop, chain] = best
    flops = [register[0] for register in registers]
    best = None
    for chosen in itertools.permutations(sorted({chain for _, chain in candidates}), len(flops)):
        if not all((flop, chain) in candidates for flop, chain in zip(flops, chosen)):
            continue
        total = sum(candidates[flop, chain][0] for flop, chain in zip(flops, chosen))
        if best is None or total < best[0]:
            best = (total, chosen)
    if best is None:
        raise PlanError(f'no {len(flops)} chains of {shortest} flops take one spare flop each')
    splices = []
    for flop, chain in zip(flops, best[1]):
        cost, position, name_a, name_b = candidates[flop, chain]
        scan_net = netlist.net(name_b, 'SI')
        net = scan_net
        while True:
            source = netlist.driver.get(net)
            if source is None or not netlist.master(source[0]).startswith(('BUF', 'HB', 'INV', 'CKINV')):
                break
            net = netlist.net(source[0], 'A')
        if source is None or source[0] != name_a:
            raise PlanError(f'the scan input of {name_b} does not come from {name_a}')
        splices.append((chain, position, name_a, name_b, scan_net, cost))
    return splices


# OUTPUT
def write_plan(path, result, signals, registers, splices, write_pins, limit_inputs, spares, design):
    rows = []
    for name, signal in sorted(signals.items()):
        rows.append(('signal', name, ','.join(signal.true) or '-', ','.join(signal.inverted) or '-'))
    islands = collections.defaultdict(collections.Counter)
    for spare, master, island, role, anchor, gap in result.cells:
        islands[island][master] += 1
        rows.append(('cell', spare, master, island, f'{anchor[0]:.1f}', f'{anchor[1]:.1f}', f'{gap:.1f}', role))
    for island, masters in sorted(islands.items()):
        center = spares.centers[island]
        rows.append(('island', island, f'{center[0]:.1f}', f'{center[1]:.1f}',
                     ' '.join(f'{master}:{count}' for master, count in sorted(masters.items()))))

    # Masters against the free spares of every island within reach of a group
    anchors = sorted({anchor for _, _, _, _, anchor, _ in result.cells})
    in_reach = {island for island, center in spares.centers.items()
                if any(distance(center, anchor) <= spares.reach for anchor in anchors)}
    used = collections.Counter(master for _, master, *_ in result.cells)
    for master in sorted(used):
        free = sum(len(spares.free[island, master]) for island in in_reach) + used[master]
        rows.append(('count', master, str(used[master]), str(free), str(len(in_reach))))

    for name in result.new_nets:
        rows.append(('net', name))
    seen = set()
    for instance, pin, net in result.connections:
        if (instance, pin) in seen:
            raise PlanError(f'{instance}/{pin} is connected twice by the plan')
        seen.add((instance, pin))
        rows.append(('connect', instance, pin, net))
    for net, driver, master, source_net, start, end in result.lines:
        rows.append(('line', net, driver, master, source_net, f'{start[0]:.1f}', f'{start[1]:.1f}',
                     f'{end[0]:.1f}', f'{end[1]:.1f}', f'{distance(start, end):.1f}'))
    for flop, bit, point, leaf, output in registers:
        rows.append(('register', flop, str(bit), leaf['leaf_net'], leaf['distance_um'], output))
    for (flop, *_), (chain, position, name_a, name_b, scan_net, cost) in zip(registers, splices):
        rows.append(('splice', str(chain), str(position), name_a, name_b, DEC_ROOT, flop, scan_net, f'{cost:.1f}'))
    for register, (old, new) in sorted(limit_inputs.items()):
        rows.append(('limit', register, old, new))
    for i, pins in enumerate(write_pins):
        for name, pin, net, _, entry in pins:
            rows.append(('write', name, pin, net, f'iteration_eco_write_{24 + i}_n', entry))
    for note in result.notes:
        rows.append(('note', note))
    with open(path, 'w') as out:
        for row in rows:
            out.write('\t'.join(row) + '\n')

    # COUNT
    print(f'ECO plan: {len(result.cells)} spares from {len(islands)} grid islands, '
          f'{len(in_reach)} grid islands within {spares.reach:.0f} um of the fix')
    print(f'{"master":<10} {"used":>4} {"free in reach":>13}')
    for master in sorted(used):
        free = sum(len(spares.free[island, master]) for island in in_reach) + used[master]
        print(f'{master:<10} {used[master]:>4} {free:>13}')
    for island, masters in sorted(islands.items()):
        print(f'ECO plan: island {island}: ' + ', '.join(f'{count} {master}' for master, count in sorted(masters.items())))
    for net, driver, master, source_net, start, end in result.lines:
        print(f'ECO plan: line {net} from {driver} ({master}), {distance(start, end):.1f} um straight')
    for (flop, bit, *_), (chain, position, name_a, name_b, _, cost) in zip(registers, splices):
        print(f'ECO plan: count register {bit} {flop} into chain {chain} after position {position}, '
              f'{cost:.1f} um added')


if __name__ == '__main__':
    sys.exit(main())

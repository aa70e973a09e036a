#!/usr/bin/env python3
"""Spare island figures from the Liberty files, the RC settings and the placed DEFs, as reStructuredText tables."""

import argparse
import glob
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
PLACED_DEF = 'flow/results/asap7/scppm_slice/base/3_place.def'
GRADES = (
    ('1.0 GHz', os.path.join(ROOT, 'build', PLACED_DEF)),
    ('1.25 GHz', os.path.join(ROOT, 'build', '1g25', PLACED_DEF)),
)

LIBRARY_GROUPS = ('INVBUF', 'SIMPLE', 'AO', 'OA', 'SEQ')
INPUT_SLEW = 30.0  # ps
DETOURS = (10, 20, 30)  # um
FANOUT = 2
RECEIVER = 'NAND2xp5'
LOGIC_AREA_GOAL = 15100.0  # um2, 1.0 GHz grade
REACH = 30.0  # um, Manhattan
SLACK_ROOM = 20.0  # ps, setup goal at SS
DELAY_ARCS = {'combinational', 'combinational_rise', 'combinational_fall', 'rising_edge', 'falling_edge'}


class FigureError(Exception):
    pass


# ISLAND CONTENTS

def island_contents(path):
    """Grid and channel island lists and the threshold suffix, as flow/spares.tcl sets them."""
    if not os.path.isfile(path):
        raise FigureError(f'no spare script at {path}')
    with open(path) as handle:
        text = handle.read()
    lists = {}
    for kind in ('grid_island', 'channel_island'):
        found = re.search(r'^set ' + kind + r'\s*\{([^}]*)\}', text, re.M)
        if not found:
            raise FigureError(f'{path}: no list {kind}')
        words = found.group(1).split()
        if len(words) % 2:
            raise FigureError(f'{path}: list {kind} is not master and count pairs')
        lists[kind] = [(words[i], int(words[i + 1])) for i in range(0, len(words), 2)]
    found = re.search(r'^set vt (\w+)', text, re.M)
    if not found:
        raise FigureError(f'{path}: no threshold suffix (set vt)')
    return lists['grid_island'], lists['channel_island'], found.group(1)


# LIBERTY

# Newlines are kept as tokens, because some files end a simple attribute at the line's end without a semicolon.
TOKEN = re.compile(r'"[^"]*"|[{}();:,\n]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_statements(tokens, position, group):
    while position < len(tokens):
        name = tokens[position]
        if name in ('\n', ';'):
            position += 1
            continue
        if name == '}':
            return position + 1
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = position + 2
            while tokens[end] not in (';', '\n', '}'):
                end += 1
            group.attributes[name] = ' '.join(tokens[position + 2:end]).strip('"')
            position = end if tokens[end] == '}' else end + 1
        elif following == '(':
            close = tokens.index(')', position + 2)
            args = [token.strip('"') for token in tokens[position + 2:close] if token not in (',', '\n')]
            after = close + 1
            while after < len(tokens) and tokens[after] == '\n':
                after += 1
            if after < len(tokens) and tokens[after] == '{':
                child = Group(name, args)
                group.groups.append(child)
                position = parse_statements(tokens, after + 1, child)
            else:
                group.attributes[name] = args
                position = after + 1 if after < len(tokens) and tokens[after] == ';' else after
        else:
            raise FigureError(f'Liberty syntax near "{" ".join(tokens[position:position + 6])}"')
    return position


def numbers(text):
    return [float(value) for value in text.replace('"', '').split(',') if value.strip()]


class Table:
    def __init__(self, group, templates, where):
        template = group.args[0] if group.args else ''
        if template not in templates:
            raise FigureError(f'{where}: no table template {template!r}')
        variables, indices = templates[template]
        indices = dict(indices)
        for number in ('1', '2'):
            if 'index_' + number in group.attributes:
                indices['index_' + number] = numbers(group.attributes['index_' + number][0])
        if 'values' not in group.attributes or 'index_1' not in indices or 'index_2' not in indices:
            raise FigureError(f'{where}: table without indices or values')
        rows = [numbers(row) for row in group.attributes['values']]
        if variables == ('input_net_transition', 'total_output_net_capacitance'):
            self.slews, self.loads, self.values = indices['index_1'], indices['index_2'], rows
        elif variables == ('total_output_net_capacitance', 'input_net_transition'):
            self.slews, self.loads = indices['index_2'], indices['index_1']
            self.values = [list(column) for column in zip(*rows)]
        else:
            raise FigureError(f'{where}: table variables {variables} are not slew and load')
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            raise FigureError(f'{where}: table size does not match its indices')

    def __call__(self, slew, load):
        i, u = bracket(self.slews, slew)
        j, v = bracket(self.loads, load)
        low = self.values[i][j] + (self.values[i][j + 1] - self.values[i][j]) * v
        high = self.values[i + 1][j] + (self.values[i + 1][j + 1] - self.values[i + 1][j]) * v
        return low + (high - low) * u


def bracket(axis, value):
    # Outside the axis the end segment is extended, as the timer does.
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


class Cell:
    def __init__(self, name, group, templates):
        self.name = name
        if 'area' not in group.attributes:
            raise FigureError(f'{name}: no area attribute')
        self.area = float(group.attributes['area'])
        self.input_caps = {}
        self.delays = []
        self.slews = []
        for pin in group.children('pin'):
            direction = pin.attributes.get('direction')
            if direction == 'input':
                caps = [float(pin.attributes[key]) for key in ('capacitance', 'rise_capacitance', 'fall_capacitance')
                        if key in pin.attributes]
                if caps:
                    self.input_caps[pin.args[0]] = max(caps)
            elif direction == 'output':
                for timing in pin.children('timing'):
                    if timing.attributes.get('timing_type', 'combinational') not in DELAY_ARCS:
                        continue
                    where = f'{name} {timing.attributes.get("related_pin", "?")} to {pin.args[0]}'
                    for table in timing.groups:
                        if table.kind in ('cell_rise', 'cell_fall'):
                            self.delays.append(Table(table, templates, where))
                        elif table.kind in ('rise_transition', 'fall_transition'):
                            self.slews.append(Table(table, templates, where))

    def delay(self, load, slew=INPUT_SLEW):
        if not self.delays:
            raise FigureError(f'{self.name}: no cell_rise or cell_fall table')
        return max(table(slew, load) for table in self.delays)

    def output_slew(self, load):
        if not self.slews:
            raise FigureError(f'{self.name}: no rise_transition or fall_transition table')
        return max(table(INPUT_SLEW, load) for table in self.slews)

    def added_delay(self, load, extra):
        # Worst edge and arc of the added delay itself, so rise and fall are not mixed.
        if not self.delays:
            raise FigureError(f'{self.name}: no cell_rise or cell_fall table')
        return max(table(INPUT_SLEW, load + extra) - table(INPUT_SLEW, load) for table in self.delays)

    def pin_cap(self):
        if not self.input_caps:
            raise FigureError(f'{self.name}: no input pin capacitance')
        return max(self.input_caps.values())


def read_liberty(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt', errors='replace') as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    first_cell = re.search(r'\bcell\s*\(', text)
    header = text[:first_cell.start()] if first_cell else text

    picoseconds = re.search(r'time_unit\s*:\s*"1ps"', header)
    femtofarads = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)', header)
    if not picoseconds or not femtofarads:
        raise FigureError(f'{path}: units are not ps and fF')
    templates = {}
    for found in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', header):
        body = found.group(2)
        variables = tuple(re.findall(r'variable_\d\s*:\s*(\w+)', body))
        indices = {key: numbers(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)}
        templates[found.group(1)] = (variables, indices)

    blocks = {}
    for found in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        blocks[found.group(1)] = found.end()
    return text, templates, blocks


def cell_block(text, start):
    depth = 1
    for brace in re.finditer(r'[{}]', text[start:]):
        depth += 1 if brace.group() == '{' else -1
        if depth == 0:
            return text[start:start + brace.start()]
    raise FigureError('unbalanced braces in a Liberty cell')


class Library:
    def __init__(self, platform):
        self.files = []
        directory = os.path.join(platform, 'lib', 'NLDM')
        for group in LIBRARY_GROUPS:
            paths = sorted(glob.glob(os.path.join(directory, f'asap7sc7p5t_{group}_LVT_SS_*.lib*')))
            if len(paths) != 1:
                found = ', '.join(os.path.basename(path) for path in paths) or 'none'
                raise FigureError(f'expected one SS LVT Liberty file of {group} in {directory}, found {found}')
            self.files.append((paths[0],) + read_liberty(paths[0]))
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            for path, text, templates, blocks in self.files:
                if name in blocks:
                    tokens = TOKEN.findall(cell_block(text, blocks[name]))
                    group = Group('cell', [name])
                    parse_statements(tokens + ['}'], 0, group)
                    self.cells[name] = Cell(name, group, templates)
                    break
            else:
                raise FigureError(f'no cell {name} in the SS LVT Liberty files')
        return self.cells[name]


def wire_rc(platform):
    """Signal wire resistance (kohm/um) and capacitance (fF/um) from the platform's RC settings."""
    path = os.path.join(platform, 'setRC.tcl')
    if not os.path.isfile(path):
        raise FigureError(f'no RC settings at {path}')
    layers = {}
    signal = None
    with open(path) as handle:
        for line in handle:
            line = line.split('#')[0]
            options = dict(re.findall(r'-(\w+)\s+([^\s-][^\s]*)', line))
            if line.strip().startswith('set_layer_rc') and 'layer' in options:
                layers[options['layer']] = options
            elif line.strip().startswith('set_wire_rc') and re.search(r'-signal\b', line):
                signal = options
    if signal is None:
        raise FigureError(f'{path}: no set_wire_rc -signal')
    if 'layer' in signal:
        signal = layers.get(signal['layer'], {})
    if 'resistance' not in signal or 'capacitance' not in signal:
        raise FigureError(f'{path}: the signal wire has no resistance or capacitance')
    return float(signal['resistance']), float(signal['capacitance'])


# DEF

SPARE_NAME = re.compile(r'^spare_([a-z0-9]+)_([A-Za-z0-9]+)_(\d+)$')


def read_def(path):
    if not os.path.isfile(path):
        raise FigureError(f'no DEF at {path}')
    dbu = None
    components = []
    inside = False
    seen = False
    statement = []
    with open(path, errors='replace') as lines:
        for line in lines:
            fields = line.split()
            if not inside:
                if fields[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    dbu = float(fields[3])
                elif fields[:1] == ['COMPONENTS']:
                    inside = seen = True
                continue
            if fields[:2] == ['END', 'COMPONENTS']:
                break
            statement.extend(fields)
            if statement and statement[-1] == ';':
                if statement[0] == '-' and len(statement) >= 3:
                    place = None
                    for key in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
                        if key in statement:
                            at = statement.index(key)
                            place = (float(statement[at + 2]), float(statement[at + 3]))
                    components.append((statement[1], statement[2], place))
                statement = []
    if not seen or dbu is None:
        raise FigureError(f'{path}: no UNITS or COMPONENTS section')
    return [(name, master, None if place is None else (place[0] / dbu, place[1] / dbu))
            for name, master, place in components]


class Base:
    def __init__(self, grade, path, grid, channel, vt):
        self.grade = grade
        self.path = path
        self.masters = Counter()
        islands = defaultdict(Counter)
        points = defaultdict(list)
        self.logic = []
        for name, master, place in read_def(path):
            if name.startswith('spare_'):
                found = SPARE_NAME.match(name)
                if not found or master != f'{found.group(2)}_ASAP7_75t_{vt}':
                    raise FigureError(f'{path}: spare {name} ({master}) does not follow spare_<island>_<master>_<k>')
                island = found.group(1)
                islands[island][found.group(2)] += 1
                self.masters[master] += 1
                if place is not None:
                    points[island].append(place)
            elif place is not None and re.match(r'u_\w+\.', name):
                self.logic.append((name.split('.')[0], place))
        if not islands:
            raise FigureError(f'{path}: no spare_* components')

        expected = {'g': Counter(dict(grid)), 'c': Counter(dict(channel))}
        self.kinds = Counter()
        self.anchors = {}
        for island, contents in islands.items():
            kind = island[0]
            if kind not in expected or contents != expected[kind]:
                raise FigureError(f'{path}: island {island} holds {dict(contents)}, not the list of flow/spares.tcl')
            if len(points[island]) != sum(contents.values()):
                raise FigureError(f'{path}: island {island} has unplaced cells')
            self.kinds[kind] += 1
            xs = [point[0] for point in points[island]]
            ys = [point[1] for point in points[island]]
            self.anchors[island] = (sum(xs) / len(xs), sum(ys) / len(ys))
        self.cells = sum(self.masters.values())


# REACH BY UNIT

def units_and_reach(base, radius):
    """Grid islands per unit (the unit with most logic within half the reach) and islands within reach of each cell."""
    bucket = radius
    by_bucket = defaultdict(list)
    for name, (x, y) in base.logic:
        by_bucket[(int(x // bucket), int(y // bucket))].append((name, x, y))

    owners = Counter()
    for island, (ax, ay) in base.anchors.items():
        if island[0] != 'g':
            continue
        near = Counter()
        i, j = int(ax // bucket), int(ay // bucket)
        for key in [(i + di, j + dj) for di in (-1, 0, 1) for dj in (-1, 0, 1)]:
            for unit, x, y in by_bucket.get(key, ()):
                if abs(x - ax) + abs(y - ay) <= radius / 2:
                    near[unit] += 1
        if not near:
            raise FigureError(f'{base.path}: no logic within {radius / 2:g} um of island {island}')
        owners[near.most_common(1)[0][0]] += 1

    anchors = list(base.anchors.values())
    reach = defaultdict(list)
    for unit, (x, y) in base.logic:
        reach[unit].append(sum(1 for ax, ay in anchors if abs(x - ax) + abs(y - ay) <= radius))
    return owners, reach


# OUTPUT

def list_table(title, header, rows):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', '']
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append((('   * - ' if index == 0 else '     - ') + str(value)).rstrip())
    return '\n'.join(lines) + '\n'


def area_text(value, places=3):
    return f'{value:,.{places}f}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--platform', default=os.path.join(FLOW_HOME, 'platforms', 'asap7'))
    parser.add_argument('--spares', default=os.path.join(ROOT, 'flow', 'spares.tcl'))
    parser.add_argument('--def-1g0', default=GRADES[0][1], help='placed DEF of the 1.0 GHz base')
    parser.add_argument('--def-1g25', default=GRADES[1][1], help='placed DEF of the 1.25 GHz base')
    parser.add_argument('--receiver', default=RECEIVER, help='master whose input pins make the typical load')
    args = parser.parse_args()

    # Inputs
    grid, channel, vt = island_contents(args.spares)
    library = Library(args.platform)
    resistance, capacitance = wire_rc(args.platform)
    receiver = library.cell(f'{args.receiver}_ASAP7_75t_{vt}')
    load = FANOUT * receiver.pin_cap()
    bases = [Base(grade, path, grid, channel, vt) for (grade, _), path in zip(GRADES, (args.def_1g0, args.def_1g25))]

    def master(name):
        return library.cell(f'{name}_ASAP7_75t_{vt}')

    tables = []

    # Island contents and area
    grid_counts = dict(grid)
    channel_counts = dict(channel)
    names = list(grid_counts) + [name for name in channel_counts if name not in grid_counts]
    rows = []
    grid_area = channel_area = 0.0
    for name in names:
        area = master(name).area
        in_grid = grid_counts.get(name, 0)
        in_channel = channel_counts.get(name, 0)
        grid_area += in_grid * area
        channel_area += in_channel * area
        rows.append([f'``{name}``', in_grid or '', in_channel or '', f'{area:.5f}',
                     area_text(in_grid * area) if in_grid else '', area_text(in_channel * area) if in_channel else ''])
    rows.append(['island', sum(grid_counts.values()), sum(channel_counts.values()), '',
                 area_text(grid_area), area_text(channel_area)])
    tables.append(list_table(
        'Spare island contents (Liberty area at SS, um2)',
        ['master', 'grid island', 'channel island', 'area each', 'grid island area', 'channel island area'],
        rows))

    # Detour cost
    drivers = [name for name in names if not name.startswith('TIE')]
    costs = {}
    rows = []
    for name in drivers:
        cell = master(name)
        slope = cell.added_delay(load, capacitance * DETOURS[-1]) / DETOURS[-1]
        costs[name] = {}
        for length in DETOURS:
            wire = capacitance * length
            elmore = resistance * length * (wire / 2 + load)
            costs[name][length] = cell.added_delay(load, wire) + elmore
        rows.append([f'``{name}``', f'{slope:.2f}'] + [f'{costs[name][length]:.1f}' for length in DETOURS])
    tables.append(list_table(
        f'Detour cost at SS, ps ({INPUT_SLEW:g} ps input slew, {FANOUT} x {args.receiver} = {load:.2f} fF at the end, '
        f'{capacitance:.4f} fF/um, {1000 * resistance:.1f} ohm/um)',
        ['driver', 'driver, ps/um'] + [f'{length} um, ps' for length in DETOURS],
        rows))

    # Slack a fix path needs
    # The slower edge at the end of the detour also slows the receiver, so it is added to the need.
    rows = []
    for name in drivers:
        cell = master(name)
        own = cell.delay(load)
        slowdowns = []
        for length in DETOURS:
            edge = cell.output_slew(load + capacitance * length)
            slowdowns.append(receiver.delay(load, edge) - receiver.delay(load, cell.output_slew(load)))
        needs = [own + costs[name][length] + slowdown for length, slowdown in zip(DETOURS, slowdowns)]
        fits = [length for length, need in zip(DETOURS, needs) if need <= SLACK_ROOM]
        rows.append([f'``{name}``', f'{own:.1f}', f'{slowdowns[-1]:.1f}'] + [f'{need:.1f}' for need in needs]
                    + [f'{fits[-1]} um' if fits else 'none'])
    tables.append(list_table(
        'Setup slack at SS that a fix path needs for one spare stage and its detour, ps',
        ['driver', 'own delay', f'receiver slowdown at {DETOURS[-1]} um']
        + [f'{length} um' for length in DETOURS] + [f'fits in +{SLACK_ROOM:g} ps'],
        rows))

    # Spares of the bases
    def order(full_name):
        name = full_name.rsplit('_ASAP7', 1)[0]
        return names.index(name) if name in names else len(names)

    all_masters = sorted(set().union(*(base.masters for base in bases)), key=order)
    rows = []
    sums = [0.0] * len(bases)
    for full_name in all_masters:
        area = library.cell(full_name).area
        row = [f'``{full_name.rsplit("_ASAP7", 1)[0]}``', f'{area:.5f}']
        for index, base in enumerate(bases):
            count = base.masters[full_name]
            sums[index] += count * area
            row += [f'{count:,}', area_text(count * area)]
        rows.append(row)
    total_row = ['spares', '']
    for index, base in enumerate(bases):
        total_row += [f'{base.cells:,}', area_text(sums[index])]
    rows.append(total_row)
    header = ['master', 'area each']
    for base in bases:
        header += [f'{base.grade} count', f'{base.grade} area']
    tables.append(list_table(
        f'Spare cells of the bases (all ``_ASAP7_75t_{vt}``, Liberty area at SS, um2)', header, rows))

    # Area goal of the 1.0 GHz grade
    goal = math.ceil(round((LOGIC_AREA_GOAL + sums[0]) * 10, 6)) / 10
    tables.append(list_table(
        'Cell area goal of the 1.0 GHz grade, um2',
        ['part', 'area'],
        [['logic', area_text(LOGIC_AREA_GOAL, 1)],
         [f'spares of the 1.0 GHz base ({bases[0].cells:,} cells)', area_text(sums[0])],
         ['goal, rounded up to 0.1 um2', area_text(goal, 1)]]))

    # Islands and reach by unit
    header = ['unit']
    columns = []
    for base in bases:
        columns.append(units_and_reach(base, REACH))
        header += [f'{base.grade} grid islands', f'{base.grade} fewest within {REACH:g} um',
                   f'{base.grade} cells with 4 or more']
    units = sorted(set().union(*(reach for _, reach in columns)), key=lambda unit: -len(columns[0][1].get(unit, ())))
    rows = []
    for unit in units:
        row = [f'``{unit}``']
        for owners, reach in columns:
            counts = reach.get(unit, [])
            if counts:
                share = 100.0 * sum(1 for count in counts if count >= 4) / len(counts)
                row += [owners.get(unit, 0), min(counts), f'{share:.1f}%']
            else:
                row += [owners.get(unit, 0), 'no cells', 'no cells']
        rows.append(row)
    tables.append(list_table(
        f'Grid islands by unit, and islands within {REACH:g} um of each logic cell', header, rows))

    print('\n'.join(tables))
    for base in bases:
        print(f'{base.grade}: {sum(base.kinds.values())} islands ({base.kinds["g"]} grid, {base.kinds["c"]} channel), '
              f'{base.cells:,} cells, from {base.path}', file=sys.stderr)
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except FigureError as error:
        print(f'spare_figures: error: {error}', file=sys.stderr)
        sys.exit(1)

"""Netlist, placement and Liberty functions for the iteration-count ECO, and a random-vector evaluator."""

import collections
import gzip
import random
import re

OUTPUT_PINS = ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L')


def plain(name):
    """A name without Verilog or DEF escapes, as the database prints it."""
    return name.replace('\\', '').strip()


# LIBERTY
def read_liberty(paths):
    """cell -> {'outputs': {pin: function or None}, 'inputs': [pins], 'sequential': bool}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        for chunk in re.split(r'\n\s*cell\s*\(', text)[1:]:
            name = chunk[:chunk.index(')')].strip().strip('"')
            if name in cells:
                continue
            entry = {'outputs': {}, 'inputs': [], 'sequential': bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', chunk))}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', chunk, re.S):
                body = pin.group(2)
                direction = re.search(r'direction\s*:\s*"?(\w+)', body)
                if not direction:
                    continue
                if direction.group(1) == 'output':
                    function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', body)
                    entry['outputs'][pin.group(1)] = function.group(1) if function else None
                elif direction.group(1) == 'input':
                    entry['inputs'].append(pin.group(1))
            cells[name] = entry
    return cells


def compile_function(function, inputs, mask):
    """A Liberty function as a Python expression over bit-parallel integers."""
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b1\b', str(mask), re.sub(r'\b0\b', '0', expression))
    for pin in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r'\b' + pin + r'\b', f'v["{pin}"]', expression)
    return compile(f'({expression}) & {mask}', function, 'eval')


# NETLIST
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)')


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.inputs = set()
        self.outputs = set()
        for kind, names in re.findall(r'^\s*(input|output)\s+(?:\[(?:\d+):(?:\d+)\]\s+)?([^;]+);', text, re.M):
            for name in names.split(','):
                (self.inputs if kind == 'input' else self.outputs).add(name.strip())
        buses = {}
        for kind, high, low, name in re.findall(r'^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\w+);', text, re.M):
            buses[name] = (int(high), int(low))
            bits = {f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)}
            (self.inputs if kind == 'input' else self.outputs).update(bits)
            (self.inputs if kind == 'input' else self.outputs).discard(name)
        self.cells = {}
        body = text[text.index(');') + 2:]
        for match in INSTANCE.finditer(body):
            master, name = match.group(1), plain(match.group(2))
            if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                if net.startswith('{'):
                    pins[pin] = [plain(part) for part in net[1:-1].split(',')]
                elif net:
                    pins[pin] = plain(net)
            self.cells[name] = (master, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def index(self, library):
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = library.get(master, {}).get('outputs', {})
            for pin, net in pins.items():
                for bit in (net if isinstance(net, list) else [net]):
                    if pin in outputs or (master not in library and pin in OUTPUT_PINS):
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        return self

    def master(self, name):
        return re.sub(r'_ASAP7_75t_\w+$', '', self.cells[name][0])

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def fan_in(self, net, depth):
        """Nets of the combinational cone behind a net, up to depth cells."""
        found = {net: 0}
        frontier = [net]
        for level in range(1, depth + 1):
            following = []
            for item in frontier:
                source = self.driver.get(item)
                if not source or self.is_sequential(source[0]):
                    continue
                outputs = self.library[self.cells[source[0]][0]]['outputs']
                for pin, net_in in self.cells[source[0]][1].items():
                    if pin not in outputs and isinstance(net_in, str) and net_in not in found:
                        found[net_in] = level
                        following.append(net_in)
            frontier = following
        return found

    def is_sequential(self, name):
        entry = self.library.get(self.cells[name][0])
        return entry is None or entry['sequential'] or any(function is None for function in entry['outputs'].values())


# EVALUATION
class Evaluator:
    """Bit-parallel values of nets from random values at the leaves: register and macro
    outputs, input ports and undriven nets. A value set by name overrides the random one."""

    def __init__(self, netlist, width=1024, seed=1):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.compiled = {}
        self.values = {}
        self.fixed = {}

    def leaf(self, net):
        if net not in self.fixed:
            generator = random.Random(f'{self.seed}:{net}')
            self.fixed[net] = generator.getrandbits(self.width)
        return self.fixed[net]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            entry = self.netlist.library[master]
            self.compiled[key] = compile_function(entry['outputs'][pin], entry['inputs'], self.mask)
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            item = stack[-1]
            if item in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(item)
            if source is None or self.netlist.is_sequential(source[0]):
                self.values[item] = self.leaf(item)
                stack.pop()
                continue
            name, pin = source
            master, pins = self.netlist.cells[name]
            outputs = self.netlist.library[master]['outputs']
            missing = [net_in for key, net_in in pins.items() if key not in outputs and net_in not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {key: self.values[net_in] for key, net_in in pins.items() if key not in outputs}
            for key in self.netlist.library[master]['inputs']:
                inputs.setdefault(key, 0)
            self.values[item] = eval(self.function(master, pin), {}, {'v': inputs})
            stack.pop()
        return self.values[net]

    def pin(self, name, pin):
        net = self.netlist.net(name, pin)
        return 0 if net is None else self.value(net)


# PLACEMENT
def read_def_places(path):
    """instance -> (master, x_um, y_um, status) from a DEF's components."""
    places = {}
    units = 1000
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                found = re.match(r'\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if found:
                    places[plain(found.group(1))] = (found.group(2), int(found.group(4)) / units,
                                                     int(found.group(5)) / units, found.group(3))
    return places

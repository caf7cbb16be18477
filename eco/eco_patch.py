#!/usr/bin/env python3
"""Functional ECO patch: the logic of the new netlist that the routed database lacks.

Reads the database's connectivity (written by eco/dump_db.tcl), the netlist
synthesized from the changed RTL and the Liberty of the slow corner. Registers,
macros and ports are paired by name. Every net of both netlists gets a
signature by bit-parallel simulation from random values on the registers,
macro outputs and inputs, and a net of the new netlist is taken from the
database wherever a database net has its signature. A register, macro pin or
output whose input differs gets the new netlist's fan-in cone down to such
nets; new registers are created; gates that drive nothing after that are
removed. The result is a Tcl script of odb edits and a report.
"""

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

# Random values in blocks. In each block every bus (a register's bits share
# one) gets its own density of ones, so that wide AND and OR terms such as
# carries and address decodes are exercised as well as plain logic.
BLOCK = 128
BLOCKS = 256
DENSITIES = [(1, 'any'), (2, 'and'), (3, 'and'), (5, 'and'), (8, 'and'), (2, 'or'), (3, 'or'), (5, 'or'), (8, 'or')]
WIDTH = BLOCK * BLOCKS
MASK = (1 << WIDTH) - 1


def random_value(rng, densities):
    value = 0
    for index, (depth, kind) in enumerate(densities):
        word = rng.getrandbits(BLOCK)
        for _ in range(depth - 1):
            other = rng.getrandbits(BLOCK)
            word = (word & other) if kind == 'and' else (word | other)
        value |= word << (BLOCK * index)
    return value


def group_of(key):
    """bus of a leaf, whose bits share their densities"""
    return re.sub(r'\\?\[\d+\\?\]', '', str(key))


# Liberty

def read_liberty(paths):
    """cell -> {'pins': {pin: direction}, 'func': {pin: expr}, 'seq': bool}"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            cell = {'pins': {}, 'func': {}, 'seq': False}
            if re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body) or 'clock_gating_integrated_cell' in body:
                cell['seq'] = True
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pbody = block(body, pin.end() - 1)
                pbody_top = strip_groups(pbody)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pbody_top)
                cell['pins'][pin.group(1)] = direction.group(1) if direction else 'input'
                func = re.search(r'\bfunction\s*:\s*"([^"]*)"', pbody_top)
                if func:
                    cell['func'][pin.group(1)] = func.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                bbody = block(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', strip_groups(bbody))
                width = macro_bus_width(bbody, text)
                for bit in range(width):
                    cell['pins'][f'{bus.group(1)}[{bit}]'] = direction.group(1) if direction else 'input'
            if cell['func'] and any(f in ('IQ', 'IQN') for f in cell['func'].values()):
                cell['seq'] = True
            cells[name] = cell
    return cells


def block(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
    raise ValueError('unbalanced Liberty group')


def strip_groups(text):
    out = []
    depth = 0
    for char in text:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            out.append(char)
    return ''.join(out)


def macro_bus_width(bbody, text):
    bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', bbody)
    if not bus_type:
        return 0
    type_match = re.search(r'type\s*\(\s*"?' + re.escape(bus_type.group(1)) + r'"?\s*\)\s*\{([^}]*)\}', text)
    width = re.search(r'bit_width\s*:\s*(\d+)', type_match.group(1))
    return int(width.group(1))


def compile_function(expr):
    """Liberty function -> Python expression over a dict v of pin values"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&*|+^()]|[01]", expr)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ('|', '+'):
            take()
            left = f'({left} | {parse_xor()})'
        return left

    def parse_xor():
        left = parse_and()
        while peek() == '^':
            take()
            left = f'({left} ^ {parse_and()})'
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            left = f'({left} & {parse_unary()})'
        return left

    def parse_unary():
        if peek() == '!':
            take()
            value = f'(~{parse_unary()} & M)'
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = f'(~{value} & M)'
        return value

    def parse_atom():
        token = take()
        if token == '(':
            value = parse_or()
            assert take() == ')'
            return value
        if token == '0':
            return '0'
        if token == '1':
            return 'M'
        return f'v[{token!r}]'

    code = parse_or()
    assert position == len(tokens), expr
    return eval('lambda v, M: ' + code)


# Netlists

def key_of(name):
    """instance or net name in odb form -> pairing key"""
    name = name.replace('\\', '')
    return re.sub(r'\$_[A-Za-z0-9_]+_$', '', name)


def odb_name(name, vectors):
    """Verilog reference -> odb name"""
    if name.startswith('\\'):
        return re.sub(r'([\[\]])', r'\\\1', name[1:].rstrip())
    match = re.match(r'^([A-Za-z_][\w$]*)\[(\d+)\]$', name)
    if match and match.group(1) in vectors:
        return name
    return name


def read_verilog(path):
    """flat netlist -> (instances {name: (cell, {pin: net})}, ports {bit: dir}, assigns)"""
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    statements = split_statements(body)
    vectors = {}
    ports = {}
    instances = {}
    assigns = []
    for statement in statements:
        words = statement.strip()
        if not words:
            continue
        head = re.match(r'^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', words, re.S)
        if head:
            kind = head.group(1)
            names = [n.strip() for n in head.group(5).split(',') if n.strip()]
            for name in names:
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    vectors[name] = (high, low)
                    bits = [f'{name}[{b}]' for b in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if kind != 'wire':
                    for bit in bits:
                        ports[bit] = kind
            continue
        if words.startswith('assign'):
            left, right = words[len('assign'):].split('=', 1)
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r'^([\w$]+)\s+(\\\S+\s|[\w$\[\]]+)\s*\((.*)\)$', words, re.S)
        if not match:
            raise ValueError(f'unparsed statement: {words[:120]}')
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        connections = {}
        for pin, value in pin_connections(pins):
            if value.startswith('{'):
                bits = concatenation(value)
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin}[{index}]'] = bit
            elif value:
                connections[pin] = value
        instances[odb_name(name if name.startswith('\\') else name, vectors)] = (cell, connections)
    # normalise net names
    for name, (cell, connections) in instances.items():
        for pin in connections:
            connections[pin] = net_name(connections[pin], vectors)
    assigns = [(net_name(l, vectors), net_name(r, vectors)) for l, r in assigns]
    return instances, ports, assigns


def net_name(reference, vectors):
    reference = reference.strip()
    if reference in ("1'b0", "1'h0"):
        return '<const0>'
    if reference in ("1'b1", "1'h1"):
        return '<const1>'
    if reference.startswith('\\'):
        return re.sub(r'([\[\]])', r'\\\1', reference[1:].rstrip())
    return reference


def pin_connections(text):
    """'.A(x), .B({ y , z })' -> [(pin, text)]"""
    result = []
    index = 0
    while True:
        match = re.compile(r'\.([\w\[\]]+)\s*\(').search(text, index)
        if not match:
            return result
        depth = 1
        position = match.end()
        escaped = False
        while depth:
            char = text[position]
            if escaped:
                escaped = char not in ' \t\n'
            elif char == '\\':
                escaped = True
            elif char == '(':
                depth += 1
            elif char == ')':
                depth -= 1
            position += 1
        result.append((match.group(1), text[match.end():position - 1].strip()))
        index = position


def concatenation(value):
    inner = value.strip()[1:-1]
    bits = []
    for token in re.findall(r'\\\S+\s|\\\S+$|[^,\s]+', inner + ' '):
        bits.append(token)
    return bits


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char in ' \t\n':
                escaped = False
            continue
        if char == '\\':
            escaped = True
            current.append(char)
            continue
        if char == ';':
            statements.append(''.join(current))
            current = []
        else:
            current.append(char)
    return statements


def read_database(path):
    instances = {}
    ports = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'I':
            instances[fields[1]] = {'cell': fields[2], 'x': int(fields[3]), 'y': int(fields[4]),
                                    'status': fields[6], 'dont_touch': fields[7] == '1', 'pins': {}, 'types': {}}
        elif fields[0] == 'C':
            instances[fields[1]]['pins'][fields[2]] = fields[3]
            instances[fields[1]]['types'][fields[3]] = fields[4]
        elif fields[0] == 'P':
            ports[fields[1]] = (fields[2], fields[3])
    return instances, ports


# Signatures

class Design:
    def __init__(self, instances, ports, cells, leaf_values, assigns=(), leaf_support=None):
        self.instances = instances
        self.leaf_support = leaf_support
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf_values = leaf_values
        self.values = {'<const0>': 0, '<const1>': MASK}
        self.support = {'<const0>': 0, '<const1>': 0}
        self.port_nets = {}
        for name, (cell, connections) in instances.items():
            library = cells.get(cell)
            for pin, net in connections.items():
                direction = library['pins'].get(pin, 'input') if library else 'input'
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit, (direction, net) in ports.items():
            self.port_nets[bit] = net
            if direction.lower() == 'input':
                self.driver[net] = ('<port>', bit)
            else:
                self.loads[net].append(('<port>', bit))
        for left, right in assigns:
            self.driver[left] = ('<assign>', right)
            self.loads[right].append(('<assign>', left))

    def is_sequential(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell is None or cell['seq'] or not cell['func']

    def has_outputs(self, name):
        cell = self.cells.get(self.instances[name][0])
        return cell is not None and 'output' in cell['pins'].values()

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                self.support[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == '<port>':
                self.values[current] = self.leaf_values('port', pin, None)
                self.support[current] = self.leaf_support('port', pin, None)
                stack.pop()
                continue
            if name == '<assign>':
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    self.support[current] = self.support[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            cell, connections = self.instances[name]
            if self.is_sequential(name):
                self.values[current] = self.leaf_values('instance', name, pin)
                self.support[current] = self.leaf_support('instance', name, pin)
                stack.pop()
                continue
            library = self.cells[cell]
            missing = [n for p, n in connections.items() if library['pins'].get(p) == 'input' and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[n] for p, n in connections.items() if library['pins'].get(p) == 'input'}
            for p, direction in library['pins'].items():
                if direction == 'input' and p not in inputs:
                    inputs[p] = 0
            function = library['compiled'][pin]
            self.values[current] = function(inputs, MASK)
            support = 0
            for p, n in connections.items():
                if library['pins'].get(p) == 'input':
                    support |= self.support[n]
            self.support[current] = support
            stack.pop()
        return self.values[net]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--database', required=True, help='connectivity from eco/dump_db.tcl')
    parser.add_argument('--netlist', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True, help='odb edits to write')
    parser.add_argument('--report', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--skip-ports', nargs='*', default=[], help='outputs left as they are (patterns)')
    parser.add_argument('--force', nargs='*', default=[], help='register inputs taken from the new netlist (patterns)')
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    for cell in cells.values():
        cell['compiled'] = {pin: compile_function(f) for pin, f in cell['func'].items()
                            if f not in ('IQ', 'IQN')}

    new_instances, new_ports, assigns = read_verilog(args.netlist)
    base_raw, base_ports = read_database(args.database)
    base_instances = {name: (info['cell'], info['pins']) for name, info in base_raw.items()}

    # leaves: registers, macros and gates by key, ports by name
    rng = random.Random(args.seed)
    leaf_cache = {}
    group_densities = {}

    def leaf(kind, name, pin):
        if kind == 'port':
            key = ('port', name)
        else:
            key = ('instance', key_of(name), 'Q' if pin in ('Q', 'Q_N') else pin)
        if key not in leaf_cache:
            group = group_of(key)
            if group not in group_densities:
                group_densities[group] = [rng.choice(DENSITIES) for _ in range(BLOCKS)]
            leaf_cache[key] = random_value(rng, group_densities[group])
        value = leaf_cache[key]
        return (~value & MASK) if pin == 'Q_N' else value

    leaf_index = {}

    def leaf_bit(kind, name, pin):
        if kind == 'port':
            key = ('port', name)
        else:
            key = ('instance', key_of(name), 'Q' if pin in ('Q', 'Q_N') else pin)
        if key not in leaf_index:
            leaf_index[key] = len(leaf_index)
        return 1 << leaf_index[key]

    new_design = Design(new_instances, {b: (d, b) for b, d in new_ports.items()}, cells, leaf, assigns, leaf_bit)
    base_design = Design(base_instances, {b: (d, n) for b, (d, n) in base_ports.items()}, cells, leaf, (), leaf_bit)

    # database nets by signature, data nets only. A net of the new netlist is
    # taken from the database only where a database net has its signature and
    # reads no leaf that the new net does not read, so that a function that
    # differs only on inputs that random values never reach is not taken.
    base_by_value = defaultdict(list)
    for net in list(base_design.driver):
        source = base_design.driver[net]
        if source[0] not in ('<port>',) and base_raw[source[0]]['types'].get(net) not in (None, 'SIGNAL'):
            continue
        value = base_design.value(net)
        if value in (0, MASK):
            continue
        base_by_value[value].append(net)

    def database_net(net):
        value = new_design.value(net)
        if value in (0, MASK) or value not in base_by_value:
            return None
        support = new_design.support[net]
        best = None
        for candidate in base_by_value[value]:
            candidate_support = base_design.support[candidate]
            if candidate_support & ~support:
                continue
            source = base_design.driver[candidate]
            cell = base_instances[source[0]][0] if source[0] != '<port>' else ''
            score = (bin(candidate_support).count('1'), 0 if not re.search(r'_(buf|dlygate|inv)', cell) else 1)
            if best is None or score < best[0]:
                best = (score, candidate)
        return best[1] if best else None

    # pair sequential cells and macros
    base_keys = {key_of(name): name for name in base_instances
                 if base_design.is_sequential(name) and base_design.has_outputs(name)}
    new_keys = {key_of(name): name for name in new_instances
                if new_design.is_sequential(name) and new_design.has_outputs(name)}

    targets = []
    created = []
    for key, new_name in sorted(new_keys.items()):
        cell, connections = new_instances[new_name]
        library = cells[cell]
        if key not in base_keys:
            created.append(new_name)
            continue
        base_name = base_keys[key]
        base_pins = base_instances[base_name][1]
        for pin, net in connections.items():
            if library['pins'].get(pin) != 'input':
                continue
            base_net = base_pins.get(pin)
            if base_net is None:
                targets.append((base_name, pin, net, 'pin not connected in the database'))
                continue
            if new_design.value(net) != base_design.value(base_net):
                targets.append((base_name, pin, net, 'input differs'))
            elif new_design.support[net] != base_design.support[base_net]:
                targets.append((base_name, pin, net, 'input reads other registers'))
            elif any(fnmatch.fnmatchcase(key, p) for p in args.force) and pin == 'D':
                targets.append((base_name, pin, net, 'forced'))
    removed_registers = sorted(name for key, name in base_keys.items() if key not in new_keys
                               and not base_instances[name][0].startswith('sg13g2_dllrq'))

    for bit, direction in new_ports.items():
        if direction != 'output' or any(fnmatch.fnmatchcase(bit, p) for p in args.skip_ports):
            continue
        net = bit
        base_net = base_ports[bit][1]
        if new_design.value(net) != base_design.value(base_net) or new_design.support[net] != base_design.support[base_net]:
            targets.append(('<port>', bit, net, 'output differs'))

    # edits
    lines = ['# Generated by eco/eco_patch.py: functional ECO edits on the routed database',
             'set block [ord::get_db_block]',
             'set db [ord::get_db]']
    report = []
    counter = [0]
    resolved = {}
    new_gates = []
    new_nets = []

    def fresh(kind):
        counter[0] += 1
        return f'{args.prefix}{kind}_{counter[0]}'

    def tcl(name):
        return '{' + name + '}'

    # new registers first, so that cones can read them
    sibling_nets = {}
    for new_name in created:
        cell, connections = new_instances[new_name]
        for pin, net in connections.items():
            if cells[cell]['pins'].get(pin) == 'output':
                qnet = fresh('net')
                resolved[net] = qnet
                new_nets.append(qnet)

    def clock_or_reset(new_name, pin, net):
        """database net for a new register's clock or reset: a neighbour's"""
        best = None
        best_score = -1
        for other, (cell, connections) in new_instances.items():
            if connections.get(pin) != net or key_of(other) not in base_keys:
                continue
            prefix = len(common_prefix(key_of(other), key_of(new_name)))
            if prefix > best_score:
                best, best_score = other, prefix
        if best is None:
            raise SystemExit(f'no database register shares {pin} of {new_name}')
        base_name = base_keys[key_of(best)]
        return base_instances[base_name][1][pin], base_name

    def resolve(net):
        if net in resolved:
            return resolved[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            reused = database_net(current)
            if reused is not None:
                resolved[current] = reused
                stack.pop()
                continue
            source = new_design.driver.get(current)
            if source is None:
                raise SystemExit(f'net {current} has no driver in the new netlist')
            name, pin = source
            if name == '<port>':
                resolved[current] = base_ports[pin][1]
                stack.pop()
                continue
            if name == '<assign>':
                if pin in resolved:
                    resolved[current] = resolved[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            if new_design.is_sequential(name):
                raise SystemExit(f'{current} is driven by sequential {name}, which the database lacks')
            cell, connections = new_instances[name]
            inputs = [n for p, n in connections.items() if cells[cell]['pins'].get(p) == 'input']
            missing = [n for n in inputs if n not in resolved]
            if missing:
                stack.extend(missing)
                continue
            gate = fresh('cell')
            output = fresh('net')
            new_gates.append((gate, cell, {p: (resolved[n] if cells[cell]['pins'].get(p) == 'input' else output)
                                            for p, n in connections.items()}, name))
            new_nets.append(output)
            resolved[current] = output
            stack.pop()
        return resolved[net]

    register_edits = []
    for new_name in created:
        cell, connections = new_instances[new_name]
        pins = {}
        near = None
        for pin, net in connections.items():
            direction = cells[cell]['pins'].get(pin)
            if direction == 'output':
                pins[pin] = resolved[net]
            elif pin in ('CLK', 'RESET_B', 'SET_B'):
                pins[pin], near = clock_or_reset(new_name, pin, net)
            else:
                pins[pin] = None
        register_edits.append((new_name, cell, pins, near, connections))
    for new_name, cell, pins, near, connections in register_edits:
        for pin, net in connections.items():
            if pins.get(pin, 0) is None:
                pins[pin] = resolve(net)
    target_nets = []
    for base_name, pin, net, why in targets:
        target_nets.append((base_name, pin, resolve(net), why))

    # dead gates in the database after the targets move
    loads = defaultdict(set)
    for name, (cell, connections) in base_instances.items():
        for pin, net in connections.items():
            if cells.get(cell) and cells[cell]['pins'].get(pin) != 'output':
                loads[net].add((name, pin))
    for bit, (direction, net) in base_ports.items():
        if direction == 'OUTPUT':
            loads[net].add(('<port>', bit))
    for _, _, connections, _ in new_gates:
        for pin, net in connections.items():
            loads[net].add(('<new>', pin))
    for _, _, pins, _, _ in register_edits:
        for pin, net in pins.items():
            loads[net].add(('<new>', pin))
    old_nets = []
    for base_name, pin, net, why in target_nets:
        if base_name == '<port>':
            old = base_ports[pin][1]
            loads[old].discard(('<port>', pin))
        else:
            old = base_instances[base_name][1][pin]
            loads[old].discard((base_name, pin))
        old_nets.append(old)
        loads[net].add((base_name, pin))
    dead = []
    dead_set = set()
    work = list(old_nets)
    while work:
        net = work.pop()
        if loads[net]:
            continue
        source = base_design.driver.get(net)
        if source is None or source[0] == '<port>':
            continue
        name = source[0]
        info = base_raw[name]
        cell = cells.get(info['cell'])
        if name in dead_set or info['dont_touch'] or cell is None or base_design.is_sequential(name):
            continue
        outputs = [n for p, n in info['pins'].items() if cell['pins'].get(p) == 'output']
        if any(loads[n] for n in outputs):
            continue
        dead.append(name)
        dead_set.add(name)
        for p, n in info['pins'].items():
            if cell['pins'].get(p) == 'input':
                loads[n].discard((name, p))
                work.append(n)

    # script
    for net in new_nets:
        lines.append(f'odb::dbNet_create $block {tcl(net)}')
    for new_name, cell, pins, near, _ in register_edits:
        info = base_raw[near]
        lines.append(f'eco_add_instance {tcl(new_name)} {cell} {info["x"]} {info["y"]}')
        for pin, net in pins.items():
            lines.append(f'eco_connect {tcl(new_name)} {pin} {tcl(net)}')
    for gate, cell, connections, _ in new_gates:
        lines.append(f'eco_add_instance {tcl(gate)} {cell} -1 -1')
        for pin, net in connections.items():
            lines.append(f'eco_connect {tcl(gate)} {pin} {tcl(net)}')
    for base_name, pin, net, why in target_nets:
        if base_name == '<port>':
            lines.append(f'eco_connect_port {tcl(pin)} {tcl(net)}')
        else:
            lines.append(f'eco_connect {tcl(base_name)} {pin} {tcl(net)}')
    for name in dead:
        lines.append(f'eco_remove_instance {tcl(name)}')
    lines.append('eco_remove_unused_nets')
    with open(args.tcl, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    # report
    report.append(f'registers paired: {len(set(new_keys) & set(base_keys))}')
    report.append(f'registers added: {len(created)}')
    for name in created:
        report.append(f'  added register {name} ({new_instances[name][0]})')
    report.append(f'registers only in the database: {len(removed_registers)}')
    for name in removed_registers:
        report.append(f'  database register without a pair {name}')
    report.append(f'pins reconnected: {len(target_nets)}')
    for base_name, pin, net, why in target_nets:
        report.append(f'  {base_name}/{pin} -> {net} ({why})')
    report.append(f'gates added: {len(new_gates)}')
    usage = defaultdict(int)
    for _, cell, _, _ in new_gates:
        usage[cell] += 1
    for cell, count in sorted(usage.items()):
        report.append(f'  {cell} {count}')
    report.append(f'gates removed: {len(dead)}')
    for name in dead:
        report.append(f'  removed {name} ({base_raw[name]["cell"]})')
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print(f'eco: {len(created)} registers added, {len(target_nets)} pins reconnected, '
          f'{len(new_gates)} gates added, {len(dead)} gates removed, '
          f'{len(removed_registers)} database registers without a pair')


def common_prefix(a, b):
    length = 0
    for x, y in zip(a, b):
        if x != y:
            break
        length += 1
    return a[:length]


if __name__ == '__main__':
    main()

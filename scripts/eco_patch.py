#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEGMENTS = 8                            # pattern segments, each with its own share of ones
SEGMENT = WIDTH // SEGMENTS
CLOCK_SINKS_PER_LEAF = 2                # new flops that one clock leaf net may take
RARE = 64                               # fewer ones or zeros than this, and a signature proves nothing
SCAN_PINS = {'SCD', 'SCE'}
SCAN_ENABLE = 'scan_en'
SCAN_OUTPUT = 'scan_out'              # carries the chains in the layout only
TREE_PINS = {'CLK', 'CLK_N', 'RESET_B', 'SET_B', 'SCE'}
INVERTER = 'sky130_fd_sc_hd__inv_1'
FLOP = re.compile(r'^(.*__)(e?df[a-z]+_[0-9]+)$')
SCAN_FLOP = re.compile(r'^(.*__)s(e?df[a-z]+_[0-9]+)$')
REGISTER_SUFFIX = re.compile(r'\$_[A-Z0-9_]*_$')


def fail(message):
    print(f'FAIL  {message}')
    sys.exit(1)


# LIBERTY
class Cell:
    def __init__(self):
        self.inputs = []
        self.functions = {}             # output pin to function text, None for state
        self.sequential = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    direction = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as liberty:
        for line in liberty:
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match and cell_depth is None:
                cell = cells.setdefault(match.group(1), Cell())
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match and pin_depth is None:
                    pin = match.group(1)
                    direction = None
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', line):
                    cell.sequential = True
                elif pin is not None and pin_depth is not None and depth == pin_depth + 1:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
                    if match:
                        direction = match.group(1)
                        if direction == 'input':
                            cell.inputs.append(pin)
                        elif direction == 'output':
                            cell.functions.setdefault(pin, None)
                    match = re.match(r'function\s*:\s*"([^"]*)"', line)
                    if match and direction == 'output':
                        cell.functions[pin] = match.group(1)
            depth += line.count('{') - line.count('}')
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                cell_depth = None
    return cells


def compile_function(text):
    tokens = re.findall(r'[A-Za-z_][\w]*|[01]|[!&|^()\'*+]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = expression()
            if take() != ')':
                raise ValueError(text)
            return postfix(node)
        if token in ('0', '1'):
            return postfix(('const', int(token)))
        return postfix(('pin', token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def conjunction():
        node = primary()
        while peek() in ('&', '*') or (peek() is not None and peek() not in ('|', '+', '^', ')')):
            if peek() in ('&', '*'):
                take()
            node = ('and', node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == '^':
            take()
            node = ('xor', node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f'cannot read function "{text}"')
    return tree


COMPILED = {}


def compiled(master, text):
    if master not in COMPILED:
        COMPILED[master] = {}
    if text not in COMPILED[master]:
        COMPILED[master][text] = compile_function(text)
    return COMPILED[master][text]


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return MASK if tree[1] else 0
    if kind == 'not':
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


# VERILOG
class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}                  # pin (bus pins by bit) to net


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []               # (target net, source net)


def db_name(token):
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


def read_verilog(path):
    text = re.sub(r'/\*.*?\*/', ' ', open(path).read(), flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = re.findall(r"\\\S+|\d+'[bh][0-9a-fA-FxzXZ]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:=#]", text)
    netlist = Netlist()
    widths = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else None

    def signal():
        token = take()
        name = db_name(token)
        if re.match(r"\d+'", token):
            base = token.split("'")[1][0]
            digits = token.split("'")[1][1:]
            value = int(digits, 16 if base == 'h' else 2)
            width = int(token.split("'")[0])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        if peek() == '[' and not token.startswith('\\'):
            take()
            high = int(take())
            if peek() == ':':
                take()
                low = int(take())
                take()
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            take()
            return [f'{name}[{high}]']
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        return [name]

    def expression():
        if peek() == '{':
            take()
            bits = []
            while peek() != '}':
                bits += expression()
                if peek() == ',':
                    take()
            take()
            return bits
        return signal()

    while position < len(tokens):
        token = take()
        if token == 'module':
            while take() != ';':
                pass
        elif token in ('input', 'output', 'wire'):
            high = low = None
            if peek() == '[':
                take()
                high = int(take())
                take()
                low = int(take())
                take()
            while True:
                name = db_name(take())
                bits = [name]
                if high is not None:
                    widths[name] = (high, low)
                    step = -1 if high >= low else 1
                    bits = [f'{name}[{bit}]' for bit in range(high, low + step, step)]
                if token == 'input':
                    netlist.inputs += bits
                elif token == 'output':
                    netlist.outputs += bits
                if take() == ';':
                    break
        elif token == 'assign':
            target = expression()
            take()
            source = expression()
            take()
            netlist.assigns += list(zip(target, source))
        elif token == 'endmodule':
            break
        else:
            instance = Instance(token, db_name(take()))
            take()
            while peek() != ')':
                if take() != '.':
                    continue
                pin = take()
                take()
                bits = [] if peek() == ')' else expression()
                take()
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        instance.pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                if peek() == ',':
                    take()
            take()
            take()
            netlist.instances[instance.name] = instance
    return netlist


# DEF
def read_def(path):
    places = {}
    ports = {}
    section = None
    record = ''
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ('COMPONENTS', 'PINS') and section is None:
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            record += ' ' + line.strip()
            if not record.rstrip().endswith(';'):
                continue
            fields = record.split()
            record = ''
            match = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', ' '.join(fields))
            if not match:
                continue
            place = (int(match.group(1)), int(match.group(2)))
            if section == 'COMPONENTS':
                places[fields[1]] = place
            else:
                ports[fields[1]] = place
    return places, ports


# SIGNATURES
# Each net gets a bit-parallel simulation value over random leaf values. Leaves are ports, register
# and macro outputs and clock gate outputs, keyed by name so that both netlists see the same values.
def register_key(name):
    return REGISTER_SUFFIX.sub('', name)


def leaf_value(key):
    generator = random.Random(key)
    value = 0
    shares = [(1, 0), (1, 0), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1)]
    for index, (count, inverted) in enumerate(shares):
        word = (1 << SEGMENT) - 1
        for _ in range(count):
            word &= generator.getrandbits(SEGMENT)
        if inverted:
            word ^= (1 << SEGMENT) - 1
        value |= word << (index * SEGMENT)
    return value


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}                # net to (instance, pin) or ('port', name) or ('assign', source)
        self.loads = defaultdict(list)  # net to [(instance, pin)]
        self.values = {}
        self.registers = {}             # register key to instance name
        for port in netlist.inputs:
            self.driver[port] = ('port', port)
        for target, source in netlist.assigns:
            self.driver[target] = ('assign', source)
            self.loads[source].append(('assign', target))
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell is not None and pin in cell.functions:
                    self.driver[net] = (instance.name, pin)
                elif cell is None and re.match(r'dout\d', pin):
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))
            if self.is_register(instance):
                self.registers[register_key(instance.name)] = instance.name

    def is_register(self, instance):
        cell = self.cells.get(instance.master)
        return cell is not None and cell.sequential and 'Q' in cell.functions

    def is_state(self, instance):
        cell = self.cells.get(instance.master)
        return cell is None or cell.sequential

    def value(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top.startswith("1'b"):
                self.values[top] = MASK if top == "1'b1" else 0
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None:
                self.values[top] = leaf_value('undriven ' + top)
                stack.pop()
                continue
            if driver[0] == 'port':
                self.values[top] = leaf_value('port ' + driver[1])
                stack.pop()
                continue
            if driver[0] == 'assign':
                if driver[1] in self.values:
                    self.values[top] = self.values[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            instance = self.netlist.instances[driver[0]]
            pin = driver[1]
            if self.is_state(instance):
                key = register_key(instance.name) if self.is_register(instance) else instance.name
                if pin == 'Q_N':
                    self.values[top] = leaf_value(f'{key} Q') ^ MASK
                else:
                    self.values[top] = leaf_value(f'{key} {pin}')
                stack.pop()
                continue
            cell = self.cells[instance.master]
            missing = [instance.pins.get(name, 'undriven') for name in cell.inputs
                       if instance.pins.get(name, 'undriven') not in self.values]
            if missing:
                stack.extend(missing)
                continue
            tree = compiled(instance.master, cell.functions[pin])
            inputs = {name: self.values[instance.pins.get(name, 'undriven')] for name in cell.inputs}
            self.values[top] = evaluate(tree, inputs)
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Input pins of registers, clock gates and macros, and output ports, keyed by stable names."""
        points = {}
        for instance in self.netlist.instances.values():
            if not self.is_state(instance):
                continue
            key = register_key(instance.name) if self.is_register(instance) else instance.name
            for pin, net in instance.pins.items():
                if net in self.driver and self.driver[net] == (instance.name, pin):
                    continue
                if pin in SCAN_PINS:
                    continue
                points[(key, pin)] = net
        for port in self.netlist.outputs:
            if not port.startswith(SCAN_OUTPUT + '['):
                points[('port', port)] = port
        return points


# PATCH
def main():
    parser = argparse.ArgumentParser(description='Edits that bring a routed netlist to a newly synthesized one')
    parser.add_argument('--base', required=True, help='netlist of the routed base layout')
    parser.add_argument('--def', dest='layout', required=True, help='DEF of the routed base layout')
    parser.add_argument('--eco', required=True, help='synthesized netlist of the ECO revision')
    parser.add_argument('--lib', required=True, help='Liberty of the standard cells')
    parser.add_argument('--out', required=True, help='edit list for the layout script')
    parser.add_argument('--whole-cones', action='store_true',
                        help='copy every gate of a changed cone, reusing only register, macro and port nets')
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    for cell in cells.values():
        for pin, text in cell.functions.items():
            if text is not None and not cell.sequential:
                compile_function(text)
    base = Design(read_verilog(args.base), cells)
    eco = Design(read_verilog(args.eco), cells)
    places, port_places = read_def(args.layout)
    for name in base.netlist.instances:
        if name not in places and base.netlist.instances[name].master in cells:
            fail(f'{name} is in the base netlist but not placed in {args.layout}')

    # Base nets by value
    # Only a net whose whole cone switches often under the random leaves stands for its value: a hold
    # multiplexer in front of a register, whose write enable almost never fires, has the register's own
    # signature and would otherwise stand in for its output.
    base_informative = {}

    def informative_in(design, cache, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in cache:
                stack.pop()
                continue
            ones = bin(design.value(top)).count('1')
            if not RARE <= ones <= WIDTH - RARE:
                cache[top] = False
                stack.pop()
                continue
            driver = design.driver.get(top)
            inputs = []
            if driver is not None and driver[0] == 'assign':
                inputs = [driver[1]]
            elif driver is not None and driver[0] != 'port':
                instance = design.netlist.instances[driver[0]]
                if not design.is_state(instance):
                    inputs = [instance.pins.get(name, 'undriven') for name in design.cells[instance.master].inputs]
            inputs = [name for name in inputs if not name.startswith("1'b")]
            missing = [name for name in inputs if name not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[top] = all(cache[name] for name in inputs)
            stack.pop()
        return cache[net]

    by_value = defaultdict(list)
    for net in set(base.driver) | set(base.loads):
        if net.startswith("1'b"):
            continue
        if informative_in(base, base_informative, net):
            by_value[base.value(net)].append(net)

    base_points = base.endpoints()
    eco_points = eco.endpoints()
    changed = sorted(point for point in eco_points
                     if point in base_points and eco.value(eco_points[point]) != base.value(base_points[point]))
    new_registers = sorted(key for key in eco.registers if key not in base.registers)
    old_registers = sorted(key for key in base.registers if key not in eco.registers)
    for key in eco.registers:
        if key in base.registers:
            base_master = base.netlist.instances[base.registers[key]].master
            eco_master = eco.netlist.instances[eco.registers[key]].master
            plain = SCAN_FLOP.sub(r'\1\2', base_master)
            if FLOP.sub(r'\2', plain).split('_')[0] != FLOP.sub(r'\2', eco_master).split('_')[0]:
                fail(f'register {key} changes from {base_master} to {eco_master}, which the patch does not do')

    # Cone copy
    new_cells = {}                      # name to [master, {pin: reference}]
    new_nets = set()
    resolved = {}
    used_names = set(base.netlist.instances) | set(base.driver) | set(base.loads)

    def fresh(name):
        tries = [name, 'eco' + name if name.startswith('_') else 'eco_' + name]
        index = 1
        while all(attempt in used_names for attempt in tries):
            tries.append(f'eco{index}_{name}')
            index += 1
        name = next(attempt for attempt in tries if attempt not in used_names)
        used_names.add(name)
        return name

    def add_cell(eco_name, master, pins):
        name = fresh(eco_name)
        new_cells[name] = [master, pins]
        return name

    informative_cache = {}

    def is_leaf(net):
        driver = eco.driver.get(net)
        if driver is None or driver[0] == 'port':
            return True
        if driver[0] == 'assign':
            return is_leaf(driver[1])
        return eco.is_state(eco.netlist.instances[driver[0]])

    def cone_informative(net):
        return informative_in(eco, informative_cache, net)

    def resolve(net):
        if net in resolved:
            return resolved[net]
        value = eco.value(net)
        # A net whose cone holds a net that is almost always 0 or 1 under random leaves (an address
        # decode, a write strobe) can share its signature with a base net that differs from it only when
        # that rare net switches, so its gate is copied instead.
        informative = cone_informative(net) and (not args.whole_cones or is_leaf(net))
        if informative and value in by_value:
            resolved[net] = ('base', value)
            return resolved[net]
        if informative and value ^ MASK in by_value:
            output = fresh(f'eco_not{net}')
            new_nets.add(output)
            add_cell(f'eco_inv{net}', INVERTER, {'A': ('base', value ^ MASK), 'Y': ('new', output)})
            resolved[net] = ('new', output)
            return resolved[net]
        driver = eco.driver.get(net)
        if driver is None or driver[0] == 'port':
            fail(f'ECO net {net} has no driver in the base layout')
        if driver[0] == 'assign':
            resolved[net] = resolve(driver[1])
            return resolved[net]
        instance = eco.netlist.instances[driver[0]]
        if eco.is_state(instance) and not eco.is_register(instance):
            fail(f'ECO net {net} comes from {instance.name}, which the base layout lacks')
        output = fresh(net)
        new_nets.add(output)
        resolved[net] = ('new', output)
        pins = {}
        for pin, pin_net in instance.pins.items():
            if pin_net == net:
                pins[pin] = resolved[net]
            elif eco.driver.get(pin_net) == (instance.name, pin):
                if pin_net not in resolved:
                    other = fresh(pin_net)
                    new_nets.add(other)
                    resolved[pin_net] = ('new', other)
                    pins[pin] = resolved[pin_net]
            else:
                pins[pin] = resolve(pin_net)
        master = instance.master
        if eco.is_register(instance):
            match = FLOP.match(master)
            if not match:
                fail(f'new register {instance.name} is a {master}, which has no scan flop')
            master = f'{match.group(1)}s{match.group(2)}'
            pins['SCE'] = ('base', leaf_value('port ' + SCAN_ENABLE))
        if eco.is_register(instance):
            add_cell(instance.name, master, pins)
        else:
            add_cell(('eco' if instance.name.startswith('_') else 'eco_') + instance.name, master, pins)
        return resolved[net]

    if leaf_value('port ' + SCAN_ENABLE) not in by_value:
        fail(f'no {SCAN_ENABLE} net in the base layout')
    reconnect = []
    for point in changed:
        reconnect.append((point, resolve(eco_points[point])))
    for key in new_registers:
        instance = eco.netlist.instances[eco.registers[key]]
        if instance.pins.get('Q', instance.pins.get('Q_N')) not in resolved:
            resolve(instance.pins['Q'] if 'Q' in instance.pins else instance.pins['Q_N'])

    # Dead new cells
    # A copied cell may have outputs that nothing copied reads. Those pins stay open, and a cell with
    # no output read at all is dropped.
    while True:
        read = {reference for _, reference in reconnect}
        for master, pins in new_cells.values():
            for pin, reference in pins.items():
                if pin not in cells.get(master, Cell()).functions:
                    read.add(reference)
        dropped = False
        for name, (master, pins) in list(new_cells.items()):
            outputs = [pin for pin in pins if pin in cells[master].functions]
            for pin in outputs:
                if pins[pin] not in read:
                    new_nets.discard(pins[pin][1])
                    del pins[pin]
            if not any(pin in cells[master].functions for pin in pins):
                del new_cells[name]
                dropped = True
        if not dropped:
            break

    # Places
    # A new cell starts at the mean place of the base cells and ports on its nets, and cells that reach
    # only new cells take the mean of those, over a few rounds.
    def net_places(net):
        points = []
        driver = base.driver.get(net)
        if driver and driver[0] == 'port':
            points.append(port_places.get(driver[1]))
        elif driver and driver[0] in places:
            points.append(places[driver[0]])
        for load, _ in base.loads.get(net, []):
            if load in places:
                points.append(places[load])
        return [point for point in points if point]

    endpoint_place = {}
    for (key, pin), reference in reconnect:
        if key == 'port':
            endpoint_place.setdefault(reference, []).append(port_places.get(pin))
        else:
            endpoint_place.setdefault(reference, []).append(places[base.registers.get(key, key)])
    cell_places = {}
    for _ in range(20):
        for name, (master, pins) in new_cells.items():
            points = []
            for pin, reference in pins.items():
                if reference[0] == 'base':
                    candidates = by_value[reference[1]]
                    if len(candidates) == 1:
                        points += net_places(candidates[0])
                else:
                    points += [place for place in endpoint_place.get(reference, []) if place]
                    for other, (_, other_pins) in new_cells.items():
                        if other != name and other in cell_places and reference in other_pins.values():
                            points.append(cell_places[other])
            if points:
                cell_places[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    for name in new_cells:
        if name not in cell_places:
            fail(f'new cell {name} has no placed neighbour')

    # Of several equal base nets, each pin takes the one with a cell nearest to its own.
    # Clock, reset and scan enable pins take a net of the tree that already reaches such a pin.
    def tree_places(net, pin):
        return [places[load] for load, load_pin in base.loads.get(net, []) if load_pin == pin and load in places]

    # A clock leaf takes at most CLOCK_SINKS_PER_LEAF new flops, because eight new flops on one leaf
    # took its slew to 151 ps at tt against 150 (r41).
    added_sinks = defaultdict(int)

    def nearest(reference, place, pin):
        candidates = by_value[reference[1]]
        if pin in TREE_PINS:
            candidates = [net for net in candidates if tree_places(net, pin)] or candidates
        if pin == 'CLK':
            candidates = [net for net in candidates if added_sinks[net] < CLOCK_SINKS_PER_LEAF] or candidates
        best = None
        for net in sorted(candidates):
            points = tree_places(net, pin) if pin in TREE_PINS else []
            for point in points or net_places(net):
                distance = abs(point[0] - place[0]) + abs(point[1] - place[1])
                if best is None or distance < best[0]:
                    best = (distance, net)
        if best is None:
            fail(f'no placed cell on any of {candidates[:3]}')
        if pin == 'CLK':
            added_sinks[best[1]] += 1
        return best[1]

    def connection(reference, place, pin):
        return reference[1] if reference[0] == 'new' else nearest(reference, place, pin)

    with open(args.out, 'w') as out:
        out.write('# kind\tname\tfield\tfield\tfield\n')
        for net in sorted(new_nets):
            out.write(f'net\t{net}\n')
        for name, (master, pins) in sorted(new_cells.items()):
            x, y = cell_places[name]
            out.write(f'cell\t{name}\t{master}\t{x}\t{y}\n')
            for pin, reference in sorted(pins.items()):
                out.write(f'connect\t{name}\t{pin}\t{connection(reference, (x, y), pin)}\n')
        for (key, pin), reference in reconnect:
            if key == 'port':
                out.write(f'port\t{pin}\t{connection(reference, port_places[pin], pin)}\n')
            else:
                instance = base.registers.get(key, key)
                out.write(f'connect\t{instance}\t{pin}\t{connection(reference, places[instance], pin)}\n')
        for key in old_registers:
            out.write(f'remove\t{base.registers[key]}\n')

    flops = sum(1 for master, _ in new_cells.values() if FLOP.match(SCAN_FLOP.sub(r'\1\2', master)))
    print(f'endpoints changed {len(changed)}, registers new {len(new_registers)}, removed {len(old_registers)}')
    for point in changed:
        print(f'  changed {point[0]} {point[1]}')
    for key in new_registers:
        print(f'  new     {key}')
    print(f'cells new {len(new_cells)} ({flops} flops), nets new {len(new_nets)}')


if __name__ == '__main__':
    main()

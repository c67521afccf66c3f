#!/usr/bin/env python3
"""Find the nets of a netlist that carry given functions of its registers.

Random states of every register pick the candidates, and each candidate is then proved over every state of the
registers and inputs that its cone and the function read. A candidate whose support is too wide to enumerate is
dropped, never taken on the random states alone."""

import argparse
import gzip
import os
import random
import re
import sys

# LIBERTY
CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
STATE = re.compile(r'^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as text:
            for line in text:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {'inputs': set(), 'outputs': {}, 'state': False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if STATE.match(line):
                    cell['state'] = True
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and pin:
                    if match.group(1) == 'input':
                        cell['inputs'].add(pin)
                    elif match.group(1) == 'output':
                        cell['outputs'].setdefault(pin, None)
                    continue
                match = FUNCTION.match(line)
                if match and pin and pin in cell['outputs']:
                    cell['outputs'][pin] = match.group(1)
    return cells


def python_function(text, inputs):
    """Liberty's !, *, + and ^ as Python's bitwise operators on the input vectors."""
    tokens = re.findall(r'[A-Za-z_]\w*|[()!*+^&|]|\S', text)
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r'[A-Za-z_]', token) or token == '(' or token == '!'
        if operand and previous is not None and (re.match(r'[A-Za-z_]\w*', previous) or previous == ')'):
            out.append('&')
        if token in inputs:
            out.append(f'v[{token!r}]')
        elif token == '!':
            out.append('~')
        elif token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token in ('0', '1'):
            out.append('0' if token == '0' else '-1')
        elif token in ('^', '(', ')'):
            out.append(token)
        else:
            raise ValueError(f'unread token {token!r} in function {text!r}')
        previous = token
    return eval('lambda v: ' + ' '.join(out))


# NETLIST
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)')


def clean(name):
    return name.strip().lstrip('\\')


def read_netlist(path, cells):
    instances = []
    ports = {'input': [], 'output': []}
    statement = ''
    with open(path) as text:
        for line in text:
            statement += line
            if ';' not in line:
                continue
            body, statement = statement, ''
            head = body.lstrip()
            if head.startswith(('input', 'output')):
                kind = head.split()[0]
                for name in re.findall(r'(\\\S+|\w+)\s*[,;]', head[len(kind):]):
                    ports[kind].append(clean(name))
                continue
            match = INSTANCE.match(body.replace('\n', ' '))
            if not match or match.group(1) not in cells:
                continue
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
            instances.append((match.group(1), clean(match.group(2)), pins))
    return instances, ports


def register_name(instance):
    """The RTL register behind a flop, without the synthesis suffix."""
    return re.sub(r'\$_\w+$', '', instance)


# SIMULATION
def simulate(instances, ports, cells, width, bias, seed):
    rng = random.Random(seed)
    mask = (1 << width) - 1
    values = {'1\'b0': 0, '1\'b1': mask}
    registers = {}
    for name in ports['input']:
        values[name] = rng.getrandbits(width)

    # Register states, with some groups of bits forced to zero in most vectors so that decodes of small values
    # are seen often.
    state_of = {}
    for master, name, pins in instances:
        if cells[master]['state']:
            state_of[name] = rng.getrandbits(width)
    for pattern, share in bias:
        forced = 0
        for bit in range(width):
            if rng.random() < share:
                forced |= 1 << bit
        for name in state_of:
            if re.fullmatch(pattern, register_name(name)):
                state_of[name] &= ~forced & mask
    for master, name, pins in instances:
        if not cells[master]['state']:
            continue
        state = state_of[name]
        registers[register_name(name)] = state
        for pin, net in pins.items():
            if pin in cells[master]['outputs']:
                values[net] = (~state & mask) if pin.startswith('QN') else state

    # Combinational cells, in the order their inputs settle.
    pending = []
    for master, name, pins in instances:
        cell = cells[master]
        if cell['state']:
            continue
        for pin, function in cell['outputs'].items():
            if pin in pins:
                if function is None:
                    values.setdefault(pins[pin], rng.getrandbits(width))
                else:
                    pending.append((python_function(function, cell['inputs']), pins, pin, master))
    while pending:
        waiting = []
        for function, pins, pin, master in pending:
            inputs = {p: values.get(n) for p, n in pins.items() if p in cells[master]['inputs']}
            if any(value is None for value in inputs.values()):
                waiting.append((function, pins, pin, master))
                continue
            values[pins[pin]] = function(inputs) & mask
        if len(waiting) == len(pending):
            break
        pending = waiting
    return values, registers, mask


class Registers:
    def __init__(self, registers, mask):
        self.registers = registers
        self.mask = mask
        self.read = set()

    def bit(self, name):
        if name not in self.registers:
            raise KeyError(f'no register {name} in the netlist')
        self.read.add(name)
        return self.registers[name]

    def equals(self, prefix, low, high, value):
        result = self.mask
        for index in range(low, high + 1):
            bit = self.bit(f'{prefix}[{index}]')
            result &= bit if (value >> (index - low)) & 1 else ~bit & self.mask
        return result


# PROOF
class Cones:
    """Each net as a function of the registers, ports and unmodelled outputs that its cone reaches."""

    def __init__(self, instances, ports, cells):
        self.cells = cells
        self.driver = {}
        for master, name, pins in instances:
            for pin, net in pins.items():
                if pin in cells[master]['outputs']:
                    self.driver[net] = (master, name, pins, pin)
        self.functions = {}

    def leaf(self, net):
        """The variable behind a net that is not a modelled gate output, with its polarity."""
        if net not in self.driver:
            return (f'port {net}', False)
        master, name, pins, pin = self.driver[net]
        cell = self.cells[master]
        if cell['state']:
            return (f'register {register_name(name)}', pin.startswith('QN'))
        if cell['outputs'][pin] is None:
            return (f'net {net}', False)
        return None

    def support(self, net, limit):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in ("1'b0", "1'b1"):
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf:
                found.add(leaf[0])
                if len(found) > limit:
                    return None
                continue
            master, name, pins, pin = self.driver[current]
            stack.extend(n for p, n in pins.items() if p in self.cells[master]['inputs'])
        return found

    def evaluate(self, net, variables, mask, memo):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf:
            value = variables[leaf[0]]
            value = ~value & mask if leaf[1] else value
        else:
            master, name, pins, pin = self.driver[net]
            cell = self.cells[master]
            function = python_function(cell['outputs'][pin], cell['inputs'])
            inputs = {p: self.evaluate(n, variables, mask, memo) for p, n in pins.items() if p in cell['inputs']}
            value = function(inputs) & mask
        memo[net] = value
        return value


def proved(cones, net, expression, names, complement, limit):
    """True if the net equals the expression, or its complement, in every state of the joint support."""
    support = cones.support(net, limit)
    if support is None:
        return False
    support |= {f'register {name}' for name in names}
    if len(support) > limit:
        return False
    order = sorted(support)
    width = 1 << len(order)
    mask = (1 << width) - 1
    variables = {}
    for index, variable in enumerate(order):
        pattern = 0
        for state in range(width):
            if (state >> index) & 1:
                pattern |= 1 << state
        variables[variable] = pattern
    registers = {variable.split(' ', 1)[1]: value for variable, value in variables.items()
                 if variable.startswith('register ')}
    view = Registers(registers, mask)
    target = expression(view, mask)
    value = cones.evaluate(net, variables, mask, {})
    return value == ((~target & mask) if complement else target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--taps', required=True, help='lines of NAME EXPRESSION, the expression over R')
    parser.add_argument('--bias', action='append', default=[], help='REGEX=SHARE of vectors with those registers 0')
    parser.add_argument('--prefix', default='', help='only nets whose name starts so, or nets between units')
    parser.add_argument('--width', type=int, default=2048)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--support', type=int, default=20, help='most variables a proof enumerates')
    parser.add_argument('--check', nargs=2, metavar=('FUNCTION', 'NET'),
                        help='prove one net against one function and stop, exit 1 if it is not that function')
    parser.add_argument('-o', '--output')
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    instances, ports = read_netlist(args.netlist, cells)
    bias = [(item.split('=')[0], float(item.split('=')[1])) for item in args.bias]
    values, registers, mask = simulate(instances, ports, cells, args.width, bias, args.seed)
    view = Registers(registers, mask)

    loads = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if pin in cells[master]['inputs']:
                loads[net] = loads.get(net, 0) + 1

    cones = Cones(instances, ports, cells)
    failed = False
    defined = {}
    expressions = {}
    if not args.check and not args.output:
        parser.error('-o is needed unless --check is given')
    with open(args.taps) as text, open(args.output or os.devnull, 'w') as out:
        for line in text:
            if not line.strip() or line.lstrip().startswith('#'):
                continue
            name, expression = line.split(None, 1)
            view.read = set()
            target = eval(expression, {'R': view, 'mask': mask, **defined}) & mask
            names = set(view.read)
            for other, (other_names, other_text) in expressions.items():
                if re.search(rf'\b{other}\b', expression):
                    names |= other_names
            expressions[name] = (names, expression)
            defined[name] = target

            def exact(registers, width_mask, text=expression):
                scope = {'R': registers, 'mask': width_mask}
                for other, (other_names, other_text) in expressions.items():
                    if other != name and re.search(rf'\b{other}\b', text):
                        scope[other] = eval(other_text, {'R': registers, 'mask': width_mask}) & width_mask
                return eval(text, scope) & width_mask
            ones = bin(target).count('1')
            if not args.check and (ones < args.width // 64 or ones > args.width - args.width // 64):
                print(f'taps: {name} is 1 in {ones} of {args.width} vectors, too few to tell nets apart')
                failed = True
                continue
            if args.check and args.check[0] == name:
                net = args.check[1]
                verdicts = [polarity for polarity in ('true', 'complement')
                            if proved(cones, net, exact, names, polarity == 'complement', args.support)]
                if verdicts:
                    print(f'taps: {net} carries {name} ({verdicts[0]}), proved')
                    sys.exit(0)
                print(f'taps: {net} does not carry {name}')
                sys.exit(1)
            if args.check:
                continue
            found = []
            dropped = 0
            for net, value in values.items():
                if net.startswith("1'b") or not loads.get(net):
                    continue
                if value == target or value == ~target & mask:
                    polarity = 'true' if value == target else 'complement'
                    if proved(cones, net, exact, names, polarity == 'complement', args.support):
                        found.append((loads[net], net, polarity))
                    else:
                        dropped += 1
            found.sort()
            print(f'taps: {name}, {len(found)} nets proved, {dropped} matched on random states alone and dropped '
                  f'({ones} of {args.width} vectors true)')
            for count, net, polarity in found:
                out.write(f'{name}\t{polarity}\t{net}\t{count}\n')
    if args.check:
        sys.exit(f'taps: no function {args.check[0]} in {args.taps}')
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()

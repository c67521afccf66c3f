#!/usr/bin/env python3
"""Find the nets of a netlist that carry given functions of its registers."""

import argparse
import gzip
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

    def bit(self, name):
        if name not in self.registers:
            raise KeyError(f'no register {name} in the netlist')
        return self.registers[name]

    def equals(self, prefix, low, high, value):
        result = self.mask
        for index in range(low, high + 1):
            bit = self.bit(f'{prefix}[{index}]')
            result &= bit if (value >> (index - low)) & 1 else ~bit & self.mask
        return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--taps', required=True, help='lines of NAME EXPRESSION, the expression over R')
    parser.add_argument('--bias', action='append', default=[], help='REGEX=SHARE of vectors with those registers 0')
    parser.add_argument('--prefix', default='', help='only nets whose name starts so, or nets between units')
    parser.add_argument('--width', type=int, default=2048)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('-o', '--output', required=True)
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

    failed = False
    defined = {}
    with open(args.taps) as text, open(args.output, 'w') as out:
        for line in text:
            if not line.strip() or line.lstrip().startswith('#'):
                continue
            name, expression = line.split(None, 1)
            target = eval(expression, {'R': view, 'mask': mask, **defined}) & mask
            defined[name] = target
            ones = bin(target).count('1')
            if ones < args.width // 64 or ones > args.width - args.width // 64:
                print(f'taps: {name} is 1 in {ones} of {args.width} vectors, too few to tell nets apart')
                failed = True
                continue
            found = []
            for net, value in values.items():
                if net.startswith("1'b") or not loads.get(net):
                    continue
                if value == target:
                    found.append((loads[net], net, 'true'))
                elif value == ~target & mask:
                    found.append((loads[net], net, 'complement'))
            found.sort()
            print(f'taps: {name}, {len(found)} nets ({ones} of {args.width} vectors true)')
            for count, net, polarity in found:
                out.write(f'{name}\t{polarity}\t{net}\t{count}\n')
    if failed:
        sys.exit(1)


if __name__ == '__main__':
    main()

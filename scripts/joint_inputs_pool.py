#!/usr/bin/env python3
"""Lists the gates whose inputs are distinct nets that carry one signal, or nearly so, by random patterns.

Every net is evaluated on the same random patterns from the registers, macros, ports and ties; two inputs of a gate
that differ in at most a few patterns in a thousand, and are neither nearly constant, are taken to carry one signal.
"""
import argparse
import gzip
import itertools
import random
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="flat gate netlist")
parser.add_argument("--libs", nargs="+", required=True, help="Liberty files of the cells")
parser.add_argument("--output", required=True)
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--differ", type=float, default=0.001, help="largest share of patterns on which the inputs differ")
parser.add_argument("--constant", type=float, default=0.02, help="a net this close to 0 or 1 is left out")
parser.add_argument("--seed", type=int, default=7)
args = parser.parse_args()

# CELL FUNCTIONS
functions = {}
for path in args.libs:
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    sequential = set()
    with opener(path, "rt") as lib:
        for line in lib:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            if cell and re.match(r"\s*(ff|latch|memory)\s*\(", line):
                sequential.add(cell)
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell and pin and "VDD" not in match.group(1):
                functions.setdefault(cell, {})[pin] = match.group(1)
    for cell in sequential:
        functions.pop(cell, None)
if not functions:
    sys.exit("joint pool: no cell functions in %s" % " ".join(args.libs))


def compile_function(expression):
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)
    return compile(python.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip(), expression, "eval")


compiled = {cell: {pin: compile_function(f) for pin, f in pins.items()} for cell, pins in functions.items()}
support = {cell: {pin: re.findall(r"\b([A-Za-z_]\w*)\b", f) for pin, f in pins.items()} for cell, pins in functions.items()}

# NETLIST
text = open(args.netlist).read()
instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
driver, gates = {}, []
for match in instance_re.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
    if cell not in compiled:
        continue
    pins = {pin: net.strip() for pin, net in pin_re.findall(body)}
    for output in compiled[cell]:
        if output in pins:
            driver[pins[output]] = (cell, output, pins)
    gates.append((name, cell, pins))
if not gates:
    sys.exit("joint pool: no gate of the libraries in %s" % args.netlist)

# SIGNATURES
width = args.patterns
mask = (1 << width) - 1
draw = random.Random(args.seed)
values = {"1'b0": 0, "1'b1": mask}


def value(net):
    stack = [net]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        if top not in driver:
            values[top] = draw.getrandbits(width)
            stack.pop()
            continue
        cell, output, pins = driver[top]
        missing = [pins[pin] for pin in support[cell][output] if pins[pin] not in values]
        if missing:
            stack.extend(missing)
            continue
        inputs = {pin: values[net] for pin, net in pins.items() if net in values}
        values[top] = eval(compiled[cell][output], {}, {"v": inputs}) & mask
        stack.pop()
    return values[net]


# GATES WITH INPUTS OF ONE SIGNAL
floor = int(width * args.constant)
limit = int(width * args.differ)
found = []
for name, cell, pins in gates:
    outputs = set(compiled[cell])
    inputs = sorted((pin, net) for pin, net in pins.items() if pin not in outputs)
    best = None
    for (pin_a, net_a), (pin_b, net_b) in itertools.combinations(inputs, 2):
        if net_a == net_b:
            continue
        value_a, value_b = value(net_a), value(net_b)
        ones = (bin(value_a).count("1"), bin(value_b).count("1"))
        if min(ones) < floor or max(ones) > width - floor:
            continue
        differ = bin(value_a ^ value_b).count("1")
        if differ <= limit and (best is None or differ < best[0]):
            best = (differ, pin_a, pin_b)
    if best:
        found.append("%s %s %s=%s %d" % (name, cell, best[1], best[2], best[0]))

with open(args.output, "w") as out:
    out.write("# Written by scripts/joint_inputs_pool.py from %s: gate, cell, inputs, patterns of %d that differ\n"
              % (args.netlist, width))
    out.write("".join(line + "\n" for line in found))
print("joint: %d of %d gates have two inputs on distinct nets that carry one signal on %d random patterns"
      % (len(found), len(gates), width))

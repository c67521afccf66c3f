#!/usr/bin/env python3
import argparse
import re
import sys

CHECK = "lef-compare"


def finish(passed, figures):
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {figures}")
    sys.exit(0 if passed else 1)


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        finish(False, f"missing input {path} ({error.strerror})")
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.S | re.M)
    if not body:
        finish(False, f"no macro {macro} in {path}")
    body = body.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        finish(False, f"no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, block = match.groups()
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            finish(False, f"pin {name} in {path} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        finish(False, f"no pins in {path}")
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions.group(1) if obstructions else ""


def pin_order(size, pins):
    width, height = size
    edges = {"west": [], "east": [], "south": [], "north": [], "inside": []}
    for name, (_, _, shapes) in pins.items():
        _, (x0, y0, x1, y1) = shapes[0]
        if x0 <= 0.0:
            edges["west"].append((y0, name))
        elif x1 >= width:
            edges["east"].append((y0, name))
        elif y0 <= 0.0:
            edges["south"].append((x0, name))
        elif y1 >= height:
            edges["north"].append((x0, name))
        else:
            edges["inside"].append((x0, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


parser = argparse.ArgumentParser(description="Compare a block's LEF with an earlier one: size, pins and pin order.")
parser.add_argument("reference")
parser.add_argument("lef")
parser.add_argument("--macro", required=True)
parser.add_argument("--sides", nargs=2, default=["reference", "new"])
arguments = parser.parse_args()
first, second = arguments.sides

size_a, pins_a, obstructions_a = read_lef(arguments.reference, arguments.macro)
size_b, pins_b, obstructions_b = read_lef(arguments.lef, arguments.macro)
problems = []
if size_a != size_b:
    problems.append(f"size {size_a[0]:g} x {size_a[1]:g} in {first}, {size_b[0]:g} x {size_b[1]:g} in {second}")
for name in sorted(pins_a.keys() - pins_b.keys()):
    problems.append(f"pin {name} only in {first}")
for name in sorted(pins_b.keys() - pins_a.keys()):
    problems.append(f"pin {name} only in {second}")
for name in sorted(pins_a.keys() & pins_b.keys()):
    if pins_a[name] != pins_b[name]:
        problems.append(f"pin {name} differs in direction, use, layer or shape")
order_a, order_b = pin_order(size_a, pins_a), pin_order(size_b, pins_b)
for edge in order_a:
    if order_a[edge] != order_b[edge]:
        problems.append(f"pin order on the {edge} edge differs")

for problem in problems[:20]:
    print(f"lef: {problem}")
counts = " ".join(f"{edge} {len(names)}" for edge, names in order_b.items() if names)
lines_a, lines_b = set(obstructions_a.splitlines()), set(obstructions_b.splitlines())
print(f"lef: {len(pins_b)} pins ({counts}), size {size_b[0]:g} x {size_b[1]:g} um; obstructions "
      f"{'equal' if obstructions_a == obstructions_b else f'differ ({len(lines_a ^ lines_b)} lines)'}")
finish(not problems, f"{len(problems)} differences in size, pins or pin order between {first} and {second}"
       if problems else f"size, {len(pins_b)} pins and their order equal in {first} and {second}")

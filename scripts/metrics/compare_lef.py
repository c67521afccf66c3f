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
parser.add_argument("--new-outline", action="store_true",
                    help="the outline may differ: pins keep edge, order, layer and shape size, not position")
arguments = parser.parse_args()
first, second = arguments.sides


# Supply pins are straps across the die, so on a new outline only their layers are compared.
def pin_kind(pin):
    direction, use, shapes = pin
    if use in ("POWER", "GROUND"):
        return direction, use, sorted({layer for layer, _ in shapes})
    return direction, use, sorted((layer, round(x1 - x0, 4), round(y1 - y0, 4)) for layer, (x0, y0, x1, y1) in shapes)


size_a, pins_a, obstructions_a = read_lef(arguments.reference, arguments.macro)
size_b, pins_b, obstructions_b = read_lef(arguments.lef, arguments.macro)
problems = []
if size_a != size_b:
    message = f"size {size_a[0]:g} x {size_a[1]:g} in {first}, {size_b[0]:g} x {size_b[1]:g} in {second}"
    if arguments.new_outline:
        print(f"lef: {message}")
    else:
        problems.append(message)
for name in sorted(pins_a.keys() - pins_b.keys()):
    problems.append(f"pin {name} only in {first}")
for name in sorted(pins_b.keys() - pins_a.keys()):
    problems.append(f"pin {name} only in {second}")
for name in sorted(pins_a.keys() & pins_b.keys()):
    if arguments.new_outline and pin_kind(pins_a[name]) != pin_kind(pins_b[name]):
        problems.append(f"pin {name} differs in direction, use, layer or shape size")
    elif not arguments.new_outline and pins_a[name] != pins_b[name]:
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
if arguments.new_outline:
    finish(not problems, f"{len(problems)} differences in pins or pin order between {first} and {second}"
           if problems else f"{len(pins_b)} pins, their edges, order, layers and shape sizes equal in {first} and "
           f"{second}, on an outline of {size_b[0]:g} x {size_b[1]:g} um against {size_a[0]:g} x {size_a[1]:g}")
finish(not problems, f"{len(problems)} differences in size, pins or pin order between {first} and {second}"
       if problems else f"size, {len(pins_b)} pins and their order equal in {first} and {second}")

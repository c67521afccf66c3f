#!/usr/bin/env python3
import argparse
import re
import sys

MODULE = re.compile(r"^module (\S+?)\(.*?^endmodule\n", re.S | re.M)
CELL = re.compile(r"^(?!module\b)[A-Za-z]\w*\s+\\?\S+\s*\(")


def fail(message):
    print(f"CHECK synth-units FAIL {message}")
    sys.exit(1)


def cells(module):
    """Each cell's statement, with its type, name and every connection, as a set."""
    return {statement.strip() for statement in module.split(";") if CELL.match(statement.strip())}


def modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    if not found:
        fail(f"no module in {path}")
    return found


parser = argparse.ArgumentParser(description="Compare two netlists by unit, module text against module text.")
parser.add_argument("base", help="netlist by unit of the base")
parser.add_argument("changed", help="netlist by unit after the change")
parser.add_argument("--top", required=True, help="the top module, whose connections may follow the change")
parser.add_argument("--changed-unit", action="append", default=[], help="a module the change is made in")
arguments = parser.parse_args()

base = modules(arguments.base)
changed = modules(arguments.changed)
if arguments.top not in base or arguments.top not in changed:
    fail(f"top module {arguments.top} missing")

differing = []
for name in sorted(set(base) | set(changed)):
    if name == arguments.top:
        continue
    if name not in base or name not in changed:
        state = "only after the change" if name in changed else "only in the base"
        differing.append(name)
        print(f"unit {name}: {state}")
    elif base[name] != changed[name]:
        differing.append(name)
        kept = cells(base[name]) & cells(changed[name])
        print(f"unit {name}: differs, {len(kept)} of {len(cells(changed[name]))} cells as in the base "
              f"(of {len(cells(base[name]))} there)")
    else:
        print(f"unit {name}: byte for byte the base's")

if base[arguments.top] == changed[arguments.top]:
    print(f"top {arguments.top}: byte for byte the base's")
else:
    moved = set(base[arguments.top].splitlines()) ^ set(changed[arguments.top].splitlines())
    print(f"top {arguments.top}: differs, {len(moved)} lines other than by their order")

unexpected = [name for name in differing if not any(name == unit or name.startswith(unit + "__") for unit in arguments.changed_unit)]
unchanged_units = [unit for unit in arguments.changed_unit if not any(name == unit or name.startswith(unit + "__") for name in differing)]
units = len(set(base) | set(changed)) - 1
if unexpected:
    fail(f"{len(unexpected)} of {units} units differ outside the change: {' '.join(unexpected)}")
if unchanged_units:
    fail(f"the change left {' '.join(unchanged_units)} as it was, so it changed nothing")
print(f"CHECK synth-units PASS {units - len(differing)} of {units} units byte for byte the base's, "
      f"the change only in {' '.join(differing)}")

#!/usr/bin/env python3

import argparse
import json
import sys


def mux(width, a_bits, b_bits, select, y_bits):
    return {
        "hide_name": 1, "type": "$mux",
        "parameters": {"WIDTH": format(width, "032b")},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": a_bits, "B": b_bits, "S": [select], "Y": y_bits},
    }


def read_pairs(path, words):
    pairs = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        for key, value in words.items():
            line = line.replace("{" + key + "}", value)
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"power_up: {path}:{number}: expected two register names")
        pairs.append(tuple(fields))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("top")
    parser.add_argument("--pairs", help="registers that power up alike, two names a line")
    parser.add_argument("--word", action="append", default=[], help="NAME=VALUE, replaces {NAME} in the pairs")
    args = parser.parse_args()

    design = json.load(open(args.source))
    module = design["modules"][args.top]
    cells = module["cells"]
    netnames = module["netnames"]

    next_bit = 2 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    # REGISTERS
    kinds = {cell["type"] for cell in cells.values() if "dff" in cell["type"] or cell["type"] in ("$ff", "$dlatch")}
    if kinds - {"$dff"}:
        sys.exit(f"power_up: unexpected register cells {sorted(kinds - {'$dff'})}, run dffunmap first")
    registers = [(name, cell) for name, cell in cells.items() if cell["type"] == "$dff"]
    for name, cell in registers:
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            sys.exit(f"power_up: register {name} is on a falling edge")

    # GATED CLOCKS
    # A register on the AND of an input clock and an enable takes the input clock and the enable as it stands at the
    # rising edge, as the cycle model of the gating cell does.
    inputs = {bit for port in module["ports"].values() if port["direction"] == "input" for bit in port["bits"]}
    drivers = {}
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = cell
    gated = 0
    for index, (name, cell) in enumerate(registers):
        clock = cell["connections"]["CLK"][0]
        if clock in inputs:
            continue
        gate = drivers.get(clock)
        sides = [gate["connections"]["A"][0], gate["connections"]["B"][0]] if gate and gate["type"] == "$and" else []
        if len(sides) != 2 or not any(bit in inputs for bit in sides):
            sys.exit(f"power_up: register {name} has a clock that is neither an input nor a gated input")
        root, enable = sides if sides[0] in inputs else sides[::-1]
        width = len(cell["connections"]["Q"])
        loaded = new_bits(width)
        cells[f"$clock_enable${index}"] = mux(width, cell["connections"]["Q"], cell["connections"]["D"], enable, loaded)
        cell["connections"]["D"] = loaded
        cell["connections"]["CLK"] = [root]
        gated += 1

    clock = registers[0][1]["connections"]["CLK"]
    for name, cell in registers:
        if cell["connections"]["CLK"] != clock:
            sys.exit(f"power_up: register {name} is on another clock")

    initialized = set()
    for net in netnames.values():
        value = net.get("attributes", {}).get("init")
        if value is not None and set(value) <= {"0", "1"}:
            initialized.update(bit for bit in net["bits"] if isinstance(bit, int))
    stored_bits = {bit for _, cell in registers for bit in cell["connections"]["Q"] if isinstance(bit, int)}

    # PAIRS
    # The right register of a pair powers up with the value of the left one, bit for bit.
    partner = {}
    pairs = read_pairs(args.pairs, dict(word.split("=", 1) for word in args.word)) if args.pairs else []
    for left, right in pairs:
        for name in (left, right):
            if name not in netnames:
                sys.exit(f"power_up: no wire {name}")
            if not all(bit in stored_bits and bit not in initialized for bit in netnames[name]["bits"]):
                sys.exit(f"power_up: {name} is not a register without a start value")
        if len(netnames[left]["bits"]) != len(netnames[right]["bits"]):
            sys.exit(f"power_up: {left} and {right} differ in width")
        for left_bit, right_bit in zip(netnames[left]["bits"], netnames[right]["bits"]):
            partner[right_bit] = partner.get(left_bit, left_bit)

    start_index = {}
    width = 0
    for _, cell in registers:
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int) or bit in initialized or bit in start_index:
                continue
            root = partner.get(bit, bit)
            if root not in start_index:
                start_index[root] = width
                width += 1
            start_index[bit] = start_index[root]
    shared = len(start_index) - width

    # POWER-UP STATE
    # The registers keep their own logic, and a multiplexer behind each shows the power-up value in the first cycle.
    start_bits = new_bits(width)
    first_bit = new_bits(1)[0]
    module["ports"]["proof_power_up"] = {"direction": "input", "bits": start_bits}
    netnames["proof_power_up"] = {"hide_name": 0, "bits": start_bits, "attributes": {}}
    netnames["proof_first"] = {"hide_name": 0, "bits": [first_bit], "attributes": {"init": "1"}}
    cells["proof_first_register"] = {
        "hide_name": 0, "type": "$dff",
        "parameters": {"CLK_POLARITY": "1", "WIDTH": format(1, "032b")},
        "attributes": {},
        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
        "connections": {"CLK": clock, "D": ["0"], "Q": [first_bit]},
    }

    for index, (name, cell) in enumerate(registers):
        q_bits = cell["connections"]["Q"]
        if not any(bit in start_index for bit in q_bits):
            continue
        stored = new_bits(len(q_bits))
        power_up = [start_bits[start_index[bit]] if bit in start_index else stored[k] for k, bit in enumerate(q_bits)]
        cell["connections"]["Q"] = stored
        cells[f"$power_up${index}"] = mux(len(q_bits), stored, power_up, first_bit, q_bits)
        netnames[f"$stored${index}"] = {"hide_name": 1, "bits": stored, "attributes": {}}

    json.dump(design, open(args.target, "w"))
    print(f"power_up: {len(pairs)} pairs, {shared} register bits powered up with a partner, {width} free, "
          f"{len(initialized)} with a start value, {gated} registers behind clock gates")


if __name__ == "__main__":
    main()

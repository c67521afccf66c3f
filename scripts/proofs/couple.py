#!/usr/bin/env python3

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


def main():
    source, target, top = sys.argv[1:4]
    gold_prefix = sys.argv[4] if len(sys.argv) > 4 else "u_gold."
    mutant_prefix = sys.argv[5] if len(sys.argv) > 5 else "u_mutant."
    design = json.load(open(source))
    module = design["modules"][top]
    cells = module["cells"]
    netnames = module["netnames"]

    next_bit = 2 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))

    def new_bits(count):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + count))
        next_bit += count
        return bits

    # REGISTERS
    unknown = {cell["type"] for cell in cells.values() if "dff" in cell["type"] or cell["type"] in ("$ff", "$dlatch")}
    if unknown - {"$dff"}:
        sys.exit(f"couple: unexpected register cells {sorted(unknown - {'$dff'})}, run dffunmap first")
    registers = [(name, cell) for name, cell in cells.items() if cell["type"] == "$dff"]
    if not registers:
        sys.exit("couple: no registers")
    for name, cell in registers:
        if int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            sys.exit(f"couple: register {name} is on a falling edge")

    # GATED CLOCKS
    # A register clocked by the AND of an input clock and an enable takes the input clock and the enable, which is
    # how the cycle model of the clock gate acts at each rising edge.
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
        if len(sides) != 2 or len(gate["connections"]["Y"]) != 1 or not any(bit in inputs for bit in sides):
            sys.exit(f"couple: register {name} has a clock that is neither an input nor a gated input")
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
            sys.exit(f"couple: register {name} is on another clock")

    # PAIRS
    # Each register bit is named after the wire that it drives, preferring the names inside the two copies.
    names = {}
    for name, net in netnames.items():
        if name.startswith("$"):
            continue
        preferred = name.startswith(gold_prefix) or name.startswith(mutant_prefix)
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (preferred or bit not in names):
                names[bit] = (name, offset)

    initialized = set()
    for net in netnames.values():
        value = net.get("attributes", {}).get("init")
        if value is not None and set(value) <= {"0", "1"}:
            initialized.update(bit for bit in net["bits"] if isinstance(bit, int))

    # A bit of the mutated copy powers up with the value of its partner, and every other bit with its own.
    start_index = {}
    width = 0
    for _, cell in registers:
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int) or bit in initialized or bit in start_index:
                continue
            name, offset = names.get(bit, ("", 0))
            partner = None
            if name.startswith(mutant_prefix):
                partner = netnames.get(gold_prefix + name[len(mutant_prefix):])
            if partner is not None and offset < len(partner["bits"]):
                partner_bit = partner["bits"][offset]
                if partner_bit not in start_index:
                    start_index[partner_bit] = width
                    width += 1
                start_index[bit] = start_index[partner_bit]
            else:
                start_index[bit] = width
                width += 1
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

    json.dump(design, open(target, "w"))
    print(f"couple: {shared} register bits paired, {width - shared} on their own, {len(initialized)} with an init value, "
          f"{gated} registers behind clock gates")


if __name__ == "__main__":
    main()

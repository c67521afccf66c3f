#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from registers_by_cut import SCAN_MASTER, read_areas, read_netlist, split_register

INVERTER = "INVx1_ASAP7_75t_R"
DEMAPPERS = ["g_pass1.u_pass1_demap", "g_pass2.u_pass2_demap"]
ROTATORS = ["g_pass1.u_pass1_rotate", "g_pass2.u_pass2_rotate"]
CONFIG_REGISTERS = {"scale_held", "prior_held", "shift_held", "cost_step_1", "cost_step_2", "shift_1", "shift_2",
                    "g_weight.select_3", "g_weight.above_3", "g_llr.select_3", "g_llr.above_3"}
FLAG_REGISTERS = {"valid", "first", "last", "out_valid", "out_first", "out_last"}
FLAG_UNITS = ROTATORS + DEMAPPERS + ["g_pass1.u_error"]
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L"}

# Rotator cuts: today's registers of stages 2 to 5 and the widths after the change. The gain stays at stage 2 (10
# bits) for the product in stage 3, so its two copies at stage 3 go.
ROTATOR_OLD = ["term_ii_2", "term_iq_2", "term_qi_2", "term_qq_2", "product_i_3", "product_q_3", "gain_i_3",
               "gain_q_3", "scaled_i_4", "scaled_q_4", "out_i", "out_q"]
ROTATOR_NEW_BITS = {"sums at stage 2": 36, "rounded products at stage 3": 22, "saturated values at stage 4": 18,
                    "output delay at stage 5": 18}


def fail(message):
    sys.exit(f"area levers: FAIL {message}")


def read_groups(path):
    groups = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith(("#", "unit\t")):
                continue
            unit, register, instances, _, bits, inverters, area = line.rstrip("\n").split("\t")[:7]
            groups[(unit, register)] = {"instances": int(instances), "bits": int(bits), "inverters": int(inverters),
                                        "area": float(area)}
    if not groups:
        fail(f"{path}: no register groups")
    return groups


def group(groups, unit, register):
    if (unit, register) not in groups:
        fail(f"no register group {unit} {register}")
    return groups[(unit, register)]


def config_logic(cells, areas):
    """Logic that only the configuration registers of a demapper lane need: the fan-in cone of their D pins inside
    the lane, less every cell that also drives something outside the cone."""
    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
            else:
                loads[net].append(index)
    per_lane = collections.Counter()
    for unit in DEMAPPERS:
        lanes = collections.defaultdict(list)
        for index, (master, name, pins) in enumerate(cells):
            parts = split_register(name) if re.match(r"(DFF|SDF)", master) else None
            if parts and parts[0] == unit and parts[2] in CONFIG_REGISTERS:
                lanes[parts[1]].append(index)
        for lane, registers in lanes.items():
            cone = set()
            pending = [pins.get("D") for pins in (cells[index][2] for index in registers)]
            while pending:
                net = pending.pop()
                index = driver.get(net)
                if index is None or index in cone:
                    continue
                master, name, pins = cells[index]
                if not name.startswith(lane + ".") or re.match(r"(DFF|SDF|ICG)", master):
                    continue
                cone.add(index)
                pending.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
            inside = cone | set(registers)
            changed = True
            while changed:
                changed = False
                for index in list(cone):
                    outputs = [net for pin, net in cells[index][2].items() if pin in OUTPUT_PINS]
                    if any(load not in inside for net in outputs for load in loads[net]):
                        cone.discard(index)
                        inside.discard(index)
                        changed = True
            per_lane[unit] += sum(areas[cells[index][0]] for index in cone) / len(lanes)
    return per_lane


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers", help="register groups (scripts/registers_by_cut.py)")
    parser.add_argument("netlist", help="synthesized netlist, for the configuration logic")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("-o", "--output", required=True, help="TSV to write")
    arguments = parser.parse_args()

    try:
        groups = read_groups(arguments.registers)
        areas = read_areas(arguments.lef)
        cells = read_netlist(arguments.netlist)
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    flop = areas[SCAN_MASTER]
    flop_and_inverter = flop + areas[INVERTER]
    rows = []

    # A. CONFIGURATION ONCE A PASS
    # Three of the four lanes of each pass give up their copy and their configuration gate.
    logic = config_logic(cells, areas)
    bits = area = gate_area = 0.0
    for unit in DEMAPPERS:
        for (name, register), entry in groups.items():
            if name == unit and register in CONFIG_REGISTERS:
                bits += entry["bits"] * 3 / 4
                area += entry["area"] * 3 / 4
        gates = [master for master, name, _ in cells
                 if re.sub(r"\[\d+\]", "", name).startswith(unit + ".u_gate_config.")]
        if sum(master.startswith("ICG") for master in gates) != 4:
            fail(f"{unit}: {len(gates)} cells in the configuration gates, not four of them clock gates")
        gate_area += sum(areas[master] for master in gates) * 3 / 4
    logic_area = 3 * sum(logic.values())
    rows.append(("a", "demapper configuration once a pass", bits, area, gate_area + logic_area,
                 f"gates {gate_area:.1f}, cone logic {logic_area:.1f}"))

    # B. ROTATOR CUTS
    old_bits = sum(group(groups, unit, name)["bits"] for unit in ROTATORS for name in ROTATOR_OLD)
    old_area = sum(group(groups, unit, name)["area"] for unit in ROTATORS for name in ROTATOR_OLD)
    instances = sum(group(groups, unit, "out_i")["instances"] for unit in ROTATORS)
    new_bits = instances * sum(ROTATOR_NEW_BITS.values())
    rows.append(("b", "rotator cuts moved", old_bits - new_bits, old_area - new_bits * flop_and_inverter, 0.0,
                 f"{old_bits} bits today, {new_bits} after"))

    # C. DEMAPPER STAGE-2 MULTIPLES
    old_bits = sum(group(groups, unit, "multiple_2")["bits"] for unit in DEMAPPERS)
    old_area = sum(group(groups, unit, "multiple_2")["area"] for unit in DEMAPPERS)
    new_bits = sum(group(groups, unit, "distance_1")["bits"] for unit in DEMAPPERS)
    rows.append(("c", "demapper multiples formed in stage 3", old_bits - new_bits,
                 old_area - new_bits * flop_and_inverter, 0.0, f"{old_bits} bits today, {new_bits} after"))

    # D. SHARED FLAG PIPELINES
    bits = area = 0.0
    for unit in FLAG_UNITS:
        for register in FLAG_REGISTERS:
            entry = group(groups, unit, register)
            bits += entry["bits"] * 3 / 4
            area += entry["area"] * 3 / 4
    rows.append(("d", "flag pipelines once a pass", bits, area, 0.0, "three lanes of four"))

    # E. FITTER CARRY-SAVE REGISTERS
    carries = [group(groups, "u_fit", name) for name in ("product_carry", "g_scaled.partial_carry")]
    rows.append(("e", "fitter carries resolved", sum(entry["bits"] for entry in carries),
                 sum(entry["area"] for entry in carries), 0.0, "carry registers only"))

    with open(arguments.output, "w") as stream:
        stream.write(f"# {SCAN_MASTER} {flop:.4f} um2, with {INVERTER} {flop_and_inverter:.4f} um2\n")
        stream.write("lever\tchange\tregister_bits\tregister_area_um2\tother_area_um2\tnote\n")
        for lever, change, bits, area, other, note in rows:
            stream.write(f"{lever}\t{change}\t{bits:g}\t{area:.1f}\t{other:.1f}\t{note}\n")
    print(f"area levers: {len(rows)} levers, configuration cone logic a lane "
          + ", ".join(f"{unit} {value:.1f} um2" for unit, value in logic.items()), file=sys.stderr)


if __name__ == "__main__":
    main()

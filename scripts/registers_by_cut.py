#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SCAN_MASTER = "SDFHx1_ASAP7_75t_R"

# A register keeps its RTL name in the synthesized netlist: the unit's instance path, the register name with its bit
# indices, and the synthesis suffix ($_DFF_P_ and the like).
REGISTER = re.compile(r"^(?P<path>.*)\$_[A-Z0-9_]+_$")
INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z0-9_]+)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"\.(\w+)\(\s*(\S+?)\s*\)")


def fail(message):
    sys.exit(f"registers by cut: FAIL {message}")


def read_areas(paths):
    areas = {}
    name = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name = fields[1]
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    areas[name] = float(fields[1]) * float(fields[3])
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
    return areas


def read_netlist(path):
    cells = []
    with open(path) as stream:
        master = name = None
        body = ""
        for line in stream:
            if master is None:
                found = INSTANCE.match(line)
                if found and found.group("master") not in ("module", "input", "output", "wire"):
                    master, name, body = found.group("master"), found.group("name").lstrip("\\"), ""
                continue
            body += line
            if line.strip().endswith(");"):
                cells.append((master, name, dict(PIN.findall(body))))
                master = None
    return cells


def read_cuts(path):
    cuts = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "unit" or not fields[0]:
                continue
            if len(fields) != 3:
                fail(f"{path}: line '{line.strip()}' is not unit, register and cut")
            cuts[(fields[0], fields[1])] = fields[2]
    return cuts


def split_register(name):
    found = REGISTER.match(name)
    if not found:
        return None
    parts = found.group("path").split(".")
    unit_end = max((index for index, part in enumerate(parts[:-1]) if re.match(r"u_\w+", part)), default=-1)
    instance = ".".join(parts[:unit_end + 1]) or "top"
    register = re.sub(r"\[\d+\]", "", ".".join(parts[unit_end + 1:]))
    unit = re.sub(r"\[\d+\]", "", instance)
    return unit, instance, register


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist, flat, with RTL register names")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--unit", action="append", default=[], help="unit type to list (instance path, indices dropped)")
    parser.add_argument("--cuts", help="TSV of unit, register and the pipeline cut it belongs to")
    parser.add_argument("-o", "--output", required=True, help="TSV to write")
    parser.add_argument("--cut-output", help="TSV of bits and area by unit and cut")
    arguments = parser.parse_args()

    try:
        areas = read_areas(arguments.lef)
        cells = read_netlist(arguments.netlist)
        cuts = read_cuts(arguments.cuts) if arguments.cuts else {}
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    if SCAN_MASTER not in areas:
        fail(f"{SCAN_MASTER} has no SIZE in the LEFs given")
    if not cells:
        fail(f"{arguments.netlist}: no cell instances read")
    scan_area = areas[SCAN_MASTER]

    # INVERTERS ON QN
    # The library has only QN flops, so synthesis puts an inverter after a register whose true output is needed.
    # Such an inverter goes with the register when the register goes.
    inverters = collections.defaultdict(list)
    for master, name, pins in cells:
        if master.startswith("INV") and "A" in pins:
            inverters[pins["A"]].append(master)

    groups = collections.defaultdict(lambda: {"bits": 0, "inverters": 0, "inverter_area": 0.0, "instances": set()})
    unclassed = []
    registers = 0
    for master, name, pins in cells:
        if not re.match(r"(DFF|SDF|DHL|DLL)", master):
            continue
        registers += 1
        parts = split_register(name)
        if parts is None:
            unclassed.append(name)
            continue
        unit, instance, register = parts
        group = groups[(unit, register)]
        group["bits"] += 1
        group["instances"].add(instance)
        for inverter in inverters.get(pins.get("QN"), []):
            if inverter not in areas:
                fail(f"inverter master {inverter} has no SIZE in the LEFs given")
            group["inverters"] += 1
            group["inverter_area"] += areas[inverter]
    if unclassed:
        fail(f"{len(unclassed)} registers without an RTL name, first {unclassed[0]}")
    if registers == 0:
        fail(f"{arguments.netlist}: no registers found")

    units = set(arguments.unit)
    missing = units - {unit for unit, _ in groups}
    if missing:
        fail(f"no registers in unit(s) {', '.join(sorted(missing))}")

    # CUTS
    # Every register of a listed unit must have its cut named, so that a renamed or new register is seen.
    by_cut = collections.defaultdict(lambda: [0, 0, 0.0])
    with open(arguments.output, "w") as stream:
        stream.write(f"# {registers} registers, scan flop {SCAN_MASTER} {scan_area:.4f} um2\n")
        stream.write("unit\tregister\tinstances\tbits_per_instance\tbits\tinverters\tarea_um2\tcut\n")
        for (unit, register), group in sorted(groups.items()):
            if units and unit not in units:
                continue
            count = len(group["instances"])
            per_instance = group["bits"] / count
            area = group["bits"] * scan_area + group["inverter_area"]
            cut = cuts.get((unit, register), "")
            if cuts and not cut:
                fail(f"register {unit} {register} has no cut in {arguments.cuts}")
            entry = by_cut[(unit, cut)]
            entry[0] = max(entry[0], count)
            entry[1] += group["bits"]
            entry[2] += area
            stream.write(f"{unit}\t{register}\t{count}\t{per_instance:g}\t{group['bits']}\t{group['inverters']}\t"
                         f"{area:.2f}\t{cut}\n")
    if arguments.cut_output:
        with open(arguments.cut_output, "w") as stream:
            stream.write("unit\tcut\tinstances\tbits_per_instance\tbits\tarea_um2\n")
            for (unit, cut), (count, bits, area) in sorted(by_cut.items()):
                stream.write(f"{unit}\t{cut}\t{count}\t{bits / count:g}\t{bits}\t{area:.1f}\n")
    total_bits = sum(group["bits"] for group in groups.values())
    print(f"registers by cut: {registers} registers in {len(groups)} groups, {total_bits} bits, "
          f"{SCAN_MASTER} {scan_area:.4f} um2", file=sys.stderr)


if __name__ == "__main__":
    main()

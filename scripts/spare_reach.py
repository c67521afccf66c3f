#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

from cells_by_unit import PHYSICAL_CLASSES, read_masters

# YARDSTICK
# The LINE change of release 1.2 by exact kind. Every register drives QN alone, so a gate of one kind cannot stand in
# for another without spare inverters. The NAND3 and OR3 of that change are built from an AND5 and an inverter and
# from an OR5. The register must be on the unit's own clock.
YARDSTICK = [("OR2", ("OR2",), 32), ("NOR2", ("NOR2",), 28), ("AND5", ("AND5",), 3), ("OR5", ("OR5",), 2),
             ("INV or BUF", ("INV", "BUF"), 5), ("AOI21", ("AOI21",), 1), ("OA21", ("OA21",), 1)]
REGISTER_KINDS = ("SDFH",)
TIE_KINDS = ("TIEHI", "TIELO")
SCAN_PINS = ("SI", "SE")
REACH_UM = 45.0
CELL_SHARE = 0.90
SPARE_PREFIX = "spare_"
RVT_SUFFIX = "_ASAP7_75t_R"

# UNITS
# One row for each unit instance. A pattern with a group (the lane) gives a row for each copy. A unit takes the
# clock of the spare region that holds its cells, and the rows outside every region name their own.
UNITS = [
    ("g_pass1[{}].u_pass1_demap", r"g_pass1\[(\d+)\]\.u_pass1_demap\.", None),
    ("g_pass2[{}].u_pass2_demap", r"g_pass2\[(\d+)\]\.u_pass2_demap\.", None),
    ("g_pass1[{}].u_pass1_rotate", r"g_pass1\[(\d+)\]\.u_pass1_rotate\.", None),
    ("g_pass2[{}].u_pass2_rotate", r"g_pass2\[(\d+)\]\.u_pass2_rotate\.", None),
    ("g_pass1[{}].u_error", r"g_pass1\[(\d+)\]\.u_error\.", None),
    ("u_fit", r"u_fit\.", None),
    ("u_accum", r"u_accum\.", None),
    ("u_pilot", r"u_pilot\.", None),
    ("u_line1", r"u_line1\.", None),
    ("u_line2", r"u_line2\.", None),
    ("u_sched", r"u_sched\.", None),
    ("u_axi", r"u_axi\.", None),
    ("u_bank_read", r"u_bank_read\.", None),
    ("u_llr_out", r"u_llr_out\.", None),
    ("u_frame", r"u_frame\.", None),
    ("u_ts", r"u_ts\.", None),
    ("core reset and clock gates", r"u_core_reset\.|u_gate_(pilot|pass1|fit|pass2)\.", "core_clk"),
    ("AXI reset and clock gate", r"u_axi_reset\.|u_gate_config\.", "axi_clk"),
    ("SRAM wrappers", r"g_bank\[\d+\]\.u_bank_[ab]\.", "core_clk"),
]
BIN_UM = 1.0
ROW_HEIGHT_UM = 0.27
CHUNK = 2000


def fail(message):
    print(f"CHECK spare-reach FAIL {message}")
    sys.exit(1)


def read_placement(path):
    placed = []
    units_per_micron = None
    in_components = False
    record = ""
    with open(path) as stream:
        for line in stream:
            if units_per_micron is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units_per_micron = int(found.group(1))
                continue
            if not in_components:
                in_components = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            record += line
            if not record.rstrip().endswith(";"):
                continue
            fields = record.split()
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            record = ""
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: unparsed component record '{' '.join(fields)[:80]}'")
            if found is None:
                fail(f"{path}: {fields[1]} is not placed")
            placed.append((fields[1].replace("\\", ""), fields[2],
                           int(found.group(1)) / units_per_micron, int(found.group(2)) / units_per_micron))
        else:
            fail(f"{path}: no complete COMPONENTS section")
    if not placed:
        fail(f"{path}: no components")
    return placed


def kind_of(master):
    found = re.match(r"([A-Z]+\d*)x\d", master)
    return found.group(1) if found else None


def read_data_pins(paths):
    # Signal inputs of each master, with a register's scan pins left out, since a spare register sits in a chain.
    pins = collections.defaultdict(list)
    for path in paths:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    master = fields[1]
                elif master and fields[0] == "PIN" and len(fields) > 1:
                    pin = {"name": fields[1], "input": False, "signal": True}
                elif pin and fields[0] == "DIRECTION":
                    pin["input"] = fields[1] == "INPUT"
                elif pin and fields[0] == "USE":
                    pin["signal"] = fields[1] == "SIGNAL"
                elif pin and fields[0] == "END" and fields[1:] == [pin["name"]]:
                    if pin["input"] and pin["signal"] and pin["name"] not in SCAN_PINS:
                        pins[master].append(pin["name"])
                    pin = None
                elif master and fields[0] == "END" and fields[1:] == [master]:
                    master = None
    return pins


def read_spare_nets(path):
    # The net on each pin of a spare cell, from the connections of the NETS section.
    connections = {}
    in_nets = False
    header = None
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                header = ""
            if header is None:
                continue
            ends = "+" in stripped or stripped.endswith(";")
            header += " " + re.split(r"[+;]", stripped, maxsplit=1)[0]
            if not ends:
                continue
            fields = header.split()
            net = fields[1].replace("\\", "")
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", header):
                if instance.startswith(SPARE_PREFIX):
                    connections[(instance, pin)] = net
            header = None
        else:
            fail(f"{path}: no complete NETS section")
    return connections


def read_used(path):
    # The spare column of the ECO's list of the cells it chose.
    try:
        with open(path) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    if not rows or "spare" not in rows[0]:
        fail(f"{path}: no header with a spare column")
    column = rows[0].index("spare")
    used = set()
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(rows[0]) or not row[column].startswith(SPARE_PREFIX):
            fail(f"{path} line {number}: not a row of {len(rows[0])} fields naming a spare")
        used.add(row[column])
    if not used:
        fail(f"{path}: no spare listed")
    return used


def untied_spares(path, placed, data_pins):
    # A spare is in use once a data input has left the tie cells of its set.
    connections = read_spare_nets(path)
    ties = {net for (instance, _), net in connections.items()
            if instance in placed and kind_of(placed[instance][1]) in TIE_KINDS}
    untied = set()
    for name, (_, master, _, _) in placed.items():
        if not name.startswith(SPARE_PREFIX) or kind_of(master) in TIE_KINDS:
            continue
        if master not in data_pins:
            fail(f"master {master} of {name} has no input pins in the LEFs given")
        if any(connections.get((name, pin)) not in ties for pin in data_pins[master]):
            untied.add(name)
    return untied


def read_regions(path):
    # The spare regions of the flow settings, as label, name pattern and clock.
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    found = re.search(r"^set spare_regions \{\n(.*?)^\}", text, re.MULTILINE | re.DOTALL)
    if found is None:
        fail(f"{path}: no spare_regions")
    regions = []
    for line in found.group(1).splitlines():
        if not line.strip() or line.strip().startswith("#"):
            continue
        fields = re.match(r"\s*(\w+)\s+\{(.+)\}\s+(\w+)\s*$", line)
        if fields is None:
            fail(f"{path}: unparsed spare region '{line.strip()}'")
        regions.append((fields.group(1), re.compile(fields.group(2)), fields.group(3)))
    return regions


def region_clock(spare, regions):
    # A spare is named spare_<region>_<set>_<cell>, and a region of a unit with copies carries the lane after its
    # label.
    found = re.match(rf"{SPARE_PREFIX}(\w+?)_\d+_", spare)
    if found:
        for label, pattern, clock in regions:
            lane = found.group(1)[len(label):]
            if found.group(1).startswith(label) and (lane == "" or (pattern.groups and lane.isdigit())):
                return clock
    fail(f"spare {spare} is in no spare region of the settings")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="placed layout")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with the spare regions")
    parser.add_argument("--absent", help="file of spare name patterns to leave out, one a line")
    parser.add_argument("--used", metavar="TSV", help="spares that a metal-only change used, to be left out; each "
                        "must have an input off its ties in the DEF, and no other spare may")
    arguments = parser.parse_args()

    try:
        import numpy
    except ImportError:
        fail("NumPy is not installed")
    regions = read_regions(arguments.settings)
    try:
        masters = read_masters(arguments.lef)
        placed = read_placement(arguments.def_file)
        absent = []
        if arguments.absent:
            with open(arguments.absent) as stream:
                absent = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
        used = set()
        if arguments.used:
            used = read_used(arguments.used)
            spares_placed = {name: (name, master, x, y) for name, master, x, y in placed
                             if name.startswith(SPARE_PREFIX)}
            untied = untied_spares(arguments.def_file, spares_placed, read_data_pins(arguments.lef))
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")

    # USED SPARES
    # The list and the layout must name the same spares, so that a spare wired without the list, or listed but
    # still tied, is found.
    if arguments.used:
        unknown = sorted(used - set(spares_placed))
        tied = sorted(used & set(spares_placed) - untied)
        unlisted = sorted(untied - used)
        problems = []
        if unknown:
            problems.append(f"{len(unknown)} listed spares are not in the DEF ({', '.join(unknown[:4])})")
        if tied:
            problems.append(f"{len(tied)} listed spares are still tied ({', '.join(tied[:4])})")
        if unlisted:
            problems.append(f"{len(unlisted)} spares with an input off their ties are not listed "
                            f"({', '.join(unlisted[:4])})")
        if problems:
            fail(f"{arguments.used} disagrees with {arguments.def_file}: {'; '.join(problems)}")
        print(f"spare reach: {len(used)} spares used by {arguments.used}, the same {len(untied)} that have an input "
              f"off their ties in the DEF")

    # SPARES AND UNIT CELLS
    # Positions are cell centres. Unit cells are counted in bins of one micron. A spare register is counted as a
    # register of its region's clock.
    spares = collections.defaultdict(list)
    left_out = 0
    not_rvt = []
    spare_area = 0.0
    units = [(label, re.compile(pattern), clock) for label, pattern, clock in UNITS]
    unit_bins = collections.defaultdict(collections.Counter)
    unit_clocks = collections.defaultdict(set)
    for name, master, x, y in placed:
        if master not in masters or masters[master]["area"] is None:
            fail(f"master {master} of {name} has no SIZE in the LEFs given")
        if masters[master]["class"].startswith("BLOCK") or masters[master]["class"] in PHYSICAL_CLASSES:
            continue
        area = masters[master]["area"]
        x += area / ROW_HEIGHT_UM / 2
        y += ROW_HEIGHT_UM / 2
        if name.startswith(SPARE_PREFIX):
            if name in used:
                continue
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in absent):
                left_out += 1
                continue
            kind = kind_of(master)
            if kind is None:
                fail(f"spare {name} is a {master}, whose kind cannot be read")
            if kind in REGISTER_KINDS:
                kind = f"register on {region_clock(name, regions)}"
            if not master.endswith(RVT_SUFFIX):
                not_rvt.append(name)
            spares[kind].append((x, y))
            spare_area += area
            continue
        for label, pattern, clock in units:
            found = pattern.match(name)
            if found:
                unit = label.format(found.group(1)) if "{}" in label else label
                unit_bins[unit][(int(x / BIN_UM), int(y / BIN_UM))] += 1
                if clock is None:
                    clock = next((clock for _, region, clock in regions if region.match(name)), "none")
                unit_clocks[unit].add(clock)
                break

    spare_count = sum(len(points) for points in spares.values())
    print(f"spare reach: {spare_count} spare cells of {spare_area:.1f} um2 in {arguments.def_file}"
          + (f", {len(used)} used" if arguments.used else "")
          + (f", {left_out} left out by {arguments.absent}" if arguments.absent else ""))
    print("spare reach: by kind, " + ", ".join(f"{kind} {len(spares[kind])}" for kind in sorted(spares)))
    if not unit_bins:
        fail("no cell of any unit found")
    for unit, clocks in sorted(unit_clocks.items()):
        if len(clocks) != 1 or "none" in clocks:
            fail(f"{unit} has no single clock in the spare regions ({', '.join(sorted(clocks))})")

    # REACH
    # For each bin, the distance (Manhattan, between centres) to the nth nearest spare of some kinds, and the
    # distance within which the spares cover the yardstick in every kind. Fewer than n such spares on the whole layout
    # give an infinite distance.
    def nth_distance(bins, kinds, nth):
        points = numpy.array(bins, dtype=float) * BIN_UM + BIN_UM / 2
        found = numpy.array([point for kind in kinds for point in spares[kind]], dtype=float).reshape(-1, 2)
        if len(found) < nth:
            return numpy.full(len(points), numpy.inf)
        result = numpy.zeros(len(points))
        for start in range(0, len(points), CHUNK):
            chunk = points[start:start + CHUNK]
            apart = numpy.abs(chunk[:, None, 0] - found[None, :, 0]) + numpy.abs(chunk[:, None, 1] - found[None, :, 1])
            result[start:start + CHUNK] = numpy.partition(apart, nth - 1, axis=1)[:, nth - 1]
        return result

    def weighted_percentile(values, weights, fraction):
        order = numpy.argsort(values)
        cumulative = numpy.cumsum(weights[order])
        return values[order][numpy.searchsorted(cumulative, fraction * cumulative[-1])]

    failed = []
    shares = []
    expected = [label for label, _, _ in UNITS if "{}" not in label]
    missing = [label for label in expected if label not in unit_bins]
    for unit in sorted(unit_bins):
        counter = unit_bins[unit]
        bins = list(counter)
        weights = numpy.array([counter[key] for key in bins], dtype=float)
        clock = next(iter(unit_clocks[unit]))
        needs = YARDSTICK + [(f"register on {clock}", (f"register on {clock}",), 1)]
        distances = [nth_distance(bins, kinds, count) for _, kinds, count in needs]
        distance = numpy.max(distances, axis=0)
        share = float(weights[distance <= REACH_UM].sum() / weights.sum())
        reach = weighted_percentile(distance, weights, CELL_SHARE)
        by_kind = [weighted_percentile(each, weights, CELL_SHARE) for each in distances]
        ok = share >= CELL_SHARE
        shares.append(share)
        verdict = "PASS"
        if not ok:
            failed.append(unit)
            short = [label for (label, _, _), each in zip(needs, by_kind) if each > REACH_UM]
            verdict = "FAIL, short of " + (", ".join(short) if short else "the kinds together")
        print(f"spare reach: {unit} ({clock}): {int(weights.sum())} cells, the yardstick within {REACH_UM:.0f} um "
              f"of {100 * share:.1f}% of them, {100 * CELL_SHARE:.0f}% within {reach:.1f} um, by kind "
              + ", ".join(f"{label} {each:.1f}" for (label, _, _), each in zip(needs, by_kind))
              + f": {verdict}")

    problems = []
    if failed:
        named = ", ".join(failed[:4]) + (" and more" if len(failed) > 4 else "")
        problems.append(f"{len(failed)} units short of reach ({named})")
    if missing:
        problems.append(f"no cells of {', '.join(missing)}")
    if not_rvt:
        problems.append(f"{len(not_rvt)} spare cells not RVT, such as {not_rvt[0]}")
    verdict = "FAIL" if problems else "PASS"
    print(f"CHECK spare-reach {verdict} {len(unit_bins) - len(failed)} of {len(unit_bins)} units have the yardstick "
          f"within {REACH_UM:.0f} um of {100 * CELL_SHARE:.0f}% of their cells (least {100 * min(shares):.1f}%), "
          f"{spare_count} spare cells of {spare_area:.1f} um2" + (f"; {'; '.join(problems)}" if problems else ""))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()

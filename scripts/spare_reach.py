#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

from cells_by_unit import PHYSICAL_CLASSES, read_masters

# YARDSTICK
# The LINE change of release 1.2 by class: one register, 60 two-input gates (32 OR2 and 28 NOR2), four buffers,
# and seven gates of three inputs or more (AOI21, OA21, two AND5, OR5, NAND3, OR3).
YARDSTICK = {"register": 1, "two-input": 60, "inverter or buffer": 4, "three inputs or more": 7}
CLASSES = [
    ("register", re.compile(r"(SDF|DFF)")),
    ("two-input", re.compile(r"(N?AND|N?OR)2x")),
    ("inverter or buffer", re.compile(r"(INV|BUF)x")),
    ("three inputs or more", re.compile(r"(N?AND|N?OR)[3-5]x|A?OA?I?\d\d+x")),
    ("exclusive or", re.compile(r"XN?OR2")),
    ("tie", re.compile(r"TIE")),
]
REACH_UM = 45.0
CELL_SHARE = 0.90
SPARE_PREFIX = "spare_"
RVT_SUFFIX = "_ASAP7_75t_R"

# UNITS
# One row for each unit instance. A pattern with a group (the lane) gives a row for each copy.
UNITS = [
    ("g_pass1[{}].u_pass1_demap", r"g_pass1\[(\d+)\]\.u_pass1_demap\."),
    ("g_pass2[{}].u_pass2_demap", r"g_pass2\[(\d+)\]\.u_pass2_demap\."),
    ("g_pass1[{}].u_pass1_rotate", r"g_pass1\[(\d+)\]\.u_pass1_rotate\."),
    ("g_pass2[{}].u_pass2_rotate", r"g_pass2\[(\d+)\]\.u_pass2_rotate\."),
    ("g_pass1[{}].u_error", r"g_pass1\[(\d+)\]\.u_error\."),
    ("u_fit", r"u_fit\."),
    ("u_accum", r"u_accum\."),
    ("u_pilot", r"u_pilot\."),
    ("u_line1", r"u_line1\."),
    ("u_line2", r"u_line2\."),
    ("u_sched", r"u_sched\."),
    ("u_axi", r"u_axi\."),
    ("u_bank_read", r"u_bank_read\."),
    ("u_llr_out", r"u_llr_out\."),
    ("u_frame", r"u_frame\."),
    ("u_ts", r"u_ts\."),
    ("resets and clock gates", r"u_(core|axi)_reset\.|u_gate_\w+\."),
    ("SRAM wrappers", r"g_bank\[\d+\]\.u_bank_[ab]\."),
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


def class_of(master):
    return next((label for label, pattern in CLASSES if pattern.match(master)), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="placed layout")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--absent", help="file of spare name patterns to leave out, one a line")
    arguments = parser.parse_args()

    try:
        import numpy
    except ImportError:
        fail("NumPy is not installed")
    try:
        masters = read_masters(arguments.lef)
        placed = read_placement(arguments.def_file)
        absent = []
        if arguments.absent:
            with open(arguments.absent) as stream:
                absent = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")

    # SPARES AND UNIT CELLS
    # Positions are cell centres. Unit cells are counted in bins of one micron.
    spares = collections.defaultdict(list)
    left_out = 0
    not_rvt = []
    spare_area = 0.0
    units = [(label, re.compile(pattern)) for label, pattern in UNITS]
    unit_bins = collections.defaultdict(collections.Counter)
    for name, master, x, y in placed:
        if master not in masters or masters[master]["area"] is None:
            fail(f"master {master} of {name} has no SIZE in the LEFs given")
        if masters[master]["class"].startswith("BLOCK") or masters[master]["class"] in PHYSICAL_CLASSES:
            continue
        area = masters[master]["area"]
        x += area / ROW_HEIGHT_UM / 2
        y += ROW_HEIGHT_UM / 2
        if name.startswith(SPARE_PREFIX):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in absent):
                left_out += 1
                continue
            spare_class = class_of(master)
            if spare_class is None:
                fail(f"spare {name} is a {master}, which no class takes")
            if not master.endswith(RVT_SUFFIX):
                not_rvt.append(name)
            spares[spare_class].append((x, y))
            spare_area += area
            continue
        for label, pattern in units:
            found = pattern.match(name)
            if found:
                unit = label.format(found.group(1)) if "{}" in label else label
                unit_bins[unit][(int(x / BIN_UM), int(y / BIN_UM))] += 1
                break

    spare_count = sum(len(points) for points in spares.values())
    print(f"spare reach: {spare_count} spare cells of {spare_area:.1f} um2 in {arguments.def_file}"
          + (f", {left_out} left out by {arguments.absent}" if arguments.absent else ""))
    print("spare reach: by class, " + ", ".join(f"{label} {len(spares[label])}" for label, _ in CLASSES))
    if not unit_bins:
        fail("no cell of any unit found")

    # REACH
    # For each bin, the distance (Manhattan, between centres) to the nth nearest spare of a class, and the
    # distance within which the spares cover the yardstick in every class. A class with fewer than n spares
    # on the whole layout gives an infinite distance.
    def nth_distance(bins, label, nth):
        points = numpy.array(bins, dtype=float) * BIN_UM + BIN_UM / 2
        found = numpy.array(spares[label], dtype=float).reshape(-1, 2)
        if len(found) < nth:
            return numpy.full(len(points), numpy.inf)
        result = numpy.zeros(len(points))
        for start in range(0, len(points), CHUNK):
            chunk = points[start:start + CHUNK]
            apart = numpy.abs(chunk[:, None, 0] - found[None, :, 0]) + numpy.abs(chunk[:, None, 1] - found[None, :, 1])
            result[start:start + CHUNK] = numpy.partition(apart, nth - 1, axis=1)[:, nth - 1]
        return result

    def cover_distance(bins):
        return numpy.max([nth_distance(bins, label, needed) for label, needed in YARDSTICK.items()], axis=0)

    def weighted_percentile(values, weights, fraction):
        order = numpy.argsort(values)
        cumulative = numpy.cumsum(weights[order])
        return values[order][numpy.searchsorted(cumulative, fraction * cumulative[-1])]

    failed = []
    shares = []
    expected = [label for label, _ in UNITS if "{}" not in label]
    missing = [label for label in expected if label not in unit_bins]
    for unit in sorted(unit_bins):
        counter = unit_bins[unit]
        bins = list(counter)
        weights = numpy.array([counter[key] for key in bins], dtype=float)
        distance = cover_distance(bins)
        share = float(weights[distance <= REACH_UM].sum() / weights.sum())
        reach = weighted_percentile(distance, weights, CELL_SHARE)
        register = weighted_percentile(nth_distance(bins, "register", 1), weights, CELL_SHARE)
        ok = share >= CELL_SHARE
        shares.append(share)
        if not ok:
            failed.append(unit)
        print(f"spare reach: {unit}: {int(weights.sum())} cells, the yardstick within {REACH_UM:.0f} um of "
              f"{100 * share:.1f}% of them, {100 * CELL_SHARE:.0f}% within {reach:.1f} um, a spare register "
              f"within {register:.1f} um: {'PASS' if ok else 'FAIL'}")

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

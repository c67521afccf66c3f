#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# UNITS
# Row label, planned cells, corrected estimate, instance name pattern. Names are matched after the DEF's
# escapes are removed, and the first pattern that matches takes the instance. The planned cells are the
# first estimate and the corrected ones those of the specification's Floorplan section, with a figure given
# for eight instances split evenly between the passes.
UNITS = [
    ("first-pass demappers (4)", 4800, 18000, r"g_pass1\[\d+\]\.u_pass1_demap\."),
    ("second-pass demappers (4)", 4800, 18000, r"g_pass2\[\d+\]\.u_pass2_demap\."),
    ("``cpr_fit``", 5000, 15000, r"u_fit\."),
    ("first-pass rotators (4)", 8000, 9000, r"g_pass1\[\d+\]\.u_pass1_rotate\."),
    ("second-pass rotators (4)", 8000, 9000, r"g_pass2\[\d+\]\.u_pass2_rotate\."),
    ("``cpr_error`` (4)", 6000, None, r"g_pass1\[\d+\]\.u_error\."),
    ("``cpr_accum``", 3000, None, r"u_accum\."),
    ("``cpr_pilot``", 3000, None, r"u_pilot\."),
    ("``cpr_line`` (2)", 1500, None, r"u_line\d+\."),
    ("``cpr_sched``", 1500, None, r"u_sched\."),
    ("``cpr_axi``", 3500, None, r"u_axi\."),
    ("``cpr_bank_read``", 1000, None, r"u_bank_read\."),
    ("``cpr_llr_out``", 700, None, r"u_llr_out\."),
    ("``cpr_frame``", 800, None, r"u_frame\."),
    ("``cpr_ts``", 400, None, r"u_ts\."),
    ("``cpr_reset``, ``cpr_clock_gate``", 300, None, r"u_(core|axi)_reset\.|u_gate_\w+\."),
    ("``cpr_sram_32x46`` wrappers (8)", None, None, r"g_bank\[\d+\]\.u_bank_[ab]\."),
    ("top level", None, None, r"_\d+_$"),
    ("spare cells", None, None, r"spare_\w+$"),
    ("clock tree", None, None, r"clkbuf_\w+$|sram_clock_\d+$|axi_clock_delay_\d+$"),
    ("hold buffers", None, None, r"(hold|port_pad)\d+$"),
    ("timing repair and port buffers", None, None,
     r"(rebuffer|remap|split|load_slew|max_cap|max_length|wire|input|output)\d+$|scan_port_\w+$"),
]
MACRO_ROW = "SRAM macros (8)"
OTHER_ROW = "other"
CORRECTED_TOTAL = 100000

# KINDS
# The kind of a cell by its name or master, in this order. A register that is not a scan flop, or a cell that
# neither a unit nor a kind takes, stops the table.
KINDS = ["scan registers", "logic", "clock gates", "clock tree", "hold buffers", "repair and port buffers", "spares",
         "SRAMs"]
PATTERN_OF = {label: pattern for label, _, _, pattern in UNITS}
NAMED_KINDS = [("spares", PATTERN_OF["spare cells"]), ("clock tree", PATTERN_OF["clock tree"]),
               ("hold buffers", PATTERN_OF["hold buffers"]),
               ("repair and port buffers", PATTERN_OF["timing repair and port buffers"])]
BETWEEN_ROW = "between units"

# A spare set is named after the unit region it serves.
SPARE_UNITS = [
    (r"spare_pass1_demap", "first-pass demappers (4)"),
    (r"spare_pass2_demap", "second-pass demappers (4)"),
    (r"spare_fit_", "``cpr_fit``"),
    (r"spare_pass1_rotate", "first-pass rotators (4)"),
    (r"spare_pass2_rotate", "second-pass rotators (4)"),
    (r"spare_error\d", "``cpr_error`` (4)"),
    (r"spare_accum_", "``cpr_accum``"),
    (r"spare_pilot_", "``cpr_pilot``"),
    (r"spare_line\d", "``cpr_line`` (2)"),
    (r"spare_sched_", "``cpr_sched``"),
    (r"spare_axi_", "``cpr_axi``"),
    (r"spare_bank_read_", "``cpr_bank_read``"),
    (r"spare_llr_out_", "``cpr_llr_out``"),
    (r"spare_frame_", "``cpr_frame``"),
    (r"spare_ts_", "``cpr_ts``"),
]

# Taps, fill and decaps carry no logic and are counted apart.
PHYSICAL_CLASSES = {"CORE SPACER": "fill and decap", "CORE WELLTAP": "taps", "ENDCAP": "end caps",
                    "CORE ANTENNACELL": "antenna diodes"}


def fail(message):
    sys.exit(f"cells by unit: FAIL {message}")


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name = fields[1]
                    masters[name] = {"class": "", "area": None}
                elif name and fields[0] == "CLASS":
                    masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    masters[name]["area"] = float(fields[1]) * float(fields[3])
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
    return masters


def read_components(path):
    declared = None
    components = []
    record = ""
    with open(path) as stream:
        for line in stream:
            if declared is None:
                found = re.match(r"COMPONENTS (\d+) ;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            record += line
            if not record.rstrip().endswith(";"):
                continue
            fields = record.split()
            record = ""
            if len(fields) < 3 or fields[0] != "-":
                fail(f"{path}: unparsed component record '{' '.join(fields)[:80]}'")
            components.append((fields[1].replace("\\", ""), fields[2]))
        else:
            fail(f"{path}: no complete COMPONENTS section")
    if record.strip():
        fail(f"{path}: unterminated component record '{record.strip()[:80]}'")
    return declared, components


def number(value, digits=0):
    return "" if value is None else f"{value:,.{digits}f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="final layout")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once a file")
    parser.add_argument("-o", "--output", help="RST file to write, else standard output")
    parser.add_argument("--kinds", action="store_true", help="add the table of area by unit and kind")
    arguments = parser.parse_args()

    try:
        masters = read_masters(arguments.lef)
        declared, components = read_components(arguments.def_file)
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    if declared is None:
        fail(f"{arguments.def_file}: no COMPONENTS section")
    if declared != len(components):
        fail(f"{arguments.def_file}: {len(components)} components read, {declared} declared")

    patterns = [(label, re.compile(pattern)) for label, _, _, pattern in UNITS]
    cells = collections.Counter()
    area = collections.Counter()
    physical_cells = collections.Counter()
    physical_area = collections.Counter()
    unmapped = []
    unit_patterns = [(label, re.compile(pattern)) for label, _, _, pattern in UNITS
                     if label not in ("spare cells", "clock tree", "hold buffers", "timing repair and port buffers")]
    kind_patterns = [(kind, re.compile(pattern)) for kind, pattern in NAMED_KINDS]
    spare_patterns = [(re.compile(pattern), label) for pattern, label in SPARE_UNITS]
    kind_area = collections.Counter()
    kind_cells = collections.Counter()
    for name, master in components:
        if master not in masters or masters[master]["area"] is None:
            fail(f"master {master} of {name} has no SIZE in the LEFs given")
        cell_class = masters[master]["class"]
        cell_area = masters[master]["area"]
        if cell_class in PHYSICAL_CLASSES:
            physical_cells[PHYSICAL_CLASSES[cell_class]] += 1
            physical_area[PHYSICAL_CLASSES[cell_class]] += cell_area
            continue
        if cell_class.startswith("BLOCK"):
            row = MACRO_ROW
        else:
            row = next((label for label, pattern in patterns if pattern.match(name)), OTHER_ROW)
        if row == OTHER_ROW:
            unmapped.append(name)
        cells[row] += 1
        area[row] += cell_area

        # UNIT AND KIND
        kind = next((kind for kind, pattern in kind_patterns if pattern.match(name)), None)
        if cell_class.startswith("BLOCK"):
            kind, unit = "SRAMs", "``cpr_sram_32x46`` wrappers (8)"
        elif kind == "spares":
            unit = next((label for pattern, label in spare_patterns if pattern.match(name)), None)
        elif kind is not None:
            unit = BETWEEN_ROW
        else:
            unit = next((label for label, pattern in unit_patterns if pattern.match(name)), None)
            if master.startswith("SDF"):
                kind = "scan registers"
            elif re.match(r"(DFF|DHL|DLL|ASYNC)", master):
                fail(f"{name} is a register without scan ({master})")
            elif master.startswith("ICG"):
                kind = "clock gates"
            else:
                kind = "logic"
        if unit is None:
            fail(f"instance {name} ({master}) belongs to no unit")
        kind_cells[(unit, kind)] += 1
        kind_area[(unit, kind)] += cell_area

    if unmapped:
        fail(f"{len(unmapped)} instances match no unit or kind, first {unmapped[0]}")
    logic = sum(cells.values())
    physical = sum(physical_cells.values())
    if logic + physical != len(components):
        fail(f"{logic} logic and {physical} physical cells counted of {len(components)} read")

    # TABLES
    rows = []
    for label, planned, corrected, _ in UNITS:
        rows.append([label, number(cells[label]), number(area[label], 1), number(planned), number(corrected)])
    rows.append([MACRO_ROW, number(cells[MACRO_ROW]), number(area[MACRO_ROW], 1), "", ""])
    rows.append([OTHER_ROW, number(cells[OTHER_ROW]), number(area[OTHER_ROW], 1), "", ""])
    planned_total = sum(planned for _, planned, _, _ in UNITS if planned)
    rows.append(["total", number(logic), number(sum(area.values()), 1), number(planned_total), number(CORRECTED_TOTAL)])
    text = list_table("Cells by unit", ["Unit", "Cells", "Area (um2)", "Planned cells", "Corrected cells"], rows)

    physical_rows = [[label, number(physical_cells[label]), number(physical_area[label], 1)]
                     for label in sorted(physical_cells)]
    text += "\n" + list_table("Physical-only cells", ["Cells", "Count", "Area (um2)"], physical_rows)

    if arguments.kinds:
        units = [label for label, _ in unit_patterns] + [BETWEEN_ROW]
        kind_rows = []
        for unit in units + ["total"]:
            if unit == "total":
                values = [sum(kind_area[(row, kind)] for row in units) for kind in KINDS]
                count = sum(kind_cells.values())
            else:
                values = [kind_area[(unit, kind)] for kind in KINDS]
                count = sum(kind_cells[(unit, kind)] for kind in KINDS)
            kind_rows.append([unit, number(count)] + [number(value, 1) if value else "" for value in values]
                             + [number(sum(values), 1)])
        header = ["Unit", "Cells"] + [kind[0].upper() + kind[1:] for kind in KINDS] + ["Total (um2)"]
        text += "\n" + list_table("Cell area by unit and kind (um2)", header, kind_rows)
        if sum(kind_cells.values()) != logic:
            fail(f"{sum(kind_cells.values())} cells by kind of {logic} counted by unit")

    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)

    print(f"cells by unit: {len(components)} instances read, {logic} counted by unit, {physical} physical-only, "
          f"{len(unmapped)} unmapped", file=sys.stderr)
    for name in unmapped[:10]:
        print(f"cells by unit: unmapped {name}", file=sys.stderr)


if __name__ == "__main__":
    main()

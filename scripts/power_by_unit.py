#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

from cells_by_unit import MACRO_ROW, UNITS, list_table, number

# KINDS
KINDS = ["SRAM", "registers", "clock tree", "logic"]
MACRO_CELLS = re.compile(r"fakeram")
REGISTER_CELLS = re.compile(r"DFF|SDF|DHL|DLL")
CLOCK_GATE_CELLS = re.compile(r"ICG")
PHYSICAL_CELLS = re.compile(r"FILLER|TAPCELL|DECAP")
FIGURES = {"SRAM": "macro_power_mw", "registers": "sequential_power_mw", "clock tree": "clock_power_mw",
           "logic": "combinational_power_mw"}
TOTAL_FIGURE = "power_mw"
LEAKAGE_FIGURE = "leakage_power_mw"
TOLERANCE_MW = 0.01

# The clock tree's instance names are those of its row in the table of cells by unit, so both scripts
# draw the same line around the tree.
CLOCK_TREE_NAMES = [re.compile(pattern) for label, _, _, pattern in UNITS if label == "clock tree"]

# ACTIVITY
REFERENCE_CLOCK = "core_clk"
REGISTER_OUTPUTS = ("QN", "Q")
REGISTER_CLOCK = "CLK"
MACRO_CLOCK = "clk"
MACRO_ENABLE = "ce_in"
REGISTER_GROUPS_SHOWN = 12
QUIET_TOGGLE_PCT = 1.0

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# ONE WORKLOAD
# The lines of the power run's log that fix its workload, in cycles, so that runs at other periods compare.
WORKLOAD_LINES = [re.compile(pattern) for pattern in (
    r"^scenario .*", r"^plan: .*", r"^sustained stretch: \d+ words in \d+ core cycles", r"^run \w+: .*checked",
    r"^AXI: .*", r"^SIGNOFF clock core_clk \S+ (\d+)")]
CORE_CLOCK = re.compile(r"^SIGNOFF clock core_clk (\S+) (\d+)")
LLR_WORDS = re.compile(r"^run \w+: (\d+) LLR words")
MISMATCHES = re.compile(r"^(\d+) mismatches")
SYMBOLS_PER_WORD = 4
WORKLOAD_FIGURES = ("workload_ns", "workload_energy_nj")


def fail(message):
    sys.exit(f"power by unit: FAIL {message}")


def read_counted_macro_power(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    counted = limits.get("power", {}).get("macro_mw")
    if not isinstance(counted, dict) or not counted:
        fail(f"{path}: no [power] macro_mw table")
    return counted


def read_figures(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    found = {}
    for name in list(FIGURES.values()) + [TOTAL_FIGURE, LEAKAGE_FIGURE]:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: figure {name} is missing or not a number")
        found[name] = value
    return found


def read_instances(path):
    rows = []
    seen = set()
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != HEADER:
                fail(f"{path}: header '{' '.join(header)}' is not '{' '.join(HEADER)}'")
            for line_number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(HEADER):
                    fail(f"{path} line {line_number}: {len(fields)} fields, {len(HEADER)} expected")
                name, cell = fields[:2]
                if not name or not cell:
                    fail(f"{path} line {line_number}: empty instance or cell name")
                try:
                    internal, switching, leakage, total = (float(field) for field in fields[2:])
                except ValueError:
                    fail(f"{path} line {line_number}: non-numeric power '{' '.join(fields[2:])}'")
                values = (internal, switching, leakage, total)
                if not all(math.isfinite(value) and value >= 0 for value in values):
                    fail(f"{path} line {line_number}: power '{' '.join(fields[2:])}' is negative or not finite")
                if abs(internal + switching + leakage - total) > 1e-5 * total + 1e-15:
                    fail(f"{path} line {line_number}: total_w is not the sum of internal, switching and leakage")
                if name in seen:
                    fail(f"{path} line {line_number}: instance {name} is listed twice")
                seen.add(name)
                rows.append((name, cell, internal + switching, leakage))
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        with open(path) as stream:
            for line in stream:
                found = pattern.match(line.rstrip("\n"))
                if not found:
                    continue
                try:
                    activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    fail(f"{path}: non-numeric activity '{line.strip()[:80]}'")
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    if REFERENCE_CLOCK not in activity or activity[REFERENCE_CLOCK][0] <= 0:
        fail(f"{path}: no activity of the clock port {REFERENCE_CLOCK}")
    return activity


def kind_of(name, cell):
    if MACRO_CELLS.match(cell):
        return "SRAM"
    if REGISTER_CELLS.match(cell):
        return "registers"
    if CLOCK_GATE_CELLS.match(cell) or any(pattern.match(name) for pattern in CLOCK_TREE_NAMES):
        return "clock tree"
    return "logic"


def milliwatts(watts):
    return number(watts * 1e3, 2)


def register_group(name):
    group = re.sub(r"\$_\w+_$", "", name)
    group = re.sub(r"(\[\d+\])+$", "", group)
    return re.sub(r"\[\d+\]", "[*]", group)


def percent_of_cycles(density, cycles_per_second):
    return 100 * density / cycles_per_second


def pin_activity(activity, instance, pins):
    for pin in pins:
        if f"{instance}.{pin}" in activity:
            return activity[f"{instance}.{pin}"]
    fail(f"no activity for pin {'/'.join(pins)} of {instance}")


def activity_tables(activity, registers, macros):
    cycles_per_second = activity[REFERENCE_CLOCK][0] / 2

    # SRAM MACROS
    rows = []
    for name, dynamic in macros:
        clock = pin_activity(activity, name, [MACRO_CLOCK])
        enable = pin_activity(activity, name, [MACRO_ENABLE])
        rows.append([f"``{name}``", milliwatts(dynamic), number(percent_of_cycles(clock[0] / 2, cycles_per_second), 1),
                     number(100 * enable[1], 1)])
    text = list_table("SRAM macros", ["Macro", "Internal and switching (mW)", "Clocked (% of cycles)",
                                      "Chip enable high (% of cycles)"], rows)

    # REGISTER GROUPS
    groups = collections.defaultdict(lambda: {"registers": 0, "power": 0.0, "clock": 0.0, "output": 0.0})
    for name, power in registers:
        group = groups[register_group(name)]
        group["registers"] += 1
        group["power"] += power
        group["clock"] += pin_activity(activity, name, [REGISTER_CLOCK])[0] / 2
        group["output"] += pin_activity(activity, name, REGISTER_OUTPUTS)[0]

    def group_row(label, group):
        count = group["registers"]
        return [label, number(count), milliwatts(group["power"]),
                number(percent_of_cycles(group["clock"] / count, cycles_per_second), 1),
                number(percent_of_cycles(group["output"] / count, cycles_per_second), 2)]

    header = ["Register group", "Registers", "Power (mW)", "Clocked (% of cycles)", "Output toggles (% of cycles)"]
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    rows = [group_row(f"``{label}``", group) for label, group in ranked[:REGISTER_GROUPS_SHOWN]]
    text += "\n" + list_table("Register groups by power", header, rows)

    quiet = [(label, group) for label, group in ranked
             if percent_of_cycles(group["output"] / group["registers"], cycles_per_second) < QUIET_TOGGLE_PCT]
    rows = [group_row(f"``{label}``", group) for label, group in quiet[:REGISTER_GROUPS_SHOWN]]
    quiet_total = {key: sum(group[key] for _, group in quiet) for key in ("registers", "power", "clock", "output")}
    if quiet:
        rows.append(group_row(f"all {len(quiet)} such groups", quiet_total))
    text += "\n" + list_table(f"Register groups whose outputs toggle in under {QUIET_TOGGLE_PCT:g}% of cycles",
                              header, rows)
    text += (f"\nCycles are those of ``{REFERENCE_CLOCK}``. A group is one register name across its bits and the "
             f"lanes of its unit, and its power includes leakage.\n")
    return text


def sum_power(signoff_dir, limits_path):
    # Sums by unit and kind, held to the sign-off's own figures.
    counted_per_macro = read_counted_macro_power(limits_path)
    figures = read_figures(os.path.join(signoff_dir, "report.json"))
    instances = read_instances(os.path.join(signoff_dir, "power", "instances.tsv"))

    # SUMS
    patterns = [(label, re.compile(pattern)) for label, _, _, pattern in UNITS]
    dynamic = collections.defaultdict(float)
    leakage = collections.Counter()
    kind_dynamic = collections.Counter()
    kind_leakage = collections.Counter()
    kind_count = collections.Counter()
    counted = 0.0
    macro_cells = collections.Counter()
    physical = 0
    unmapped = []
    registers = []
    macros = []
    for name, cell, power, leak in instances:
        # A tap or filler with power is summed like any other cell, and its name then matches no unit.
        if PHYSICAL_CELLS.match(cell) and power == 0 and leak == 0:
            physical += 1
            continue
        kind = kind_of(name, cell)
        if kind == "SRAM":
            if cell not in counted_per_macro:
                fail(f"{limits_path}: no counted power for macro {cell} of {name}")
            counted += counted_per_macro[cell] / 1e3
            macro_cells[cell] += 1
            macros.append((name, power))
            row = MACRO_ROW
        else:
            row = next((label for label, pattern in patterns if pattern.match(name)), None)
            if row is None:
                unmapped.append(name)
                continue
        if kind == "registers":
            registers.append((name, power + leak))
        dynamic[(row, kind)] += power
        leakage[row] += leak
        kind_dynamic[kind] += power
        kind_leakage[kind] += leak
        kind_count[kind] += 1
    if unmapped:
        fail(f"{len(unmapped)} instances match no unit, first {', '.join(unmapped[:5])}")
    dynamic[(MACRO_ROW, "SRAM")] += counted
    kind_dynamic["SRAM"] += counted
    total = sum(kind_dynamic.values()) + sum(kind_leakage.values())

    # CHECKS
    for kind in KINDS:
        measured = (kind_dynamic[kind] + kind_leakage[kind]) * 1e3
        if abs(measured - figures[FIGURES[kind]]) > TOLERANCE_MW:
            fail(f"{kind} sum to {measured:.3f} mW, the report's {FIGURES[kind]} is {figures[FIGURES[kind]]:.3f} mW")
    measured_leakage = sum(kind_leakage.values()) * 1e3
    if abs(measured_leakage - figures[LEAKAGE_FIGURE]) > TOLERANCE_MW:
        fail(f"leakage sums to {measured_leakage:.3f} mW, the report's {LEAKAGE_FIGURE} is "
             f"{figures[LEAKAGE_FIGURE]:.3f} mW")
    if abs(total * 1e3 - figures[TOTAL_FIGURE]) > TOLERANCE_MW:
        fail(f"total {total * 1e3:.3f} mW, the report's {TOTAL_FIGURE} is {figures[TOTAL_FIGURE]:.3f} mW")
    return (figures, instances, counted_per_macro, dynamic, leakage, kind_dynamic, kind_leakage, kind_count,
            counted, macro_cells, physical, registers, macros, total)


def read_workload(signoff_dir):
    path = os.path.join(signoff_dir, "activity", "run.log")
    try:
        with open(path) as stream:
            lines = [line.rstrip("\n") for line in stream]
    except OSError as error:
        fail(f"cannot read {error.filename} ({error.strerror})")
    fixed = []
    for pattern in WORKLOAD_LINES:
        found = [match for match in map(pattern.match, lines) if match]
        if not found:
            fail(f"{path}: no line of the form '{pattern.pattern}'")
        fixed.extend(match.group(match.lastindex or 0) for match in found)
    period, cycles = next(CORE_CLOCK.match(line).groups() for line in lines if CORE_CLOCK.match(line))
    words = int(next(LLR_WORDS.match(line).group(1) for line in lines if LLR_WORDS.match(line)))
    mismatches = next((int(MISMATCHES.match(line).group(1)) for line in lines if MISMATCHES.match(line)), 0)
    verdict = "BENCH PASS" if "BENCH PASS" in lines else f"BENCH FAIL, {mismatches} mismatches"
    return fixed, float(period), int(cycles), words, verdict


def compare(runs, energy_bounds):
    # Every run must be the same workload, cycle for cycle, and its sums must match its own report.
    results = []
    for label, signoff_dir, limits_path in runs:
        _, _, _, dynamic, leakage, *_, total = sum_power(signoff_dir, limits_path)
        with open(os.path.join(signoff_dir, "report.json")) as stream:
            figures = json.load(stream).get("figures", {})
        for name in WORKLOAD_FIGURES:
            if not isinstance(figures.get(name), (int, float)):
                fail(f"{signoff_dir}/report.json: figure {name} is missing or not a number")
        results.append((label, signoff_dir, dynamic, leakage, total, figures, read_workload(signoff_dir)))
    first = results[0]
    for label, signoff_dir, *_, workload in results[1:]:
        if len(workload[0]) != len(first[6][0]):
            fail(f"{signoff_dir} and {first[1]} are not on one workload: {len(workload[0])} lines of its log fix "
                 f"the workload, against {len(first[6][0])}")
        for ours, theirs in zip(workload[0], first[6][0]):
            if ours != theirs:
                fail(f"{signoff_dir} and {first[1]} are not on one workload: '{ours}' against '{theirs}'")

    def unit_total(dynamic, leakage, label):
        return sum(dynamic[(label, kind)] for kind in KINDS) + leakage[label]

    header = ["Unit"] + [f"{label} (mW)" for label, *_ in results]
    rows = []
    for label in [label for label, _, _, _ in UNITS] + [MACRO_ROW]:
        rows.append([label] + [number(1e3 * unit_total(dynamic, leakage, label), 3) for _, _, dynamic, leakage, *_ in results])
    rows.append(["total"] + [number(1e3 * total, 3) for *_, total, _, _ in results])
    text = list_table("Power by unit on one workload", header, rows)

    # ENERGY AND SYMBOL RATE
    rows = []
    energy_pj = {}
    for label, signoff_dir, _, _, total, figures, (_, period, cycles, words, verdict) in results:
        symbols = words * SYMBOLS_PER_WORD
        if figures["workload_ns"] <= 0:
            fail(f"{signoff_dir}/report.json: workload_ns is {figures['workload_ns']}")
        average_mw = 1e3 * figures["workload_energy_nj"] / figures["workload_ns"]
        if abs(average_mw - 1e3 * total) > TOLERANCE_MW:
            fail(f"{signoff_dir}/report.json: workload_energy_nj over workload_ns is {average_mw:.3f} mW, the run's "
                 f"power is {1e3 * total:.3f} mW")
        if label in energy_pj:
            fail(f"two runs are labelled {label}")
        energy_pj[label] = 1e3 * figures["workload_energy_nj"] / symbols
        rate_gbd = symbols / figures["workload_ns"]
        rows.append([label, f"{period:g}", number(figures["workload_ns"], 1), number(1e3 * total, 3),
                     number(figures["workload_energy_nj"], 1), number(symbols), number(rate_gbd, 4),
                     number(energy_pj[label], 3), verdict])
    text += "\n" + list_table("Energy per symbol", ["Layout", "Core period (ns)", "Workload (ns)", "Power (mW)",
                                                    "Energy (nJ)", "Symbols", "Symbol rate (GBd)",
                                                    "Energy per symbol (pJ)", "Bench"], rows)
    _, _, cycles, words, _ = first[6]
    text += (f"\nEvery run is the same workload of {number(cycles)} core cycles, {number(words)} LLR words of "
             f"{SYMBOLS_PER_WORD} symbols. The energy is the sign-off's over the whole run, reset and drain included, "
             f"divided by the symbols carried. The symbol rate is the symbols carried over the simulated time of the "
             f"run, so the power is the energy per symbol times that rate.\n")

    # ENERGY BOUNDS
    over = []
    for label, bound in energy_bounds:
        if label not in energy_pj:
            fail(f"the energy bound of {label} names no compared run")
        text += f"\nThe energy per symbol of {label} must not exceed {bound:g} pJ.\n"
        if energy_pj[label] > bound:
            over.append(f"{label}: energy per symbol {energy_pj[label]:.3f} pJ is above the bound of {bound:g} pJ")
    return text, over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", nargs="?", default="build/signoff/cpr_engine", metavar="SIGNOFF_DIR",
                        help="sign-off output folder of the engine")
    parser.add_argument("--limits", default="signoff/cpr_engine.limits.toml", help="locked limits of the engine")
    parser.add_argument("--registers", metavar="ACTIVITY", help="pin activity of the power run, for register groups")
    parser.add_argument("--compare", nargs=3, action="append", metavar=("LABEL", "SIGNOFF_DIR", "LIMITS"),
                        help="a power run to set beside the others on one workload, once a run")
    parser.add_argument("--max-energy-pj", action="append", default=[], metavar="LABEL=PJ",
                        help="highest energy per symbol of a compared run, once a run")
    parser.add_argument("-o", "--output", help="RST file to write, else standard output")
    arguments = parser.parse_args()

    energy_bounds = []
    for bound in arguments.max_energy_pj:
        label, _, value = bound.rpartition("=")
        try:
            picojoules = float(value)
        except ValueError:
            picojoules = math.nan
        if not label or not math.isfinite(picojoules) or picojoules <= 0:
            fail(f"energy bound '{bound}' is not LABEL=PJ with a positive number of pJ")
        energy_bounds.append((label, picojoules))
    if energy_bounds and not arguments.compare:
        fail("an energy bound needs the runs of --compare")

    if arguments.compare:
        text, over = compare(arguments.compare, energy_bounds)
        if arguments.output:
            with open(arguments.output, "w") as stream:
                stream.write(text)
        else:
            sys.stdout.write(text)
        if over:
            fail("; ".join(over))
        met = ""
        if energy_bounds:
            plural = "s" if len(energy_bounds) > 1 else ""
            met = f", energy per symbol within the bound{plural} of {', '.join(label for label, _ in energy_bounds)}"
        print(f"power by unit: {len(arguments.compare)} runs on one workload{met}", file=sys.stderr)
        return

    (figures, instances, counted_per_macro, dynamic, leakage, kind_dynamic, kind_leakage, kind_count, counted,
     macro_cells, physical, registers, macros, total) = sum_power(arguments.signoff_dir, arguments.limits)

    # UNIT TABLE
    def unit_row(label):
        cells = []
        for kind in KINDS:
            cells.append(milliwatts(dynamic[(label, kind)]) if (label, kind) in dynamic else "")
        row_total = sum(dynamic[(label, kind)] for kind in KINDS) + leakage[label]
        return [label] + cells + [milliwatts(leakage[label]), milliwatts(row_total)]

    header = ["Unit", "SRAM (mW)", "Registers (mW)", "Clock tree (mW)", "Logic (mW)", "Leakage (mW)", "Total (mW)"]
    rows = [unit_row(label) for label, _, _, _ in UNITS] + [unit_row(MACRO_ROW)]
    rows.append(["total"] + [milliwatts(kind_dynamic[kind]) for kind in KINDS]
                + [milliwatts(sum(kind_leakage.values())), milliwatts(total)])
    text = list_table("Power by unit", header, rows)
    macro_list = ", ".join(f"{count} ``{cell}`` at {number(counted_per_macro[cell], 2)} mW"
                           for cell, count in sorted(macro_cells.items()))
    text += (f"\nThe SRAM column holds the macros' internal and switching power plus the power that the sign-off "
             f"counts for each macro on top of its Liberty power ({macro_list}, {milliwatts(counted)} mW in all).\n")

    # KIND TABLE
    rows = []
    for kind in KINDS:
        kind_total = kind_dynamic[kind] + kind_leakage[kind]
        rows.append([kind, number(kind_count[kind]), milliwatts(kind_dynamic[kind]), milliwatts(kind_leakage[kind]),
                     milliwatts(kind_total), number(100 * kind_total / total, 1),
                     number(figures[FIGURES[kind]], 2) + f" (``{FIGURES[kind]}``)"])
    rows.append(["total", number(sum(kind_count.values())), milliwatts(sum(kind_dynamic.values())),
                 milliwatts(sum(kind_leakage.values())), milliwatts(total), number(100, 1),
                 number(figures[TOTAL_FIGURE], 2) + f" (``{TOTAL_FIGURE}``)"])
    text += "\n" + list_table("Power by kind", ["Kind", "Instances", "Internal and switching (mW)", "Leakage (mW)",
                                                "Total (mW)", "Share (%)", "Sign-off figure (mW)"], rows)
    text += f"\n{number(physical)} taps, fill cells and decaps have no power and stand in neither table.\n"

    if arguments.registers:
        text += "\n" + activity_tables(read_activity(arguments.registers), registers, macros)

    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)

    print(f"power by unit: {len(instances)} instances read, {sum(kind_count.values())} with power by unit, "
          f"{physical} physical-only, total {total * 1e3:.3f} mW against {TOTAL_FIGURE} {figures[TOTAL_FIGURE]:.3f} mW",
          file=sys.stderr)


if __name__ == "__main__":
    main()

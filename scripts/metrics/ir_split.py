#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHECK = "ir-split"


def finish(passed, figures):
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {figures}")
    sys.exit(0 if passed else 1)


def read_level(level, path):
    """Drop of each supply net in percent, and the typical power in mW, from one level's sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        finish(False, f"missing input {path} for the {level} ({error.strerror})")
    except ValueError:
        finish(False, f"{path} is not a sign-off report")

    checks = report.get("checks", {})
    if "ir" not in checks:
        finish(False, f"the {level}'s run in {path} did not run the IR drop check")
    drops = {}
    for item in checks["ir"].get("items", []):
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if found and value and item.get("status") in ("pass", "fail"):
            drops[found.group(1)] = float(value.group(1))
        elif found:
            finish(False, f"the {level}'s drop on {found.group(1)} was not measured: {item.get('text', '')}")
    if not drops:
        finish(False, f"the {level}'s report {path} gives no drop for any supply net")

    figures = report.get("figures", {})
    power = figures.get("power_mw")
    if power is None:
        finish(False, f"the {level}'s report {path} gives no typical power")
    area = figures.get("die_area_um2")
    density = f", {1e3 * power / area:.2f} W/mm2 over the die" if area else ""
    print(f"ir: {level} typical power {power:.1f} mW{density}, {report.get('verdict', 'no verdict')} in {path}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("engine_report")
    parser.add_argument("pair_report")
    parser.add_argument("--engine-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--pair-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--total-limit", type=float, required=True, help="percent of the supply, per rail")
    arguments = parser.parse_args()

    engine = read_level("engine", arguments.engine_report)
    pair = read_level("pair", arguments.pair_report)

    # The drops of the two levels add on each rail, so each net is summed with its namesake.
    failed = []
    figures = []
    for net in sorted(engine.keys() | pair.keys()):
        if net not in engine or net not in pair:
            failed.append(net)
            figures.append(f"{net} measured at one level only")
            continue
        total = engine[net] + pair[net]
        print(f"ir: {net} engine {engine[net]:.3f}% (limit {arguments.engine_limit:g}), pair {pair[net]:.3f}%"
              f" (limit {arguments.pair_limit:g}), sum {total:.3f}% (limit {arguments.total_limit:g})")
        if engine[net] > arguments.engine_limit or pair[net] > arguments.pair_limit or total > arguments.total_limit:
            failed.append(net)
        figures.append(f"{net} {engine[net]:.3f} + {pair[net]:.3f} = {total:.3f}%")

    limits = f"(limits {arguments.engine_limit:g} + {arguments.pair_limit:g}, sum {arguments.total_limit:g})"
    finish(not failed, f"{', '.join(figures)} {limits}")


if __name__ == "__main__":
    main()

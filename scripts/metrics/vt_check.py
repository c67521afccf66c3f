#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

CHECK = "vt-check"


def finish(passed, figures):
    print(f"CHECK {CHECK} {'PASS' if passed else 'FAIL'} {figures}")
    sys.exit(0 if passed else 1)


def def_masters(path):
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    yield fields[2]


# One instance a statement: a cell name, then an instance name (escaped or plain), then its pins.
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def verilog_masters(path):
    with open(path) as stream:
        for line in stream:
            found = VERILOG_INSTANCE.match(line)
            if found and found.group(1) not in VERILOG_WORDS:
                yield found.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF, or a netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of cells, in percent")
    parser.add_argument("--flavour", action="append", default=[], metavar="NAME=PATTERN",
                        help="threshold flavour and the cell names that carry it")
    parser.add_argument("--limited", default="SLVT", help="flavour held to the limit")
    parser.add_argument("--physical", nargs="*", default=[], help="cell patterns left out of the count")
    arguments = parser.parse_args()

    flavours = [entry.split("=", 1) for entry in arguments.flavour]
    try:
        masters = list((def_masters if arguments.layout.endswith(".def") else verilog_masters)(arguments.layout))
    except OSError as error:
        finish(False, f"missing input {arguments.layout} ({error.strerror})")

    counts = collections.Counter()
    left_out = 0
    for master in masters:
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.physical):
            left_out += 1
            continue
        flavour = next((name for name, pattern in flavours if fnmatch.fnmatchcase(master, pattern)), "other")
        counts[flavour] += 1

    total = sum(counts.values())
    if total == 0:
        finish(False, f"no cells found in {arguments.layout}")
    for name in [name for name, _ in flavours] + ["other"]:
        print(f"vt: {name:5} {counts[name]:7} cells {100 * counts[name] / total:6.2f}%")
    print(f"vt: {total} cells counted in {arguments.layout}, {left_out} taps, fillers and decaps left out")

    share = 100 * counts[arguments.limited] / total
    passed = share <= arguments.limit
    finish(passed, f"{arguments.limited} {counts[arguments.limited]} of {total} cells, {share:.2f}% (limit {arguments.limit:g}%)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes a top module that holds the engine under one instance name, with every port passed through."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="the engine's netlist")
parser.add_argument("instance", help="instance name of the engine in the wrapper")
parser.add_argument("output")
parser.add_argument("--module", default="cpr_engine")
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"^module %s \((.*?)\);(.*?)^\s*(wire|[A-Za-z]\w*\s+\\?\S+\s*\()" % args.module, text, re.M | re.S)
if not header:
    raise SystemExit("joint wrapper: no module %s in %s" % (args.module, args.netlist))
ports = [name.strip() for name in header.group(1).split(",")]
widths = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", header.group(2), re.M):
    for name in names.split(","):
        widths[name.strip()] = (direction, width)
missing = [port for port in ports if port not in widths]
if missing:
    raise SystemExit("joint wrapper: no direction for ports %s" % " ".join(missing))

lines = ["module joint_wrapper (%s);" % ", ".join(ports)]
lines += ["  %s %s%s;" % (widths[port][0], widths[port][1] + " " if widths[port][1] else "", port) for port in ports]
lines.append("  %s %s (%s);" % (args.module, args.instance, ", ".join(".%s(%s)" % (port, port) for port in ports)))
lines.append("endmodule")
with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")

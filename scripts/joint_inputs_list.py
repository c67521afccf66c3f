#!/usr/bin/env python3
"""Lists the gates that the layout tool's timer slows for joint inputs more in a named copy than in the engine alone."""
import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("engine", help="arc delays of the engine alone (scripts/metrics/joint_delays.tcl)")
parser.add_argument("copies", nargs="+", help="arc delays of the engine under each instance name")
parser.add_argument("--output", required=True)
parser.add_argument("--threshold", type=float, default=1.0, help="ps of extra delay that lists a gate")
args = parser.parse_args()


def read_delays(path):
    delays = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit("joint list: bad line in %s: %s" % (path, line.strip()))
        delays[(fields[0], fields[1])] = float(fields[2])
    return delays


engine = read_delays(args.engine)
if not engine:
    raise SystemExit("joint list: %s has no arc slowed by joint inputs" % args.engine)
extra = {}
for path in args.copies:
    for (source, target), delay in read_delays(path).items():
        more = delay - engine.get((source, target), 0.0)
        gate = source.rsplit("/", 1)[0]
        if more > args.threshold and more > extra.get(gate, 0.0):
            extra[gate] = more

with open(args.output, "w") as out:
    for gate in sorted(extra):
        out.write("%s %.1f\n" % (gate, extra[gate]))
print("joint: %d gates slower in %d copies than in the engine alone by more than %.1f ps, %s"
      % (len(extra), len(args.copies), args.threshold, args.output))

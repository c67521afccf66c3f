#!/usr/bin/env python3
"""Gathers the worst setup of the engine under each instance name and fails on a negative one or a missing reading."""
import re
import sys

readings = {}
for log in sys.argv[1:]:
    try:
        text = open(log).read()
    except OSError:
        print("CHECK joint-names FAIL no log %s" % log)
        sys.exit(1)
    found = re.findall(r"^joint-names: (\S+) (together|apart) (-?[0-9.]+) ps at (\S+)$", text, re.M)
    if len(found) != 2:
        failed = re.search(r"^CHECK joint-names FAIL .*$", text, re.M)
        print(failed.group(0) if failed else "CHECK joint-names FAIL no reading in %s" % log)
        sys.exit(1)
    for name, label, slack, endpoint in found:
        readings.setdefault(name, {})[label] = (float(slack), endpoint)

for name in sorted(readings, key=lambda name: readings[name]["together"][0]):
    together, endpoint = readings[name]["together"]
    print("joint-names: %-14s together %6.1f ps, one by one %6.1f ps, at %s" % (
        name, together, readings[name]["apart"][0], endpoint))

worst = min(readings, key=lambda name: readings[name]["together"][0])
slack = readings[worst]["together"][0]
verdict = "PASS" if slack >= 0 else "FAIL"
print("CHECK joint-names %s worst setup at SS with joint inputs %.1f ps under %s, over %d instance names" % (
    verdict, slack, worst, len(readings)))
sys.exit(0 if slack >= 0 else 1)

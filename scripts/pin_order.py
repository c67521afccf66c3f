#!/usr/bin/env python3
# Writes the pin order of a placed or routed DEF as CSV: name, direction, edge, layer, offset along the edge.

import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    width = int(die.group(3)) - int(die.group(1))
    height = int(die.group(4)) - int(die.group(2))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")

    pins = []
    for record in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", record)
        if not name or "+ SPECIAL" in record:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", record)
        layer = re.search(r"\+ LAYER (\w+)", record)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", record)
        if not (direction and layer and place):
            sys.exit(f"{path}: pin {name.group(1)} has no direction, layer or location")
        x = int(place.group(1))
        y = int(place.group(2))
        gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(gaps, key=gaps.get)
        offset = y if edge in ("west", "east") else x
        pins.append((name.group(1), direction.group(1).lower(), edge, layer.group(1), offset / units))
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py DEF CSV")
    pins = read_pins(sys.argv[1])
    if not pins:
        sys.exit(f"{sys.argv[1]}: no signal pins")

    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    pins.sort(key=lambda pin: (order[pin[2]], pin[4], pin[0]))
    with open(sys.argv[2], "w") as out:
        out.write("name,direction,edge,layer,offset_um\n")
        for name, direction, edge, layer, offset in pins:
            out.write(f"{name},{direction},{edge},{layer},{offset:.3f}\n")
    print(f"pin order: {len(pins)} signal pins written to {sys.argv[2]}")


main()

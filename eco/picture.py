#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("picture", os.path.join(HERE, "..", "flow", "scripts", "picture.py"))
picture = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(picture)

# ECO CELLS
# The ECO names its gates eco_line_*, and its one register keeps the name that synthesis gives it.
ECO_CELL = re.compile(r"eco_line_|u_fit\.line_loaded\$")
ECO_COLOUR = "#d62728"
BASE_COLOUR = "#c9c9c9"
MARKER = 1.6                      # um, so that a cell of a few hundred nm shows at this scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--width", type=int, default=760, help="picture width in pixels")
    parser.add_argument("-o", "--output", required=True, help="PNG file")
    arguments = parser.parse_args()

    masters = picture.read_masters(arguments.lef)
    units, die, components, pins, _ = picture.read_def(arguments.def_file)
    drawing = picture.Drawing(units)

    outline = drawing.layer(picture.INK, width=1, hollow=True)
    base_layer = drawing.layer(BASE_COLOUR, legend="cells of the 1.1 layout")
    macro_layer = drawing.layer(picture.MACRO_FILL, picture.INK, 1, legend="SRAM macros")
    eco_layer = drawing.layer(ECO_COLOUR, picture.INK, 1)
    extent_layer = drawing.layer(ECO_COLOUR, width=2, hollow=True)
    ink = drawing.layer(picture.INK)

    # CELLS
    base = db.Region()
    marked = []
    for name, master, x, y, orientation in components:
        if master not in masters:
            sys.exit(f"picture: master {master} of {name} is in no LEF given")
        width, height, cell_class = masters[master]
        if cell_class in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + drawing.um(width), y + drawing.um(height))
        if cell_class.startswith("BLOCK"):
            drawing.insert(macro_layer, box)
        elif ECO_CELL.match(name):
            marked.append(box)
        else:
            base.insert(box)
    if not marked:
        sys.exit(f"picture: no ECO cell in {arguments.def_file}")
    drawing.insert(base_layer, base.sized(picture.CLOSING).sized(-picture.CLOSING))

    # ECO CELLS AND THEIR EXTENT
    half = drawing.um(MARKER / 2)
    extent = db.Box()
    for box in marked:
        centre = box.center()
        drawing.insert(eco_layer, db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        extent += box
    drawing.insert(extent_layer, extent.enlarged(drawing.um(2.0), drawing.um(2.0)))
    drawing.legend.append((f"cells added by the ECO ({len(marked)})", eco_layer))

    # DIE, PINS AND LEGEND
    drawing.insert(outline, db.Box(*die))
    drawing.pins(ink, die, pins, picture.ENGINE_PIN_LABELS)
    drawing.draw_legend(ink, die, 3)

    height = drawing.save(arguments.output, arguments.width)
    print(f"picture: {len(marked)} ECO cells within {extent.width() / units:.1f} by {extent.height() / units:.1f} um, "
          f"{arguments.width} by {height} pixels, {arguments.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import importlib.util
import os
import struct
import sys
import zlib

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
SPEC = importlib.util.spec_from_file_location("picture", os.path.join(HERE, "..", "flow", "scripts", "picture.py"))
picture = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(picture)

# GROUPS
# By the spare region that eco_spares.tsv gives for each cell.
GROUPS = [
    ("axi", "AXI set", "#1f5fa8"),
    ("frame", "framer set", "#2e9a3a"),
    ("pass1_rotate0", "lane-0 first-pass rotator region", "#e07b00"),
]
BASE_COLOUR = "#d4d4d4"
SPARE_COLOUR = "#f4c4c4"
WIRE_COLOUR = "#000000"

# SIZES
# In um. Markers and wires are drawn at a size that shows at the picture's scale, not at their own.
MARKER = 2.2
WIRE_WIDTH = 0.35
DETAIL_MARGIN = 2.5
DETAIL_GAP = 12.0
DETAIL_WIRE_WIDTH = 0.12
SPARE_MARKER = 0.9
LEADER_WIDTH = 0.25
LABEL_PAD = 0.8

# Where each group's label stands from the group's centre in the detail, in um of the picture.
LABEL_OFFSETS = {"axi": (-8.0, -14.0), "frame": (10.0, 8.0), "pass1_rotate0": (10.0, -8.0)}


def read_used(path):
    try:
        with open(path) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        sys.exit(f"picture: cannot read {error.filename} ({error.strerror})")
    header = rows[0] if rows else []
    if not {"cell", "spare", "region"} <= set(header):
        sys.exit(f"picture: {path} has no cell, spare and region columns")
    used = {}
    for row in rows[1:]:
        record = dict(zip(header, row))
        used[record["spare"]] = (record["cell"], record["region"])
    if not used:
        sys.exit(f"picture: {path} lists no spare")
    return used


def read_touched(path):
    try:
        with open(path) as stream:
            return {line.strip() for line in stream if line.strip()}
    except OSError as error:
        sys.exit(f"picture: cannot read {error.filename} ({error.strerror})")


def route_segments(text):
    """Wire segments of a DEF net's routing as (layer, x1, y1, x2, y2), with vias and patches left out."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    segments = set()
    layer = None
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            previous = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                start, stop = sorted([previous, (x, y)])
                segments.add((layer, *start, *stop))
            previous = (x, y)
            index = end + 1
        elif token == "RECT":
            index = tokens.index(")", index) + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        else:
            index += 1
    return segments


def read_routes(path, names):
    """The wire segments of the named nets in a DEF."""
    routes = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                break
        else:
            sys.exit(f"picture: {path} has no NETS section")
        record = None
        name = None
        for line in stream:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                record = [] if name in names else None
            if record is not None:
                record.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(record)
                    routed = text.find("+ ROUTED")
                    routes[name] = route_segments(text[routed:]) if routed >= 0 else set()
                    record = None
    return routes


def wire_shapes(segments, width):
    shapes = db.Region()
    for _, x1, y1, x2, y2 in segments:
        shapes.insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], width, width // 2, width // 2).polygon())
    return shapes.merged()


def add_text_chunk(path, keyword, text):
    """Writes a tEXt chunk after the PNG header chunk."""
    with open(path, "rb") as stream:
        data = stream.read()
    body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    with open(path, "wb") as stream:
        stream.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the ECO")
    parser.add_argument("--base", required=True, metavar="DEF", help="final DEF that the ECO started from")
    parser.add_argument("--used", required=True, metavar="TSV", help="the ECO's list of the spares it used")
    parser.add_argument("--touched", required=True, metavar="FILE", help="the nets that the ECO routed, one a line")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--width", type=int, default=760, help="picture width in pixels")
    parser.add_argument("--note", default="", help="text chunk that names the generator")
    parser.add_argument("-o", "--output", required=True, help="PNG file")
    arguments = parser.parse_args()

    masters = picture.read_masters(arguments.lef)
    used = read_used(arguments.used)
    touched = read_touched(arguments.touched)
    units, die, components, pins, _ = picture.read_def(arguments.def_file)
    drawing = picture.Drawing(units)
    um = drawing.um

    # NEW WIRES
    # A segment is new when the base has no segment of the same layer and ends on that net.
    routes = read_routes(arguments.def_file, touched)
    base_routes = read_routes(arguments.base, touched)
    missing = sorted(touched - set(routes))
    if missing:
        sys.exit(f"picture: {len(missing)} touched nets are not in {arguments.def_file}, first {missing[0]}")
    new_segments = set()
    new_length = 0
    for name, segments in routes.items():
        for segment in segments - base_routes.get(name, set()):
            new_segments.add(segment)
            new_length += abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
    if not new_segments:
        sys.exit("picture: the touched nets have no wire that the base lacks")

    outline = drawing.layer(picture.INK, width=1, hollow=True)
    base_layer = drawing.layer(BASE_COLOUR, legend="cells of the 1.3 layout, kept in place")
    macro_layer = drawing.layer(picture.MACRO_FILL, picture.INK, 1, legend="SRAM macros")
    spare_layer = drawing.layer(SPARE_COLOUR)
    wire_layer = drawing.layer(WIRE_COLOUR)
    group_layers = {region: drawing.layer(colour, picture.INK, 1) for region, _, colour in GROUPS}
    frame_layer = drawing.layer(picture.INK, width=1, hollow=True)
    label_ground = drawing.layer("#ffffff", picture.INK, 1)
    ink = drawing.layer(picture.INK)

    # CELLS
    base = db.Region()
    spares = []
    chosen = collections.defaultdict(list)
    for name, master, x, y, orientation in components:
        if master not in masters:
            sys.exit(f"picture: master {master} of {name} is in no LEF given")
        width, height, cell_class = masters[master]
        if cell_class in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + um(width), y + um(height))
        if cell_class.startswith("BLOCK"):
            drawing.insert(macro_layer, box)
        elif name in used:
            chosen[used[name][1]].append(box)
        elif name.startswith("spare_"):
            spares.append(box)
        else:
            base.insert(box)
    placed = sum(len(boxes) for boxes in chosen.values())
    if placed != len(used):
        sys.exit(f"picture: {len(used) - placed} spares of {arguments.used} are not in {arguments.def_file}")
    unknown = sorted(set(chosen) - {region for region, _, _ in GROUPS})
    if unknown:
        sys.exit(f"picture: spare region {unknown[0]} has no group")
    merged_base = base.sized(picture.CLOSING).sized(-picture.CLOSING)
    drawing.insert(base_layer, merged_base)

    def marker(box, size):
        half = um(size / 2)
        centre = box.center()
        return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)

    for box in spares:
        drawing.insert(spare_layer, marker(box, SPARE_MARKER))
    drawing.insert(wire_layer, wire_shapes(new_segments, um(WIRE_WIDTH)))
    for region, boxes in chosen.items():
        for box in boxes:
            drawing.insert(group_layers[region], marker(box, MARKER))

    # DETAIL
    # The window around the change, magnified below the engine as far as the die's width or height allows.
    window = db.Box()
    for boxes in chosen.values():
        for box in boxes:
            window += box
    for _, x1, y1, x2, y2 in new_segments:
        window += db.Box(x1, y1, x2, y2)
    window = window.enlarged(um(DETAIL_MARGIN), um(DETAIL_MARGIN))
    left, bottom, right, top = die
    scale = min((right - left) / window.width(), (top - bottom) / window.height())
    detail_top = bottom - um(DETAIL_GAP)
    place = db.ICplxTrans(scale, 0, False, left - window.left * scale, detail_top - window.top * scale)
    clip = db.Region(window)
    drawing.insert(frame_layer, window)
    drawing.insert(base_layer, (merged_base & clip).transformed(place))
    macros = db.Region(drawing.top.shapes(macro_layer))
    drawing.insert(macro_layer, (macros & clip).transformed(place))
    for box in spares:
        if window.contains(box.center()):
            drawing.insert(spare_layer, box.transformed(place))
    drawing.insert(wire_layer, (wire_shapes(new_segments, um(DETAIL_WIRE_WIDTH)) & clip).transformed(place))
    for region, boxes in chosen.items():
        for box in boxes:
            drawing.insert(group_layers[region], box.transformed(place))
    detail = window.transformed(place)
    drawing.insert(frame_layer, detail)
    drawing.text(ink, f"the change magnified {scale:.1f} times, x {window.left / units:.0f} to "
                      f"{window.right / units:.0f} um, y {window.bottom / units:.0f} to {window.top / units:.0f} um",
                 db.Vector(detail.left, detail.bottom - um(1.5)), "lt")

    # GROUP LABELS
    # Each group is named beside its cells in the detail, with a leader from the label to the group.
    for region, label, _ in GROUPS:
        boxes = chosen.get(region, [])
        if not boxes:
            continue
        extent = db.Box()
        for box in boxes:
            extent += box.transformed(place)
        kinds = collections.Counter("register" if spare.endswith("_register") else "gate"
                                    for spare, (_, used_region) in used.items() if used_region == region)
        count = " and ".join(f"{kinds[kind]} {kind}{'s' if kinds[kind] > 1 else ''}"
                             for kind in ("gate", "register") if kinds[kind])
        text = f"{label}, {count}"
        offset = db.Vector(*(um(value) for value in LABEL_OFFSETS[region]))
        edge = extent.center()
        anchor = edge + offset
        align = ("l" if offset.x > 0 else "r" if offset.x < 0 else "c") + ("b" if offset.y > 0 else "t")
        drawing.insert(ink, db.Path([edge, anchor], um(LEADER_WIDTH)).polygon())
        words = picture.text_region(text, picture.TEXT_SIZE, drawing.layout.dbu, db.Vector(anchor), align)
        drawing.insert(label_ground, words.bbox().enlarged(um(LABEL_PAD), um(LABEL_PAD)))
        drawing.insert(ink, words)
        drawing.legend.append((text, group_layers[region]))
    drawing.legend.append((f"wires that the ECO added ({new_length / units:.0f} um)", wire_layer))
    drawing.legend.append((f"spares left ({len(spares)})", spare_layer))

    # DIE, PINS AND LEGEND
    drawing.insert(outline, db.Box(*die))
    drawing.pins(ink, die, pins, picture.ENGINE_PIN_LABELS)
    drawing.draw_legend(ink, (left, detail.bottom - um(3.0), right, top), 1)

    height = drawing.save(arguments.output, arguments.width)
    if arguments.note:
        add_text_chunk(arguments.output, "Comment", arguments.note)
    counts = ", ".join(f"{region} {len(boxes)}" for region, boxes in chosen.items())
    print(f"picture: {placed} spares used ({counts}), {len(spares)} left, {len(new_segments)} new wire segments of "
          f"{new_length / units:.1f} um on {len(routes)} nets, {arguments.width} by {height} pixels, "
          f"{arguments.output}")


if __name__ == "__main__":
    main()

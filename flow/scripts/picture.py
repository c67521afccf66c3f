#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ENGINE COLOURS
# The first pattern that matches an instance name sets its colour. Names are matched after the DEF's
# escapes are removed.
ENGINE_GROUPS = [
    ("spare cells", "#e31a1c", r"spare_"),
    ("first-pass demappers", "#1f5fa8", r"g_pass1\[\d+\]\.u_pass1_demap\."),
    ("first-pass rotators", "#7fb2e5", r"g_pass1\[\d+\]\.u_pass1_rotate\."),
    ("error units", "#2bb3b3", r"g_pass1\[\d+\]\.u_error\."),
    ("accumulators", "#b5b52a", r"u_accum\."),
    ("fitter", "#2e9a3a", r"u_fit\."),
    ("line generators", "#8c62c0", r"u_line\d+\."),
    ("second-pass rotators", "#f5b066", r"g_pass2\[\d+\]\.u_pass2_rotate\."),
    ("second-pass demappers, LLR out", "#d9661a", r"g_pass2\[\d+\]\.u_pass2_demap\.|u_llr_out\."),
    ("framing and pilot unit", "#d65f9e", r"u_frame\.|u_pilot\."),
    ("scheduler, bank reads, AXI, control", "#8a5a44",
     r"u_sched\.|u_bank_read\.|g_bank\[\d+\]\.u_bank_[ab]\.|u_axi\.|u_ts\.|u_(core|axi)_reset\.|u_gate_\w+\.|_\d+_$"),
]
ENGINE_NEUTRAL = ("clock tree, repair and port buffers", "#c4c4c4")
ENGINE_PIN_LABELS = [("sym", "sym_"), ("llr", "llr_"), ("s_axi", "s_axi_"), ("m_axi", "m_axi_"),
                     ("ts_in", "ts_in_"), ("ts_out", "ts_out_"), ("scan", "scan_")]
MACRO_NAME = re.compile(r"g_bank\[(\d+)\]\.u_bank_([ab])\.")
MACRO_FILL = "#3a3a3a"

# PAIR COLOURS
PAIR_PIN_LABELS = [("c0 sym", "c0_sym_"), ("c1 sym", "c1_sym_"), ("c0 llr", "c0_llr_"), ("c1 llr", "c1_llr_"),
                   ("s_axi", "s_axi_"), ("m_axi", "m_axi_"), ("ts_in", "ts_in_"), ("ts_out", "ts_out_")]
PAIR_GRID_LAYERS = [("M7", "#ede7d5"), ("M8", "#dce7f2"), ("M9", "#eadff0")]
ENGINE_FILL = "#f7f5ef"
PORT_NETS = "#1f5fa8"
LINK_NETS = "#2e9a3a"
CLOCK_NETS = "#d62728"
INK = "#000000"

# SIZES
# In um, but CLOSING in DEF units. Cells of one unit closer than twice CLOSING are drawn as one area, so
# that the gaps left for fill do not stripe the picture.
PIN_TICK = 1.6
PIN_TICK_WIDTH = 0.2
TEXT_SIZE = 3.4
MARGIN = 7.0
LEGEND_ROW = 5.0
CLOSING = 200


def read_masters(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    name = fields[1]
                    masters[name] = [0.0, 0.0, ""]
                elif name and fields[0] == "SIZE" and len(fields) >= 4:
                    masters[name][0:2] = [float(fields[1]), float(fields[3])]
                elif name and fields[0] == "CLASS":
                    masters[name][2] = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "END" and fields[1:] == [name]:
                    name = None
    return masters


def def_records(stream, section):
    record = ""
    for line in stream:
        if line.startswith(f"END {section}"):
            return
        record += line
        if record.rstrip().endswith(";"):
            yield record
            record = ""
    sys.exit(f"picture: the DEF ends inside {section}")


def read_def(path, with_nets=False):
    units = None
    die = None
    components = []
    pins = []
    nets = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS"):
                for record in def_records(stream, "COMPONENTS"):
                    fields = record.split()
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", record)
                    if fields[0] != "-" or not place:
                        sys.exit(f"picture: unplaced or unparsed component {' '.join(fields[:3])}")
                    components.append((fields[1].replace("\\", ""), fields[2], int(place.group(1)),
                                       int(place.group(2)), place.group(3)))
            elif line.startswith("PINS"):
                for record in def_records(stream, "PINS"):
                    if re.search(r"\+ USE (POWER|GROUND)", record):
                        continue
                    name = re.search(r"^\s*- (\S+)", record)
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                    if not (name and place):
                        sys.exit(f"picture: pin record without a name or location: {record.strip()[:80]}")
                    pins.append((name.group(1), int(place.group(1)), int(place.group(2))))
            elif line.startswith("NETS") and with_nets:
                for record in def_records(stream, "NETS"):
                    header = record.split("+", 1)[0]
                    name = header.split()[1]
                    instances = set(re.findall(r"\( (\S+) \S+ \)", header))
                    clock = "+ USE CLOCK" in record
                    nets[name.replace("\\", "")] = (instances, clock)
            elif line.startswith("NETS") or (line.startswith("SPECIALNETS") and not with_nets):
                break
    if units is None or die is None or not components or not pins:
        sys.exit(f"picture: {path} has no units, die area, components or pins")
    return units, die, components, pins, nets


def text_region(label, size, dbu, anchor, align, rotated=False):
    """Outlines of label, placed at anchor by align (one of l, c, r and one of b, c, t)."""
    font = db.TextGenerator.default_generator()
    region = font.text(label, dbu, size / font.dheight())
    width = region.bbox().right
    height = round(0.7 * size / dbu)
    x = {"l": 0, "c": width // 2, "r": width}[align[0]]
    y = {"b": 0, "c": height // 2, "t": height}[align[1]]
    region.move(-x, -y)
    if rotated:
        region.transform(db.Trans.R90)
    return region.moved(anchor)


class Drawing:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.units = units
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.legend = []

    def um(self, value):
        return round(value * self.units)

    def layer(self, colour, frame=None, width=0, hollow=False, legend=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, frame or colour, width, hollow))
        if legend:
            self.legend.append((legend, index))
        return index

    def insert(self, layer, shapes):
        self.top.shapes(layer).insert(shapes)

    def text(self, layer, label, anchor, align, rotated=False):
        self.insert(layer, text_region(label, TEXT_SIZE, self.layout.dbu, anchor, align, rotated))

    def pins(self, layer, die, pins, labels):
        """A tick outside the die edge for each pin, and a label at the middle of each named group."""
        left, bottom, right, top = die
        tick = self.um(PIN_TICK)
        half = self.um(PIN_TICK_WIDTH / 2)
        groups = {}
        for name, x, y in pins:
            gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
            edge = min(gaps, key=gaps.get)
            if edge == "west":
                self.insert(layer, db.Box(left - tick, y - half, left, y + half))
            elif edge == "east":
                self.insert(layer, db.Box(right, y - half, right + tick, y + half))
            elif edge == "south":
                self.insert(layer, db.Box(x - half, bottom - tick, x + half, bottom))
            else:
                self.insert(layer, db.Box(x - half, top, x + half, top + tick))
            label = next((label for label, prefix in labels if name.startswith(prefix)), None)
            if label:
                groups.setdefault((edge, label), []).append(y if edge in ("west", "east") else x)

        # West and east labels read along their edge, so they need little margin.
        gap = tick + self.um(0.6)
        for (edge, label), offsets in groups.items():
            middle = (min(offsets) + max(offsets)) // 2
            if edge == "west":
                self.text(layer, label, db.Vector(left - gap, middle), "cb", True)
            elif edge == "east":
                self.text(layer, label, db.Vector(right + gap, middle), "ct", True)
            elif edge == "south":
                self.text(layer, label, db.Vector(middle, bottom - gap), "ct")
            else:
                self.text(layer, label, db.Vector(middle, top + gap), "cb")

    def draw_legend(self, text_layer, die, columns):
        left, bottom, right, _ = die
        rows = (len(self.legend) + columns - 1) // columns
        column_pitch = (right - left) // columns
        legend_top = bottom - self.um(MARGIN + 4.0)
        swatch = self.um(TEXT_SIZE)
        for number, (label, layer) in enumerate(self.legend):
            column, row = divmod(number, rows)
            x = left + column * column_pitch
            y = legend_top - row * self.um(LEGEND_ROW)
            self.insert(layer, db.Box(x, y - swatch, x + 2 * swatch, y))
            self.text(text_layer, label, db.Vector(x + 2 * swatch + swatch // 2, y - swatch // 2), "lc")

    def save(self, path, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()

        # Layers later in the list are drawn over earlier ones.
        for index, colour, frame, line_width, hollow in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)

        picture = self.top.bbox().enlarged(self.um(MARGIN / 2), self.um(MARGIN / 2))
        height = round(width * picture.height() / picture.width())
        view.save_image_with_options(path, width, height, 0, 0, 0, picture.to_dtype(self.layout.dbu), False)
        return height


def engine(arguments):
    masters = read_masters(arguments.lef)
    units, die, components, pins, _ = read_def(arguments.def_file)
    drawing = Drawing(units)

    outline = drawing.layer(INK, width=1, hollow=True)
    labels = [label for label, _, _ in ENGINE_GROUPS] + [ENGINE_NEUTRAL[0]]
    colours = [colour for _, colour, _ in ENGINE_GROUPS] + [ENGINE_NEUTRAL[1]]
    unit_layers = [drawing.layer(colour, legend=label) for label, colour in zip(labels, colours)]
    macro_layer = drawing.layer(MACRO_FILL, INK, 1, legend="SRAM macros, A and B of banks 0 to 3")
    macro_text = drawing.layer("#ffffff")
    ink = drawing.layer(INK)

    # CELLS BY UNIT
    patterns = [re.compile(pattern) for _, _, pattern in ENGINE_GROUPS]
    regions = [db.Region() for _ in unit_layers]
    macros = 0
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
            macros += 1
            drawing.insert(macro_layer, box)
            found = MACRO_NAME.match(name)
            if found:
                drawing.text(macro_text, f"{found.group(2).upper()}{found.group(1)}", box.center(), "cc")
            continue
        index = next((number for number, pattern in enumerate(patterns) if pattern.match(name)), len(patterns))
        regions[index].insert(box)
    for layer, region in zip(unit_layers, regions):
        drawing.insert(layer, region.sized(CLOSING).sized(-CLOSING))

    # DIE, PINS AND LEGEND
    drawing.insert(outline, db.Box(*die))
    drawing.pins(ink, die, pins, ENGINE_PIN_LABELS)
    drawing.draw_legend(ink, die, 2)

    height = drawing.save(arguments.output, arguments.width)
    print(f"picture: {len(components)} instances, {macros} macros, {len(pins)} signal pins, "
          f"{arguments.width} by {height} pixels, {arguments.output}")


def engine_pin_tick(drawing, pin, engine_outlines):
    """A tick from an engine's pin into that engine, as wide as a die pin's tick."""
    outline = next(polygon.bbox() for polygon in engine_outlines if polygon.bbox().contains(pin.center()))
    tick = drawing.um(PIN_TICK)
    half = drawing.um(PIN_TICK_WIDTH / 2)
    x, y = pin.center().x, pin.center().y
    gaps = {"west": x - outline.left, "east": outline.right - x, "south": y - outline.bottom,
            "north": outline.top - y}
    edge = min(gaps, key=gaps.get)
    if edge == "west":
        return db.Box(outline.left, y - half, outline.left + tick, y + half)
    if edge == "east":
        return db.Box(outline.right - tick, y - half, outline.right, y + half)
    if edge == "south":
        return db.Box(x - half, outline.bottom, x + half, outline.bottom + tick)
    return db.Box(x - half, outline.top - tick, x + half, outline.top)


def pair(arguments):
    masters = read_masters(arguments.lef)
    units, die, components, pins, nets = read_def(arguments.def_file, with_nets=True)
    drawing = Drawing(units)

    # The router's wires and the supply straps are read by the layout viewer's own DEF reader, with the
    # net name on every shape so that links, clocks and port nets can be told apart.
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [arguments.tech_lef] + arguments.lef
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.net_property_name = "net"
    config.produce_via_geometry = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_cell_outlines = False
    config.routing_suffix = ""
    config.routing_datatype = 0
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 5
    config.pins_suffix = ".PIN"
    config.pins_datatype = 2
    config.lef_pins_suffix = ".PIN"
    config.lef_pins_datatype = 2
    source = db.Layout()
    source.read(arguments.def_file, options)
    source_top = source.top_cell()

    grid_layers = [drawing.layer(colour) for _, colour in PAIR_GRID_LAYERS]
    engine_fill = drawing.layer(ENGINE_FILL)
    grid_over = [drawing.layer(colour) for _, colour in PAIR_GRID_LAYERS]
    port_layer = drawing.layer(PORT_NETS, legend="port nets")
    clock_layer = drawing.layer(CLOCK_NETS, legend="clock nets")
    engine_frame = drawing.layer(INK, width=1, hollow=True)
    ink = drawing.layer(INK)
    link_layer = drawing.layer(LINK_NETS, legend="links between the copies")
    drawing.legend.insert(0, (f"chip grid, {', '.join(name for name, _ in PAIR_GRID_LAYERS)}", grid_over[1]))
    drawing.legend.insert(0, ("engine copies, pins in black", engine_frame))

    # GRID
    # The straps over the engines are drawn on top of them and the rest below, so the outlines stay clear.
    engine_boxes = db.Region()
    for name, master, x, y, orientation in components:
        if master not in masters:
            sys.exit(f"picture: master {master} of {name} is in no LEF given")
        width, height, cell_class = masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + drawing.um(width), y + drawing.um(height))
        if cell_class.startswith("BLOCK"):
            engine_boxes.insert(box)
            drawing.insert(engine_fill, box)
            drawing.insert(engine_frame, box)
            drawing.text(ink, name, box.center(), "cc")
    if engine_boxes.is_empty():
        sys.exit("picture: no engine block in the pair's DEF")
    for (layer_name, _), below, over in zip(PAIR_GRID_LAYERS, grid_layers, grid_over):
        straps = db.Region()
        for index in source.layer_indexes():
            if source.get_info(index).name == f"{layer_name}.SPNET":
                straps.insert(source_top.begin_shapes_rec(index))
        drawing.insert(below, straps)
        drawing.insert(over, straps & engine_boxes)

    # NETS
    # The links join abutting pins and are only a few hundred nanometres long, so they are drawn grown.
    # An engine's supply pins are long M7 straps and are left out by their size.
    engine_list = list(engine_boxes.each())
    engine_pins = 0
    routed = {"port": db.Region(), "link": db.Region(), "clock": db.Region()}
    engines = {name for name, master, *_ in components if masters[master][2].startswith("BLOCK")}
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name.endswith(".PIN"):
            shapes = db.Region(source_top.begin_shapes_rec(index)) & engine_boxes
            for pin in shapes.with_bbox_max(0, drawing.um(2.0), False).each():
                drawing.insert(ink, engine_pin_tick(drawing, pin.bbox(), engine_list))
                engine_pins += 1
            continue
        if not re.fullmatch(r"M\d+", info.name or ""):
            continue
        shapes = source_top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            net = shape.property("net")
            if net not in nets:
                sys.exit(f"picture: a wire on {info.name} belongs to no net of the DEF ({net})")
            instances, clock = nets[net]
            kind = "clock" if clock else "link" if len(instances) > 1 and instances <= engines else "port"
            routed[kind].insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()
    if engine_pins == 0:
        sys.exit("picture: the engines show no signal pins, so the engine LEF was not read")
    drawing.insert(port_layer, routed["port"].sized(drawing.um(0.1)))
    drawing.insert(link_layer, routed["link"].sized(drawing.um(0.6)))
    drawing.insert(clock_layer, routed["clock"].sized(drawing.um(0.1)))

    # DIE, PINS AND LEGEND
    drawing.insert(engine_frame, db.Box(*die))
    drawing.pins(ink, die, pins, PAIR_PIN_LABELS)
    drawing.draw_legend(ink, die, 2)

    height = drawing.save(arguments.output, arguments.width)
    counts = ", ".join(f"{len(region)} {kind} shapes" for kind, region in routed.items())
    print(f"picture: {len(engines)} engines with {engine_pins} pins, {len(pins)} signal pins, {counts}, "
          f"{arguments.width} by {height} pixels, {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    levels = parser.add_subparsers(dest="level", required=True)
    for level in ("engine", "pair"):
        command = levels.add_parser(level)
        command.add_argument("def_file", metavar="DEF")
        command.add_argument("--lef", action="append", required=True, help="cell or block LEF, once a file")
        command.add_argument("--width", type=int, default=760, help="picture width in pixels")
        command.add_argument("-o", "--output", required=True, help="PNG file")
        if level == "pair":
            command.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    try:
        engine(arguments) if arguments.level == "engine" else pair(arguments)
    except OSError as error:
        sys.exit(f"picture: cannot read {error.filename} ({error.strerror})")


if __name__ == "__main__":
    main()

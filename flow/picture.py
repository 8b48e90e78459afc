#!/usr/bin/env python3
"""Floorplan picture of the final layout, drawn for the README at about 400 pixels wide."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_LABELS = [
    (r"g_bank\[(\d+)\]\.u_bank\.u_ram_(lo|hi)$", "bank {0} {1}"),
    (r"u_staging\.u_ram_(lo|hi)$", "staging {0}"),
    (r"u_shadow_ram\.u_ram$", "shadow"),
    (r"u_tag_state\.u_ram$", "tag state"),
]

PIN_GROUPS = [
    ("host rx", r"host_rx_"),
    ("host tx", r"host_tx_"),
    ("AHB, scan", r"(ahb_|hclk$|hresetn$|clk_core$|core_rst_n$|scan_)"),
    ("lanes", r"(rx_|tx_|clk_link$|link_rst_n$)"),
]

BACKGROUND = 0x101317
ROUTING = 0x2a2f36
DIE_EDGE = 0x737b86
MACRO = 0xff9f1c
BAND = 0x4f9dff
PIN = 0x7ddc6f
LABEL = 0xf2f2f2
SPARE = 0xff4fd8


class PictureError(Exception):
    pass


def mix(colour, weight, base):
    """colour laid over base at the given opacity"""
    result = 0
    for shift in (16, 8, 0):
        top = (colour >> shift) & 0xff
        bottom = (base >> shift) & 0xff
        result |= round(bottom + weight * (top - bottom)) << shift
    return result


# DEF and LEF

def statements(lines):
    """statements of one DEF section, each a list of tokens, up to its END line"""
    tokens = []
    for line in lines:
        words = line.split()
        if words[:1] == ["END"]:
            return
        for word in words:
            if word == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(word)


def coordinates(tokens):
    found = []
    for index, token in enumerate(tokens[:-3]):
        if token == "(" and tokens[index + 3] == ")":
            found.append((float(tokens[index + 1]), float(tokens[index + 2])))
    return found


def placement(tokens, units):
    for index, token in enumerate(tokens):
        if token in ("FIXED", "PLACED", "COVER"):
            x, y = coordinates(tokens[index + 1:index + 5])[0]
            return x / units, y / units, tokens[index + 5]
    return None


def read_def(path, macro_sizes, band_layer):
    units = die = None
    macros, bands, pins = [], [], []
    spares = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                (x0, y0), (x1, y1) = coordinates(words)[:2]
                die = db.DBox(x0 / units, y0 / units, x1 / units, y1 / units)
            elif words[:1] == ["COMPONENTS"]:
                for tokens in statements(lines):
                    group = re.match(r"(spare_\d+_\d+)_", tokens[1]) if tokens[0] == "-" else None
                    if group:
                        x, y, _ = placement(tokens, units)
                        spares.setdefault(group.group(1), []).append((x, y))
                    if tokens[0] == "-" and tokens[2] in macro_sizes:
                        x, y, orient = placement(tokens, units)
                        width, height = macro_sizes[tokens[2]]
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        macros.append((tokens[1].replace("\\", ""), db.DBox(x, y, x + width, y + height)))
            elif words[:1] == ["PINS"]:
                for tokens in statements(lines):
                    if tokens[0] != "-" or "SPECIAL" in tokens:
                        continue
                    where = placement(tokens, units)
                    if where is None:
                        raise PictureError(f"{path}: pin {tokens[1]} is not placed")
                    pins.append((tokens[1].replace("\\", ""), db.DPoint(where[0], where[1])))
            elif words[:1] == ["BLOCKAGES"]:
                for tokens in statements(lines):
                    if tokens[:3] == ["-", "LAYER", band_layer] and "RECT" in tokens:
                        corners = coordinates(tokens)
                        for (x0, y0), (x1, y1) in zip(corners[0::2], corners[1::2]):
                            bands.append(db.DBox(x0 / units, y0 / units, x1 / units, y1 / units))
            elif words[:1] in (["SPECIALNETS"], ["NETS"]):
                break

    if die is None:
        raise PictureError(f"{path}: no DIEAREA")
    if not macros:
        raise PictureError(f"{path}: no macros ({', '.join(sorted(macro_sizes))}) in COMPONENTS")
    if not bands:
        raise PictureError(f"{path}: no {band_layer} routing blockages in BLOCKAGES")
    if not pins:
        raise PictureError(f"{path}: no signal pins in PINS")
    return die, macros, bands, pins, spares


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = size = None
        block = False
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["PROPERTYDEFINITIONS"]:
                    for skipped in lines:
                        if skipped.split()[:2] == ["END", "PROPERTYDEFINITIONS"]:
                            break
                elif words[:1] == ["MACRO"]:
                    name, size, block = words[1], None, False
                elif name and words[:1] == ["SIZE"]:
                    size = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif name and words == ["END", name]:
                    if block and size:
                        sizes[name] = size
                    name = None
    if not sizes:
        raise PictureError("no CLASS BLOCK macro with a SIZE in " + " ".join(paths))
    return sizes


def routing_layers(layer_file, names):
    """GDS layer/datatype of each named layer's drawing, from the kit's layer properties"""
    found = {}
    with open(layer_file) as text:
        for title, source in re.findall(r"<name>([^<]*)</name>.*?<source>([^<]*)</source>", text.read(), re.S):
            words = title.split()
            if len(words) >= 2 and words[-1] == "drawing" and words[-2] in names:
                found[words[-2]] = source.split("@")[0]
    missing = [name for name in names if name not in found]
    if missing:
        raise PictureError(f"{layer_file}: no drawing layer for {' '.join(missing)}")
    return set(found.values())


# Grouping

def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = re.search(pattern, name)
        if match:
            return label.format(*match.groups())
    return name.split(".")[-2] if "." in name else name


def group_pins(pins):
    groups = {label: [] for label, _ in PIN_GROUPS}
    others = []
    for name, point in pins:
        label = next((label for label, pattern in PIN_GROUPS if re.match(pattern, name)), None)
        (groups[label] if label else others).append(point)
        if not label:
            print(f"picture: pin {name} is in no group and gets no label", file=sys.stderr)
    for label, members in groups.items():
        if not members:
            raise PictureError(f"no pins for '{label}'")
    return groups, others


def side_of(point, die):
    distances = {
        "west": point.x - die.left,
        "east": die.right - point.x,
        "south": point.y - die.bottom,
        "north": die.top - point.y,
    }
    return min(distances, key=distances.get)


# Drawing

def outside(die, side, low, high, near, far):
    """strip along one side of the die, from low to high along it and near to far out of it"""
    if side == "west":
        return db.DBox(die.left - far, low, die.left - near, high)
    if side == "east":
        return db.DBox(die.right + near, low, die.right + far, high)
    if side == "north":
        return db.DBox(low, die.top + near, high, die.top + far)
    return db.DBox(low, die.bottom - far, high, die.bottom - near)


class Canvas:
    """layers added to the layout's top cell, listed in drawing order, sized in pixels"""

    def __init__(self, layout, cell, pixel):
        self.layout = layout
        self.cell = cell
        self.pixel = pixel
        self.layers = []
        self.font = db.TextGenerator.default_generator()
        self.cap_height = self.font.text("X", layout.dbu, 1.0).bbox().height() * layout.dbu

    def layer(self, colour):
        number = 1000 + len(self.layers)
        self.layers.append((number, colour))
        return self.cell.shapes(self.layout.layer(db.LayerInfo(number, 0)))

    def box(self, box):
        return db.Box(box * (1 / self.layout.dbu))

    def ring(self, box, pixels):
        width = round(pixels * self.pixel / self.layout.dbu)
        outer = self.box(box)
        return db.Region(outer) - db.Region(outer.enlarged(-width, -width))

    def hatch(self, box, pitch, pixels):
        """stripes at 45 degrees, clipped to box"""
        outer = self.box(box)
        pitch = round(pitch * self.pixel / self.layout.dbu)
        width = round(pixels * self.pixel / self.layout.dbu)
        span = outer.width() + outer.height()
        stripes = db.Region()
        for x in range(outer.left - outer.height(), outer.right, pitch):
            stripes.insert(db.Polygon([
                db.Point(x, outer.bottom), db.Point(x + width, outer.bottom),
                db.Point(x + width + span, outer.bottom + span), db.Point(x + span, outer.bottom + span),
            ]))
        return stripes & db.Region(outer)

    def text(self, string, pixels, centre, vertical=False):
        """capitals of the given height in pixels, centred on a point in microns"""
        glyphs = self.font.text(string.upper(), self.layout.dbu, pixels * self.pixel / self.cap_height)
        if vertical:
            glyphs.transform(db.Trans(db.Trans.R90))
        middle = glyphs.bbox().center()
        target = self.box(db.DBox(centre, centre)).center()
        return glyphs.moved(target.x - middle.x, target.y - middle.y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the same layout as DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF, for their sizes")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--routing", nargs="+", default=["M2", "M3", "M4", "M5", "M6", "M7",
                                                         "V1", "V2", "V3", "V4", "V5", "V6"],
                        help="signal routing layers, drawn dimmed")
    parser.add_argument("--band-layer", default="M7", help="layer of the reserved routing bands")
    parser.add_argument("--width", type=int, default=400, help="pixels")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    for path in [arguments.gds, arguments.def_file, arguments.layers, *arguments.lef]:
        if not os.path.isfile(path):
            raise PictureError(f"missing input {path}")
    macro_sizes = read_macro_sizes(arguments.lef)
    die, macros, bands, pins, spares = read_def(arguments.def_file, macro_sizes, arguments.band_layer)
    groups, others = group_pins(pins)
    routing = routing_layers(arguments.layers, arguments.routing)

    view = lay.LayoutView(editable=True)
    view.load_layout(arguments.gds)
    view.max_hier_levels = 1
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    cellview = view.active_cellview()
    layout = cellview.layout()
    top = cellview.cell

    # Macro instances: checked against the DEF, then removed
    # The macros' GDS cells are empty, and KLayout labels an empty cell with its name.
    placed = [instance for instance in top.each_inst() if instance.cell.name in macro_sizes]
    if len(placed) != len(macros):
        raise PictureError(f"{arguments.gds} places {len(placed)} macros, {arguments.def_file} {len(macros)}")
    for instance in placed:
        instance.delete()

    # Frame in microns, with room for pin labels, title and legend
    pixel = die.width() / (arguments.width - 2 * 24)
    frame = db.DBox(die.left - 24 * pixel, die.bottom - 22 * pixel, die.right + 24 * pixel, die.top + 36 * pixel)
    height = round(frame.height() / pixel)
    canvas = Canvas(layout, top, pixel)
    label_size = 9

    # Bands and macros
    band_fill = canvas.layer(mix(BAND, 0.16, ROUTING))
    macro_fill = canvas.layer(mix(MACRO, 0.24, ROUTING))
    band_lines = canvas.layer(mix(BAND, 0.8, ROUTING))
    die_edge = canvas.layer(DIE_EDGE)
    macro_edge = canvas.layer(MACRO)
    for band in bands:
        band_fill.insert(canvas.box(band))
        band_lines.insert(canvas.hatch(band, 7, 1.2))
        band_lines.insert(canvas.ring(band, 1))
    for _, box in macros:
        macro_fill.insert(canvas.box(box))
        macro_edge.insert(canvas.ring(box, 2))
    die_edge.insert(canvas.ring(die, 1))

    # Spare groups, a dot at each group's centre
    spare_marks = canvas.layer(SPARE)
    for places in spares.values():
        x = sum(point[0] for point in places) / len(places)
        y = sum(point[1] for point in places) / len(places)
        spare_marks.insert(canvas.box(db.DBox(x - 1.5 * pixel, y - 1.5 * pixel, x + 1.5 * pixel, y + 1.5 * pixel)))

    # Pins: a tick for each, and a bar along each group's span
    pin_marks = canvas.layer(PIN)
    other_marks = canvas.layer(DIE_EDGE)
    tick = (pixel, 5 * pixel)
    bar = (7 * pixel, 8 * pixel)
    spans = {}
    for label, members in list(groups.items()) + [(None, others)]:
        for pin in members:
            side = side_of(pin, die)
            along = pin.y if side in ("west", "east") else pin.x
            mark = outside(die, side, along - 0.4 * pixel, along + 0.4 * pixel, *tick)
            (pin_marks if label else other_marks).insert(canvas.box(mark))
            if label:
                low, high, _ = spans.get(label, (along, along, side))
                spans[label] = (min(low, along), max(high, along), side)
    for low, high, side in spans.values():
        if high - low > 4 * pixel:
            pin_marks.insert(canvas.box(outside(die, side, low + 1.5 * pixel, high - 1.5 * pixel, *bar)))

    # Labels
    backing = canvas.layer(BACKGROUND)
    macro_text = canvas.layer(LABEL)
    pin_text = canvas.layer(PIN)
    legend_text = canvas.layer(DIE_EDGE)
    for name, box in macros:
        label = macro_label(name)
        glyphs = canvas.text(label, label_size, box.center(), vertical=box.height() > box.width())
        room = canvas.box(box.enlarged(-3 * pixel, -3 * pixel))
        if not (room.contains(glyphs.bbox().p1) and room.contains(glyphs.bbox().p2)):
            # No room inside: to the right, on a patch of background
            glyphs = canvas.text(label, label_size, db.DPoint(box.right, box.center().y))
            glyphs.move(glyphs.bbox().width() // 2 + round(4 * pixel / layout.dbu), 0)
            margin = round(2 * pixel / layout.dbu)
            backing.insert(glyphs.bbox().enlarged(margin, margin))
        macro_text.insert(glyphs)
    for label, (low, high, side) in spans.items():
        place = outside(die, side, low, high, bar[1] + 3 * pixel, bar[1] + (3 + label_size) * pixel)
        pin_text.insert(canvas.text(label, label_size, place.center(), vertical=side in ("west", "east")))

    # Title and legend
    title = canvas.text(f"perentie_psa  {die.width():.3f} x {die.height():.3f} um", label_size,
                        db.DPoint(die.center().x, frame.top - 8 * pixel))
    legend_text.insert(title.moved(canvas.box(die).right - title.bbox().right, 0))
    legend_y = die.bottom - 13 * pixel
    x = die.left
    entries = ["macro", f"{arguments.band_layer} band", "pins"] + (["spares"] if spares else [])
    for entry in entries:
        swatch = db.DBox(x, legend_y - 4.5 * pixel, x + 9 * pixel, legend_y + 4.5 * pixel)
        if entry == "macro":
            macro_fill.insert(canvas.box(swatch))
            macro_edge.insert(canvas.ring(swatch, 2))
        elif entry == "pins":
            pin_marks.insert(canvas.box(swatch))
        elif entry == "spares":
            spare_marks.insert(canvas.box(swatch.enlarged(-2.5 * pixel, -2.5 * pixel)))
        else:
            band_fill.insert(canvas.box(swatch))
            band_lines.insert(canvas.hatch(swatch, 4, 1.2))
        glyphs = canvas.text(entry, label_size, db.DPoint(x, legend_y))
        glyphs.move(canvas.box(swatch).right + round(4 * pixel / layout.dbu) - glyphs.bbox().left, 0)
        legend_text.insert(glyphs)
        x = glyphs.bbox().right * layout.dbu + 12 * pixel

    # Routing in one dim grey, the added layers over it
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = properties.source.split("@")[0] in routing
        properties.fill_color = properties.frame_color = ROUTING
        properties.dither_pattern = 0
        layer.next()
    for number, colour in canvas.layers:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    view.save_image_with_options(arguments.output, arguments.width, height, oversampling=3, target=frame)
    print(f"picture: {arguments.output}, {arguments.width} x {height} pixels, {len(macros)} macros, "
          f"{len(bands)} {arguments.band_layer} bands, {len(pins)} pins, {len(spares)} spare groups")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PictureError as error:
        print(f"picture: {error}", file=sys.stderr)
        sys.exit(1)

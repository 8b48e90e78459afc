#!/usr/bin/env python3
"""PNG of the final layout, drawn from its GDS with the kit's layer colours."""
import argparse
import sys

import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--width", type=int, default=600, help="pixels")
    parser.add_argument("--shown", nargs="+", default=["40:#c04040", "50:#4060d0", "60:#40b040", "70:#d0c040"],
                        help="GDS layers drawn, each with its colour")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds)
    view.load_layer_props(arguments.layers)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier_levels = 1

    # Upper signal layers only: the cells' own layers and the straps would hide the wiring.
    shown = dict(entry.split(":") for entry in arguments.shown)
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        number, datatype = properties.source.split("@")[0].split("/")
        properties.visible = number in shown and datatype == "0"
        if properties.visible:
            colour = int(shown[number][1:], 16)
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
        layer.next()
    box = view.active_cellview().cell.dbbox()
    height = round(arguments.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(arguments.output, arguments.width, height)
    print(f"picture: {arguments.output}, {arguments.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())

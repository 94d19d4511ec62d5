#!/usr/bin/env python3
"""Layout picture of a stage DEF, for the README and runs/."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# pale tints, so that the placement stays readable through the wiring
WIRE_COLORS = {
    "M1": 0xC8C8E6,
    "M2": 0xB4D2F0,
    "M3": 0xF0C8B4,
    "M4": 0xB4E6C8,
    "M5": 0xE6B4DC,
    "M6": 0xF0E1A0,
    "M7": 0xA0E1E6,
}


def lef_macros(lef_files):
    cells = set()
    blocks = set()
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    cells.add(macro)
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return cells, blocks


def read_def(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = lef_files
    # The kit's macros name a FOREIGN layout, which would leave them as empty ghost cells
    # without this.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def layer_node(source, frame, fill=None, width=1, dither=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = frame
    node.fill_color = frame if fill is None else fill
    node.dither_pattern = dither
    node.width = width
    return node


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=500)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.lef)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"image: {arguments.def_file} holds no design")
    outline_layer = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline_layer is None or top.shapes(outline_layer).is_empty():
        sys.exit(f"image: {arguments.def_file} has no die area")
    die = top.dbbox_per_layer(outline_layer)

    # cell, macro and die frames
    # The viewer draws nothing below the top cell here, so every placed cell is copied up as a box.
    cells, blocks = lef_macros(arguments.lef)
    cell_layer = layout.layer(db.LayerInfo("CELL"))
    macro_layer = layout.layer(db.LayerInfo("MACRO"))
    die_layer = layout.layer(db.LayerInfo("DIE"))
    cell_count = 0
    macro_count = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name in blocks:
            top.shapes(macro_layer).insert(instance.bbox())
            macro_count += 1
        elif name in cells:
            top.shapes(cell_layer).insert(instance.bbox())
            cell_count += 1
    top.shapes(die_layer).insert(top.bbox_per_layer(outline_layer))

    wire_layers = []
    for info in layout.layer_infos():
        name = info.name
        if name in SIGNAL_LAYERS and not top.bbox_per_layer(layout.layer(info)).empty():
            wire_layers.append(name)

    # view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    # Layers are listed bottom first, so the frames are drawn over the wiring.
    for name in SIGNAL_LAYERS:
        if name in wire_layers:
            view.insert_layer(view.end_layers(), layer_node(name, WIRE_COLORS[name], dither=0))
    view.insert_layer(view.end_layers(), layer_node("CELL", 0xB8B8B8, dither=1))
    view.insert_layer(view.end_layers(), layer_node("MACRO", 0x1F4E8C, fill=0x9FC0E8, width=2, dither=0))
    view.insert_layer(view.end_layers(), layer_node("DIE", 0x202020, width=2, dither=1))
    view.max_hier_levels = 1

    height = round(arguments.width * die.height() / die.width())
    margin = 0.01 * die.width()
    view.save_image_with_options(arguments.output, arguments.width, height, 0, 1, 0,
                                 die.enlarged(margin, margin), False)
    print(f"image: {arguments.output} {arguments.width}x{height}, {cell_count} cells, "
          f"{macro_count} macros, "
          f"wiring on {' '.join(wire_layers) or 'no layer'}")


if __name__ == "__main__":
    main()

"""Draws a placed design as a small PNG: cells coloured by unit, macros named, and a legend."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_ingress_fifo", "ingress", 0xe69f00),
    ("u_packet_parser", "parser", 0xd4c200),
    ("u_despreader", "despreader", 0x56b4e9),
    ("u_port_detector", "detector", 0x0072b2),
    ("u_delay_spread", "delay spread", 0x009e73),
    ("u_lane_sequencer", "sequencer", 0xcc79a7),
    ("g_lane[0]", "lane 0", 0xd55e00),
    ("g_lane[1]", "lane 1", 0x8a3000),
    ("u_estimate_writer", "writer", 0x9664c8),
    ("u_egress", "egress", 0x5ab45a),
]
OTHER = ("other", 0xa0a0a0)
MACRO = 0x3c3c3c
TEXT = 0x000000
MACRO_NAMES = {"u_pilot": "P", "u_estimate": "E", "u_coef": "COEF"}


def unit_of(name):
    name = name.replace("\\", "")
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return len(UNITS)


def macro_label(name):
    top = name.split("/")[0]
    for prefix, short in MACRO_NAMES.items():
        if top.startswith(prefix):
            return short + top[len(prefix):]
    return top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("text")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    die = None
    shapes = []
    with open(arguments.text) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] in ("cell", "macro"):
                shapes.append((fields[0], fields[1], [float(value) for value in fields[2:6]]))
            else:
                sys.exit(f"plot_placement: unreadable line: {line.strip()}")
    if die is None or not shapes:
        sys.exit("plot_placement: no die or no instances")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    entries = [(label, colour) for _, label, colour in UNITS] + [OTHER]
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(entries))]
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)

    def box(coordinates):
        return db.DBox(*coordinates)

    corners = [db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
               db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])]
    top.shapes(outline_layer).insert(db.DPath(corners, 0.6))
    for kind, name, coordinates in shapes:
        if kind == "macro":
            top.shapes(macro_layer).insert(box(coordinates))
            centre = db.DPoint((coordinates[0] + coordinates[2]) / 2, (coordinates[1] + coordinates[3]) / 2)
            top.shapes(text_layer).insert(db.DText(macro_label(name), db.DTrans(centre)))
        elif not name.startswith(("TAP", "PHY", "FILLER")):
            top.shapes(unit_layers[unit_of(name)]).insert(box(coordinates))

    # Legend below the die
    row_height = (die[3] - die[1]) * 0.05
    columns = 4
    column_width = (die[2] - die[0]) / columns
    for index, (label, _) in enumerate(entries):
        x = die[0] + (index % columns) * column_width
        y = die[1] - (index // columns + 1) * row_height * 1.2
        top.shapes(unit_layers[index]).insert(db.DBox(x, y, x + row_height, y + row_height))
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DPoint(x + row_height * 1.4, y + row_height / 2))))
    if arguments.title:
        top.shapes(text_layer).insert(db.DText(arguments.title, db.DTrans(db.DPoint(die[0], die[3] + row_height))))
        top.shapes(outline_layer).insert(db.DBox(die[0], die[3] + row_height * 1.5, die[0] + 0.1, die[3] + row_height * 1.6))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    colours = [colour for _, colour in entries]
    for layer_index, colour in zip(unit_layers, colours):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for layer_index, colour, width in ((macro_layer, MACRO, 1), (outline_layer, TEXT, 1)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = text_layer
    properties.fill_color = TEXT
    properties.frame_color = TEXT
    view.insert_layer(view.end_layers(), properties)

    extent = top.dbbox()
    height = int(round(arguments.width * extent.height() / extent.width()))
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, extent.enlarged(2.0, 2.0), False)
    print(f"plot_placement: wrote {arguments.png} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()

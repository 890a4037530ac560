"""Draws a placed design as a small PNG: cells coloured by unit, macros named, clock trunk wires and a legend."""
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
MACRO_TEXT = 0xffffff
TRUNK_ON = 0xff0000
TRUNK_OFF = 0x000000
DISTRIBUTION = 0x0050ff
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


def faded(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def layer_span(layers):
    names = [name for _, name in sorted(set(layers))]
    if len(names) == 1:
        return names[0]
    return f"{names[0]}-{names[-1]}"


# Widens a wire segment to at least the given width in both directions
def widened(coordinates, width):
    x0, y0, x1, y1 = coordinates
    if x1 - x0 < width:
        centre = (x0 + x1) / 2
        x0, x1 = centre - width / 2, centre + width / 2
    if y1 - y0 < width:
        centre = (y0 + y1) / 2
        y0, y1 = centre - width / 2, centre + width / 2
    return db.DBox(x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("text")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    die = None
    shapes = []
    segments = []
    distribution = []
    trunk_nets = None
    with open(arguments.text) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] in ("cell", "macro"):
                shapes.append((fields[0], fields[1], [float(value) for value in fields[2:6]]))
            elif fields[0] == "trunk":
                segments.append(((int(fields[2]), fields[1]), fields[3] == "on", [float(value) for value in fields[4:8]]))
            elif fields[0] == "distribution":
                distribution.append([float(value) for value in fields[4:8]])
            elif fields[0] == "trunk_nets":
                trunk_nets = [int(value) for value in fields[1:3]]
            else:
                sys.exit(f"plot_placement: unreadable line: {line.strip()}")
    if die is None or not shapes:
        sys.exit("plot_placement: no die or no instances")

    # Units are faded under trunk wires so the wires stand out
    fade = 0.45 if segments or distribution else 0.0
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    entries = [(label, faded(colour, fade)) for _, label, colour in UNITS] + [(OTHER[0], faded(OTHER[1], fade))]
    unit_layers = [layout.layer(index + 1, 0) for index in range(len(entries))]
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    outline_layer = layout.layer(102, 0)
    macro_text_layer = layout.layer(103, 0)
    trunk_on_layer = layout.layer(104, 0)
    trunk_off_layer = layout.layer(105, 0)
    distribution_layer = layout.layer(106, 0)

    def box(coordinates):
        return db.DBox(*coordinates)

    corners = [db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
               db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])]
    top.shapes(outline_layer).insert(db.DPath(corners, 0.6))
    for kind, name, coordinates in shapes:
        if kind == "macro":
            top.shapes(macro_layer).insert(box(coordinates))
            centre = db.DPoint((coordinates[0] + coordinates[2]) / 2, (coordinates[1] + coordinates[3]) / 2)
            label = db.DText(macro_label(name), db.DTrans(centre))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(macro_text_layer).insert(label)
        elif not name.startswith(("TAP", "PHY", "FILLER")):
            top.shapes(unit_layers[unit_of(name)]).insert(box(coordinates))

    # Clock trunk wires, widened to a few pixels
    pixel = (die[2] - die[0]) / arguments.width
    for _, on_trunk_layers, coordinates in segments:
        if on_trunk_layers:
            top.shapes(trunk_on_layer).insert(widened(coordinates, 2 * pixel))
        else:
            top.shapes(trunk_off_layer).insert(widened(coordinates, 2 * pixel))
    for coordinates in distribution:
        top.shapes(distribution_layer).insert(widened(coordinates, 4 * pixel))

    legend = [(label, layer) for (label, _), layer in zip(entries, unit_layers)]
    if segments:
        layers_on = [layer for layer, on_trunk_layers, _ in segments if on_trunk_layers]
        layers_off = [layer for layer, on_trunk_layers, _ in segments if not on_trunk_layers]
        if layers_on:
            legend.append((f"trunk {layer_span(layers_on)}", trunk_on_layer))
        if layers_off:
            legend.append((f"trunk {layer_span(layers_off)}", trunk_off_layer))
    if distribution:
        legend.append(("core clock feed and branches", distribution_layer))
    if not segments and not distribution:
        count = trunk_nets[0] if trunk_nets else 0
        legend.append((f"clock trunk: no routed wires ({count} trunk nets)", None))

    # Legend below the die, a note without a swatch on a row of its own
    row_height = (die[3] - die[1]) * 0.04
    columns = 4
    column_width = (die[2] - die[0]) / columns
    row, column = 0, 0
    for label, layer in legend:
        if column == columns or (layer is None and column > 0):
            row, column = row + 1, 0
        x = die[0] + column * column_width
        y = die[1] - (row + 1) * row_height * 1.3
        if layer is not None:
            top.shapes(layer).insert(db.DBox(x, y, x + row_height, y + row_height))
            x += row_height * 1.4
            column += 1
        else:
            column = columns
        text = db.DText(label, db.DTrans(db.DPoint(x, y + row_height / 2)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    extent = db.DBox(die[0], y, die[2], die[3])
    if arguments.title:
        top.shapes(text_layer).insert(db.DText(arguments.title, db.DTrans(db.DPoint(die[0], die[3] + row_height))))
        extent += db.DPoint(die[0], die[3] + row_height * 1.6)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-font-size", "2")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    # KLayout paints the last layer of the list on top
    drawing = [(layer, colour) for layer, (_, colour) in zip(unit_layers, entries)]
    drawing += [(macro_layer, MACRO), (outline_layer, TEXT), (trunk_on_layer, TRUNK_ON),
                (trunk_off_layer, TRUNK_OFF), (distribution_layer, DISTRIBUTION), (macro_text_layer, MACRO_TEXT),
                (text_layer, TEXT)]
    for layer_index, colour in drawing:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    height = int(round(arguments.width * extent.height() / extent.width()))
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 1, 0, extent.enlarged(2.0, 2.0), False)
    trunk_note = f", {len(segments)} trunk and {len(distribution)} distribution segments" if segments or distribution \
        else ", no trunk wires"
    print(f"plot_placement: wrote {arguments.png} ({arguments.width} x {height}{trunk_note})")


if __name__ == "__main__":
    main()

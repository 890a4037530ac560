"""Draws the routed GDS as a small PNG with the platform's layer colours."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/KLayout/asap7.lyp"))
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        sys.exit(f"plot_layout: no GDS at {args.gds}")
    if not os.path.isfile(args.layers):
        sys.exit(f"plot_layout: no layer properties at {args.layers}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("cell-box-text-font", "0")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # M1 to M5 only. The grid's M6 and M7 straps and the chip's M8 and M9
    # would hide the routing at this size.
    colours = {"M1": 0x9a9a9a, "M2": 0x3a6fd8, "M3": 0x2fa84f, "M4": 0xe08a1e,
               "M5": 0xd1342f}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        words = properties.name.replace("/", " ").split()
        visible = len(words) >= 4 and words[2] in colours and words[3] == "drawing"
        properties.visible = visible
        if visible:
            properties.fill_color = colours[words[2]]
            properties.frame_color = colours[words[2]]
            properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()

    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, box, False)
    print(f"plot_layout: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()

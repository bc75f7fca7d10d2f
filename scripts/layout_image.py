#!/usr/bin/env python3
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "cell": (1, 0xc8c8c8),
    "tap": (2, 0x909090),
    "node": (3, 0x2060d0),
    "lane": (4, 0xd04020),
    "gather": (8, 0x8030c0),
    "macro": (5, 0x208040),
    "pin": (6, 0x000000),
    "die": (7, 0x000000),
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_image.py BOXES PNG")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gnf_engine")
    layers = {kind: layout.layer(number, 0) for kind, (number, _) in COLOURS.items()}

    width = height = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            kind, *corners = line.split("\t")
            if kind not in layers:
                sys.exit(f"layout_image: unknown kind {kind}")
            x1, y1, x2, y2 = (int(value) for value in corners)
            if kind == "die":
                edge = 300
                for box in (db.Box(x1, y1, x2, y1 + edge), db.Box(x1, y2 - edge, x2, y2),
                            db.Box(x1, y1, x1 + edge, y2), db.Box(x2 - edge, y1, x2, y2)):
                    top.shapes(layers[kind]).insert(box)
                width, height = x2 - x1, y2 - y1
            else:
                top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))
    if not width:
        sys.exit("layout_image: no die in the box list")

    save_picture(layout, list(COLOURS.values()), sys.argv[2], 800, width, height)


def save_picture(layout, colours, path, pixels, width, height):
    """draw each layer NUMBER/0 of the layout in its colour, filled, on white, fitted into a
    picture PIXELS wide with the die's aspect"""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour in colours:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(path, pixels, int(pixels * height / width) + 8)


if __name__ == "__main__":
    main()

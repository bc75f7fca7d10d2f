#!/usr/bin/env python3
import os
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_PROPERTIES = FLOW_HOME / "platforms" / "asap7" / "KLayout" / "asap7.lyp"

# M3 to M7 and the die; the M2 rails and the cells would hide the routes
DIE = (235, 0)
COLOURS = {(30, 0): 0x3060c0, (40, 0): 0xc03030, (50, 0): 0x30a040, (60, 0): 0xd08020, (70, 0): 0x8040a0, DIE: 0x000000}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: routed_image.py FINAL.gds PNG")
    gds, png = sys.argv[1:]
    if not Path(gds).is_file() or not LAYER_PROPERTIES.is_file():
        sys.exit(f"routed_image: {gds} or {LAYER_PROPERTIES} is missing")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(gds, False)
    view.load_layer_props(str(LAYER_PROPERTIES))
    shown = 0
    for node in view.each_layer():
        key = (node.source_layer, node.source_datatype)
        visible = key in COLOURS
        node.visible = visible
        if visible:
            node.fill_color = COLOURS[key]
            node.frame_color = COLOURS[key]
            node.dither_pattern = 1 if key == DIE else 0
        shown += visible
    if not shown:
        sys.exit("routed_image: none of the routing layers is in the layer properties")
    view.max_hier()
    view.zoom_fit()

    box = view.active_cellview().layout().top_cell().dbbox()
    pixels = 800
    view.save_image(png, pixels, int(pixels * box.height() / box.width()) + 8)


if __name__ == "__main__":
    main()

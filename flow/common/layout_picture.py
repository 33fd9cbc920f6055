#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py    PNG picture of a layout or a placed design
# ----------------------------------------------------------------------------
"""Usage: layout_picture.py LAYOUT LYP PNG [WIDTH] [LEF ...]

LAYOUT is a GDS, or a DEF read with the LEF files that follow (technology
first). Runs in batch with the klayout module ($PYTHON_EXE), without a
display.
"""

import sys

import klayout.db as db
import klayout.lay as lay


def load_options(lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Supply straps and pins hide the placement at this size
    config.produce_special_routing = False
    config.produce_pins = False
    return options


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    layout, properties, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 600
    lefs = sys.argv[5:]

    view = lay.LayoutView()
    if layout.endswith(".def"):
        view.load_layout(layout, load_options(lefs), True)
    else:
        view.load_layout(layout, True)
    view.load_layer_props(properties)
    view.max_hier()
    view.zoom_fit()

    # Height follows the die's aspect, so that no border is drawn
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.save_image(png, width, height)
    print(f"layout_picture: {png}, {width} x {height} pixels")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py    PNG picture of a layout or a placed design
# ----------------------------------------------------------------------------
"""Usage: layout_picture.py LAYOUT LYP PNG [WIDTH] [LEF ...]

LAYOUT is a GDS, or a DEF read with the LEF files that follow (technology
first). Runs in batch with the klayout module ($PYTHON_EXE), without a
display. PICTURE_HIDE may list GDS layer numbers, separated by commas,
whose shapes are left out of the picture (such as a dense supply mesh
that would hide the layout under it).
"""

import os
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
    hide = {int(number) for number in os.environ.get("PICTURE_HIDE", "").split(",") if number.strip()}
    hidden = 0
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        if props.source_layer in hide:
            props.visible = False
            view.set_layer_properties(layer, props)
            hidden += 1
        layer.next()
    if hide and not hidden:
        sys.exit(f"layout_picture: no layer of {sorted(hide)} in {properties}")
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

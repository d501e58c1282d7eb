#!/usr/bin/env python3
# =============================================================================
# layout_image.py   Picture of a placed DEF with its macros
# =============================================================================
"""Usage: layout_image.py DEF PNG [EXTRA_LEF...]

Runs KLayout's Python module in batch, because OpenROAD draws pictures only
with a GUI. The DEF is redrawn flat as boxes, so that cell names and wiring do
not bury the floorplan at this size.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 800
MACROS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64")

# Drawn layer, frame and fill colour, dither; the last is drawn on top
STYLES = [
    ("die", 0x404040, 0xffffff, 1),
    ("cells", 0x7090c8, 0xa8bce0, 0),
    ("keep_outs", 0xd08020, 0xf0c890, 2),
    ("macros", 0x203050, 0x506080, 0),
    ("pins", 0xc02020, 0xc02020, 0),
]
PIN_GROW_UM = 0.4


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

    lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lef_files += [os.path.join(kit, f"{macro}.lef") for macro in MACROS]
    lef_files += sys.argv[3:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_labels = False
    config.produce_lef_labels = False

    source = db.Layout()
    source.read(def_file, options)
    top = source.top_cell()

    # Flat picture layout
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(index, 0, name) for index, (name, *_) in enumerate(STYLES)}

    canvas.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        name = "macros" if instance.cell.name in MACROS else "cells"
        canvas.shapes(layers[name]).insert(instance.bbox())
    for index in source.layer_indexes():
        info = source.get_info(index)
        if info.name == "PLACEMENT_BLK":
            canvas.shapes(layers["keep_outs"]).insert(top.shapes(index))
        elif info.name in ("M2.PIN", "M3.PIN", "M4.PIN"):
            grow = int(PIN_GROW_UM / source.dbu)
            canvas.shapes(layers["pins"]).insert(db.Region(top.shapes(index)).sized(grow))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, frame, fill, dither in STYLES:
        props = lay.LayerProperties()
        props.source_layer_index = layers[name]
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    box = canvas.dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.save_image(png_file, WIDTH, height)
    print(f"layout_image.py: wrote {png_file} ({WIDTH} x {height})")


if __name__ == "__main__":
    main()

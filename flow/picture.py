import os
import sys

import klayout.db as db
import klayout.lay as lay

STYLES = {
    "die": (0xffffff, 0x000000, 1),
    "cells": (0x5b8fd6, 0x5b8fd6, 0),
    "taps": (0xb0b0b0, 0xb0b0b0, 0),
    "macros": (0xe07b39, 0x803000, 0),
    "blocks": (0x7ac47a, 0x206020, 0),
    "regions": (0xffffff, 0xc02020, 1),
    "blockages": (0x303030, 0x303030, 2),
}


def main():
    def_file, png_file = sys.argv[1], sys.argv[2]
    # the reader takes relative LEF paths from the DEF's folder
    lef_files = [os.path.abspath(path) for path in sys.argv[3:]]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_regions = True
    config.region_layer = "REGIONS (201/0)"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK (202/0)"
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # one layer for each kind of object, drawn from the instances' boxes
    layers = {name: layout.layer(300 + index, 0, name) for index, name in enumerate(STYLES)}
    top.shapes(layers["die"]).insert(top.bbox())
    for instance in top.each_inst():
        cell = instance.cell
        name = cell.name
        if name.startswith("VIA"):
            continue
        if name.startswith("TAPCELL"):
            kind = "taps"
        elif name.startswith(("fakeram", "fakeregfile")):
            kind = "macros"
        elif name.startswith("psu_"):
            kind = "blocks"
        else:
            kind = "cells"
        top.shapes(layers[kind]).insert(instance.bbox())
    for source, kind in ((201, "regions"), (202, "blockages")):
        index = layout.find_layer(source, 0)
        if index is not None:
            top.shapes(layers[kind]).insert(top.shapes(index))
    for instance in list(top.each_inst()):
        instance.delete()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (fill, frame, pattern) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{300 + list(STYLES).index(name)}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1000, 500)


if __name__ == "__main__":
    main()

# ==============================================================================
# routed_image.py  Picture of the routed block through KLayout
# ==============================================================================
# routed_image.py DEF PNG LEF...
# Signal wires show by layer over the cell outlines, the macros with their
# obstructions, and the supply stripes on Metal5 and TopMetal1. The picture
# is small, so a wire shows as a tint; it is meant for the floorplan's use of
# the layers, not for reading single nets.
import sys

import klayout.db as db
import klayout.lay as lay

STYLES = {
    # layer: (fill colour, frame colour, dither pattern)
    "OUTLINE":       (0x7f8c99, 0x5a6672, 1),
    "Metal3.OBS":    (0xc8b6d8, 0x6a4c8c, 0),
    "Metal2":        (0xe0a000, 0xe0a000, 0),
    "Metal3":        (0x40a040, 0x40a040, 0),
    "Metal4":        (0x8c6c9c, 0x8c6c9c, 0),
    "Metal5":        (0x2080e0, 0x2080e0, 0),
    "TopMetal1":     (0xd04040, 0xd04040, 0),
    "Metal2.PIN":    (0xe0a000, 0xe0a000, 0),
    "Metal3.PIN":    (0x40a040, 0x40a040, 0),
    "TopMetal1.PIN": (0xd04040, 0xd04040, 0),
}


def main():
    def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_regions = False
    config.produce_via_geometry = False
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_pins = True
    config.produce_obstructions = True
    config.produce_blockages = False
    config.produce_labels = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(def_file, options, True)
    layout = view.cellview(index).layout()

    view.clear_layers()
    shown = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = info.name or str(info)
        if name not in STYLES:
            continue
        style = STYLES[name]
        properties = lay.LayerPropertiesNode()
        properties.source_layout_index = index
        properties.source_layer_index = layer_index
        properties.fill_color = style[0]
        properties.frame_color = style[1]
        properties.dither_pattern = style[2]
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
        shown += 1
    if shown == 0:
        sys.exit(f"routed_image.py: no known layer in {def_file}")

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 1160)


if __name__ == "__main__":
    main()

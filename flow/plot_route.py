# Routed layout picture

import sys

import klayout.db as kdb
import klayout.lay as lay

# Metal layers drawn, bottom up, with their GDS numbers
LAYERS = [
    ("Metal2", 10, 0, 0x4080ff),
    ("Metal3", 30, 0, 0x40c040),
    ("Metal4", 50, 0, 0xe0a000),
    ("Metal5", 67, 0, 0xd04040),
    ("TopMetal1", 126, 0, 0x808080),
]


def main(gds_path, png_path, width):
    print(f"plot: reading {gds_path}")
    view = lay.LayoutView()
    view.load_layout(gds_path, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")

    # Draw the routing metals as thin outlines over the macro frames
    view.clear_layers()
    for name, layer, datatype, colour in LAYERS:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if name == "TopMetal1" else 1
        view.insert_layer(view.end_layers(), properties)

    box = view.active_cellview().cell.bbox().to_dtype(view.active_cellview().layout().dbu)
    height = int(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(png_path, width, height, 0, 0, 0, box, False)
    print(f"plot: wrote {png_path}, {width} x {height}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1400)

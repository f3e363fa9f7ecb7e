"""Draws a GDS as a PNG with KLayout's layout view, for the README.

Usage: $PYTHON_EXE flow/picture_gds.py LAYER_PROPERTIES.lyp IN.gds OUT.png [WIDTH_PX]

Shows the signal layers M4 (blue), M5 (red), M6 (green) and M7 (orange),
GDS layers 40, 50, 60 and 70, and hides the rest (M8 and M9 straps would cover
everything). Layers are blended, so where all four are dense the picture
is dark. Cells and their outlines are left out.
"""
import sys

import klayout.db as db
import klayout.lay as lay


def main(lyp_path, gds_path, png_path, width_px=1400):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(lyp_path)
    colours = {40: 0x2060c0, 50: 0xd03030, 60: 0x30a040, 70: 0xe09000}
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        colour = colours.get(props.source_layer) if props.source_datatype == 0 else None
        props.visible = colour is not None
        if colour is not None:
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0
            props.transparent = True
        view.set_layer_properties(layer, props)
        layer.next()
    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height_px = max(1, int(width_px * box.height() / box.width()))
    view.save_image(png_path, width_px, height_px)
    print(f"picture_gds: {gds_path} ({box.width():.1f} x {box.height():.1f} um) -> {png_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], *(int(a) for a in sys.argv[4:5]))

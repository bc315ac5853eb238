# ----------------------------------------------------------------
# gds_picture.py
# PNG picture of a routed level's GDS, signal layers only
# ----------------------------------------------------------------

import pya

# Layers shown: M1-M7 carry the signals, M8-M9 only the mesh
signal_layers = [(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)]
outline_layer = (235, 0)
width_px      = int(width)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()

# One layer entry a signal layer, then the cell frames
view.clear_layers()
colors = [0x4060ff, 0xff4040, 0x40d040, 0xffc020, 0xd060ff, 0x40e0e0, 0xff80c0]
for (layer, datatype), color in zip(signal_layers, colors):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
height_px = int(width_px * box.height() / box.width())
view.save_image(out, width_px, height_px)

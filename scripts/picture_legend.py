# ----------------------------------------------------------------
# picture_legend.py
# Legend and scale bar below a layout picture
# ----------------------------------------------------------------

# Run by KLayout (klayout -zz -r) with -rd picture=PNG -rd out=PNG
# -rd um_per_pixel=NUMBER -rd scale_um=NUMBER and -rd legend giving
# "RRGGBB:text;RRGGBB:text;...". The strip is drawn as a small layout
# of boxes and texts and copied under the picture pixel by pixel.

import pya

source = pya.PixelBuffer.read_png(picture)
width = source.width()
height = source.height()
pixel_um = float(um_per_pixel)
bar_um = float(scale_um)
entries = [item.split(":", 1) for item in legend.split(";") if item]
if not entries:
    raise SystemExit("picture_legend: no legend entries")

# ================================================================
# Strip as a layout, one unit a pixel
# ================================================================

rows = (len(entries) + 2) // 3
strip_height = 24 * rows + 40
layout = pya.Layout()
layout.dbu = 1.0
top = layout.create_cell("legend")
frame = layout.layer(1, 0)
text_layer = layout.layer(2, 0)
top.shapes(frame).insert(pya.Box(0, 0, width, strip_height))

# Scale bar at the left of the last row, its length in pixels
bar_layer = layout.layer(3, 0)
bar_px = int(round(bar_um / pixel_um))
top.shapes(bar_layer).insert(pya.Box(10, 12, 10 + bar_px, 18))
top.shapes(text_layer).insert(pya.Text(f"{bar_um:g} um", pya.Trans(pya.Vector(bar_px + 18, 8))))

# Swatches and labels, three a row from the top
swatch_layers = []
column_width = width // 3
for number, (color, label) in enumerate(entries):
    row = number // 3
    column = number % 3
    x = 10 + column * column_width
    y = strip_height - 24 * (row + 1)
    layer = layout.layer(10 + number, 0)
    swatch_layers.append((10 + number, color))
    top.shapes(layer).insert(pya.Box(x, y, x + 16, y + 14))
    top.shapes(text_layer).insert(pya.Text(label, pya.Trans(pya.Vector(x + 24, y + 2))))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", "12")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def add_layer(layer, color, dither):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.text_color = 0xffffff
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)


add_layer(1, 0x000000, 1)
add_layer(2, 0xffffff, 1)
add_layer(3, 0xffffff, 0)
for layer, color in swatch_layers:
    add_layer(layer, int(color, 16), 0)
view.zoom_box(pya.DBox(0, 0, width, strip_height))
strip = view.get_pixels(width, strip_height)

# ================================================================
# Picture with the strip below it
# ================================================================

result = pya.PixelBuffer(width, height + strip_height)
for y in range(height):
    for x in range(width):
        result.set_pixel(x, y, source.pixel(x, y))
for y in range(strip_height):
    for x in range(width):
        result.set_pixel(x, height + y, strip.pixel(x, y))
result.write_png(out)
print(f"picture_legend: {out}, {len(entries)} entries, bar {bar_um:g} um over {bar_px} pixels")

# ----------------------------------------------------------------
# handoff_bumps.py
# Picture of the bumps over the floorplan
# ----------------------------------------------------------------

# Run as: klayout -zz -r scripts/handoff_bumps.py -rd floorplan=...
#   -rd bumps=... -rd out=...

import klayout.db as db
import klayout.lay as lay

RAILS = {
    "VDD":    ("#d62728", 10),
    "VDD_CX": ("#ff9f1c", 11),
    "VSS":    ("#1f5fbf", 12),
    "none":   ("#808080", 13),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bumps")

def layer(number):
    return layout.layer(number, 0)

def box(x0, y0, x1, y1):
    return db.DBox(float(x0), float(y0), float(x1), float(y1))

def label(number, text, x, y):
    top.shapes(layer(number)).insert(db.DText(text, db.DTrans(db.DVector(x, y))))

# ================================================================
# Floorplan
# ================================================================

die = None
keepouts = []
with open(floorplan) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            die = box(*words[1:5])
            top.shapes(layer(1)).insert(die)
        elif words[0] == "keepout":
            keepouts.append(box(*words[1:5]))
            top.shapes(layer(2)).insert(keepouts[-1])
        elif words[0] == "block":
            shape = box(*words[3:7])
            top.shapes(layer(3)).insert(shape)
            # SRAMs by their size alone, which fits their width
            text = words[2] if words[2] == "rct_cx" else words[2].split("_")[-1]
            label(4, text, shape.left + 1.0, shape.bottom + 1.0)
        elif words[0] == "strap":
            top.shapes(layer(RAILS[words[1]][1])).insert(box(*words[3:7]))

if die is None:
    raise SystemExit("handoff_bumps: no die in " + floorplan)

# ================================================================
# Bumps
# ================================================================

# Pads are squares of their footprint, in a layer of their rail, with
# the site and rail beside them.
count = 0
with open(bumps) as file:
    for line in file:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        site, net, x, y, pad = words[0], words[1], float(words[2]), float(words[3]), float(words[4])
        half = pad / 2.0
        top.shapes(layer(RAILS[net][1] + 10)).insert(db.DBox(x - half, y - half, x + half, y + half))
        label(30, f"{site} {net}" if net != "none" else f"{site} no bump", x - half, y + half + 1.0)
        count += 1

# Legend under the die
for index, (net, (color, number)) in enumerate(RAILS.items()):
    x = die.left + 45.0 * index
    top.shapes(layer(number + 10)).insert(db.DBox(x, die.bottom - 14.0, x + 6.0, die.bottom - 8.0))
    label(30, "no bump" if net == "none" else net, x + 8.0, die.bottom - 12.5)
label(30, "bumps 10 um over M9 straps", die.left + 180.0, die.bottom - 12.5)
for shape in keepouts:
    label(4, "PLL keep-out", shape.left + 1.5, shape.bottom + 1.5)

# ================================================================
# Picture
# ================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "3.5")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)

def show(number, color, fill=True, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = dither if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)

# Each layer of the list is drawn over those before it
view.clear_layers()
for net, (color, number) in RAILS.items():
    show(number, color, dither=9)
show(2, "#a0a0a0", dither=5)
show(3, "#55606b", dither=3, width=2)
show(1, "#000000", fill=False, width=2)
for net, (color, number) in RAILS.items():
    show(number + 10, color, dither=0, width=2)
show(4, "#000000", fill=False)
show(30, "#000000", fill=False)
view.max_hier()
margin = 16.0
target = db.DBox(die.left - 4.0, die.bottom - margin, die.right + 4.0, die.top + 4.0)
width = 1500
height = int(width * target.height() / target.width())
view.save_image_with_options(out, width, height, 0, 1, 0, target, False)
print(f"handoff_bumps: wrote {out}, {count} bump sites")

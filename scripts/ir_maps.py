# ----------------------------------------------------------------
# ir_maps.py
# Static drop maps of every rail of both levels
# ----------------------------------------------------------------

# Run as: klayout -zz -r scripts/ir_maps.py -rd runs=SIGNOFF_RUNS
#   -rd out=release/ir -rd lefs="MACRO.lef ..."

import csv
import json
import re
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Level, rail and the side of a map square in um
RAILS = [
    ("amarante_rct", "VDD",    1.0),
    ("amarante_rct", "VDD_CX", 1.0),
    ("amarante_rct", "VSS",    1.0),
    ("rct_cx",       "VDD_CX", 0.5),
    ("rct_cx",       "VSS",    0.5),
]

RAMP = ["#2c7bb6", "#abd9e9", "#ffffbf", "#fdae61", "#d7191c"]
STEPS = 20
OVER_COLOR = "#7b2c8f"
SPARSE = 1000

runs_folder = Path(runs)
# The top's run folder, amarante_rct unless top_run names another
run_folders = {"rct_cx": "rct_cx",
               "amarante_rct": top_run if "top_run" in globals() else "amarante_rct"}
out_folder = Path(out)
out_folder.mkdir(parents=True, exist_ok=True)

# ================================================================
# Inputs
# ================================================================

def macro_sizes():
    sizes = {}
    for path in lefs.split():
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes

def die_of(def_path):
    with open(def_path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                return numbers
    raise SystemExit(f"ir_maps: no DIEAREA in {def_path}")

# Macro outlines from the COMPONENTS section, with their LEF sizes
def macros_of(def_path, sizes, dbu):
    boxes = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = pattern.match(line)
            if not match or match.group(2) not in sizes:
                continue
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
            boxes.append((match.group(2), db.DBox(x, y, x + width, y + height)))
    return boxes

def def_units(def_path):
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return float(line.split()[3])
    return 1000.0

def supply_volts(log_path):
    for line in open(log_path):
        if line.startswith("Supply voltage"):
            return float(line.split(":")[1].split()[0])
    raise SystemExit(f"ir_maps: no supply voltage in {log_path}")

def reported_drop(report, net):
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{net}":
            match = re.match(r"([\d.]+) %.*?, ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
            if match:
                return float(match.group(1)), float(match.group(2)), match.group(3)
    raise SystemExit(f"ir_maps: the report has no drop of {net}")

# ================================================================
# Colours
# ================================================================

def mix(first, second, share):
    a = [int(first[index:index + 2], 16) for index in (1, 3, 5)]
    b = [int(second[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{round(x + (y - x) * share):02x}" for x, y in zip(a, b))

def ramp(share):
    position = share * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    return mix(RAMP[index], RAMP[index + 1], position - index)

COLORS = [ramp((step + 0.5) / STEPS) for step in range(STEPS)] + [OVER_COLOR]

def bucket(drop_mv, limit_mv):
    if drop_mv > limit_mv:
        return STEPS
    return min(int(drop_mv / limit_mv * STEPS), STEPS - 1)

# ================================================================
# One map
# ================================================================

def draw(level, net, bin_um, sizes):
    run = runs_folder / run_folders[level]
    limit_pct = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())["limits"]["ir_drop_pct"]
    report = json.loads((run / "report.json").read_text())
    def_path = run / "layout" / "final.def"
    dbu = def_units(def_path)
    die_numbers = die_of(def_path)
    die = db.DBox(*(value / dbu for value in die_numbers))
    ground = supply_volts(run / "ir" / f"{net}.log") == 0.0
    supply_mv = max(supply_volts(log) for log in (run / "ir").glob("*.log")) * 1000.0
    limit_mv = limit_pct / 100.0 * supply_mv
    drop_pct, _, worst_name = reported_drop(report, net)
    drop_mv = drop_pct / 100.0 * supply_mv

    points = []
    with open(run / "ir" / f"{net}.voltage.csv") as file:
        for row in csv.DictReader(file):
            voltage_mv = float(row["Voltage"]) * 1000.0
            drop = voltage_mv if ground else supply_mv - voltage_mv
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        raise SystemExit(f"ir_maps: no voltages in {run}/ir/{net}.voltage.csv")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"{level}_{net}")

    def shapes(number):
        return top.shapes(layout.layer(number, 0))

    text_size = die.width() / 60.0

    def label(text, x, y, number=30):
        shapes(number).insert(db.DText(text, db.DTrans(db.DVector(x, y))))

    # Worst drop of each bin
    worst = {}
    for x, y, drop, _ in points:
        key = (int(x // bin_um), int(y // bin_um))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
    sparse = len(points) < SPARSE
    half = bin_um * (2.0 if sparse else 0.5)
    for (column, row), drop in worst.items():
        x = (column + 0.5) * bin_um
        y = (row + 0.5) * bin_um
        shapes(100 + bucket(drop, limit_mv)).insert(db.DBox(x - half, y - half, x + half, y + half))

    # A level seen as one load has too few points for a map, so its
    # straps are drawn under them instead.
    if sparse:
        with open(run / "ir" / f"{net}.current.csv") as file:
            for row in csv.DictReader(file):
                x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                if row["Node0 Layer"] != row["Node1 Layer"]:
                    continue
                width = 0.25
                shapes(5).insert(db.DBox(min(x0, x1) - width, min(y0, y1) - width,
                                         max(x0, x1) + width, max(y0, y1) + width))

    # Die and macros
    shapes(1).insert(die)
    for name, outline in macros_of(def_path, sizes, dbu):
        shapes(3).insert(outline)
        label("rct_cx" if name == "rct_cx" else name.split("_")[-1], outline.left + 0.5, outline.top - 1.5 * text_size, 4)

    # Worst point
    worst_x, worst_y, drop, instance = max(points, key=lambda point: point[2])
    marker = 1.5 * text_size
    x, y = worst_x, worst_y
    shapes(20).insert(db.DBox(x - marker, y - marker, x + marker, y + marker))
    shapes(20).insert(db.DBox(x - marker * 1.6, y - 0.15, x + marker * 1.6, y + 0.15))
    shapes(20).insert(db.DBox(x - 0.15, y - marker * 1.6, x + 0.15, y + marker * 1.6))
    label(f"worst {drop:.2f} mV", x + marker + 0.5, y + marker + 0.5, 20)

    # Title and colour scale beside the die
    scale_left = die.right + 0.04 * die.width()
    scale_width = 0.035 * die.width()
    step_height = die.height() / (STEPS + 2)
    for step in range(STEPS + 1):
        bottom = die.bottom + step * step_height + (step_height if step == STEPS else 0.0)
        shapes(100 + step).insert(db.DBox(scale_left, bottom, scale_left + scale_width, bottom + step_height))
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        value = share * limit_mv
        y = die.bottom + share * STEPS * step_height
        label(f"{value:.2f} mV  {share * limit_pct:.2f}%", scale_left + scale_width + 0.5, y - 0.4 * text_size)
    label("over limit", scale_left + scale_width + 0.5, die.bottom + (STEPS + 1) * step_height)
    title = (f"{level} {net}: worst {drop_mv:.2f} mV ({drop_pct:.2f}%) at {worst_name}, "
             f"limit {limit_mv:.1f} mV ({limit_pct}%)")
    label(title, die.left, die.top + 1.0 * text_size)

    # ================================================================
    # Picture
    # ================================================================

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-text-size", f"{text_size:.2f}")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()

    def show(number, color, fill=True, width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.frame_color = int(color[1:], 16)
        node.fill_color = int(color[1:], 16)
        node.dither_pattern = 0 if fill else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(5, "#c8c8c8")
    for step, color in enumerate(COLORS):
        show(100 + step, color, width=0)
    show(3, "#404040", fill=False, width=2)
    show(1, "#000000", fill=False, width=2)
    show(4, "#404040", fill=False)
    show(20, "#000000", fill=False, width=3)
    show(30, "#000000", fill=False)
    view.max_hier()

    target = db.DBox(die.left - 0.02 * die.width(), die.bottom - 0.03 * die.height(),
                     die.right + 0.30 * die.width(), die.top + 0.08 * die.height())
    width = 1600
    height = int(width * target.height() / target.width())
    picture = out_folder / f"{level}_{net}.png"
    view.save_image_with_options(str(picture), width, height, 0, 1, 0, target, False)
    print(f"ir_maps: wrote {picture}, {len(points)} points, worst {drop:.3f} mV at {instance} ({worst_x:.3f}, {worst_y:.3f})")

sizes = macro_sizes()
sizes["rct_cx"] = tuple(value / def_units(runs_folder / "rct_cx" / "layout" / "final.def")
                        for value in die_of(runs_folder / "rct_cx" / "layout" / "final.def")[2:4])
for level, net, bin_um in RAILS:
    draw(level, net, bin_um, sizes)

# ----------------------------------------------------------------
# ir_results.py
# IR results of both levels from their sign-off runs
# ----------------------------------------------------------------

# Run as: python3 scripts/ir_results.py SIGNOFF_RUNS OUT.rst [TOP_RUN]
# SIGNOFF_RUNS holds one sign-off output folder for each level, with
# report.json, power/ and ir/ in each. TOP_RUN names the top's folder
# (amarante_rct by default); the partition's is rct_cx.

import csv
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

TOP = "amarante_rct"
PARTITION = "rct_cx"
PARTITION_INSTANCE = "u_cx"
TARGET_PCT = 3.0
POWER_SCALE = 1.25

RAILS = [
    (TOP,       "VDD"),
    (TOP,       "VDD_CX"),
    (TOP,       "VSS"),
    (PARTITION, "VDD_CX"),
    (PARTITION, "VSS"),
]

runs = Path(sys.argv[1])
out = Path(sys.argv[2])
folder = {TOP: sys.argv[3] if len(sys.argv) > 3 else TOP, PARTITION: PARTITION}

def fail(text):
    sys.exit(f"ir_results: {text}")

# ================================================================
# Sign-off reports
# ================================================================

reports = {}
for level in (TOP, PARTITION):
    path = runs / folder[level] / "report.json"
    if not path.exists():
        fail(f"no {path}; run the sign-off command's power and ir checks of {level} first")
    reports[level] = json.loads(path.read_text())
    for check in ("power", "ir"):
        if check not in reports[level].get("checks", {}):
            fail(f"{path} has no {check} check")

def limits_of(level):
    return tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())

def drop_of(level, net):
    for item in reports[level]["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{net}":
            match = re.match(r"([\d.]+) %.*?, ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", item["text"])
            if not match:
                fail(f"{level}: can't read the drop of {net} from '{item['text']}'")
            # The text rounds mV to three digits, so mV follows from the percentage
            return {
                "pct": float(match.group(1)),
                "mv": float(match.group(1)) / 100.0 * 1000.0 * supply_volts(level, "VDD" if level == TOP else "VDD_CX"),
                "where": match.group(3),
                "x": float(match.group(4)),
                "y": float(match.group(5)),
                "status": item["status"],
            }
    fail(f"{level}: the report has no drop of {net}")

def supply_volts(level, net):
    for line in open(runs / folder[level] / "ir" / f"{net}.log"):
        if line.startswith("Supply voltage"):
            return float(line.split(":")[1].split()[0])
    fail(f"{level}: no supply voltage in ir/{net}.log")

# Instance power of the run, in mW, and the count of each cell
def instances_of(level):
    power = {}
    cells = {}
    with open(runs / folder[level] / "power" / "instances.tsv") as file:
        for row in csv.DictReader(file, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1000.0
            cells[row["cell"]] = cells.get(row["cell"], 0) + 1
    return power, cells

# ================================================================
# Power of each rail
# ================================================================

# Neither level splits its power by supply. The partition has one
# supply, so all of its power is on VDD_CX. The top adds the fixed
# macro powers and the partition's power from its own run to the
# instance powers, and puts the partition on VDD_CX as u_cx. VSS
# returns the current of both rails.
figures = {level: reports[level]["figures"] for level in reports}
top_power, top_cells = instances_of(TOP)
partition_power, partition_cells = instances_of(PARTITION)
top_total = figures[TOP]["power_mw"]
partition_total = figures[PARTITION]["power_mw"]
top_fixed = sum(top_cells.get(macro, 0) * milliwatts
                for macro, milliwatts in limits_of(TOP)["power"]["macro_mw"].items() if macro != PARTITION)
top_cx = top_total - sum(top_power.values()) - top_fixed

# Without the partition's run the top counts 0 mW for it, and its
# VDD_CX drop means nothing.
if abs(top_cx - partition_total) > 0.01 * partition_total:
    fail(f"{TOP} counts {top_cx:.3f} mW for {PARTITION_INSTANCE}, but the run of {PARTITION} gives "
         f"{partition_total:.3f} mW; the top reads that power from the partition's run under build/signoff")

rail_power = {
    (TOP, "VDD"):          top_total - top_cx,
    (TOP, "VDD_CX"):       top_cx,
    (TOP, "VSS"):          top_total,
    (PARTITION, "VDD_CX"): partition_total,
    (PARTITION, "VSS"):    partition_total,
}

# The analysis of each net states its power to three digits
def analysed_power(level, net):
    for line in open(runs / folder[level] / "ir" / f"{net}.log"):
        if line.startswith("Total power"):
            return float(line.split(":")[1].split()[0]) * 1000.0
    fail(f"{level}: no total power in ir/{net}.log")

for (level, net), milliwatts in rail_power.items():
    analysed = analysed_power(level, net)
    if abs(analysed - milliwatts) > 0.01 * milliwatts + 0.01:
        fail(f"{level} {net}: {milliwatts:.3f} mW derived, but the analysis of the net used {analysed:.3f} mW")

# ================================================================
# Activity window
# ================================================================

power_text = next(item["text"] for item in reports[TOP]["checks"]["power"]["items"] if item["name"] == "total")
match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", power_text)
workload, mode, corner = match.groups() if match else ("unknown", "unknown", "unknown")
workload_ns = figures[TOP]["workload_ns"]

printed = {}
run_log = runs / folder[TOP] / "activity" / "run.log"
if run_log.exists():
    for line in open(run_log):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            printed[words[1]] = float(words[2])
traffic_start = printed.get("traffic_start_ns")
traffic_end = printed.get("traffic_end_ns")

# The command notes the window when power.from_ns and to_ns set one
window = None
for note in reports[TOP]["checks"]["power"].get("notes", []):
    match = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
    if match:
        window = tuple(float(value) for value in match.groups())
windowed = (window is not None and traffic_start is not None
            and (window[0], window[1]) == (traffic_start, traffic_end))
if figures[PARTITION]["workload_ns"] != workload_ns:
    fail(f"the levels' power spans differ: {workload_ns} ns at {TOP}, "
         f"{figures[PARTITION]['workload_ns']} ns at {PARTITION}")

# ================================================================
# Combined drop
# ================================================================

drops = {(level, net): drop_of(level, net) for level, net in RAILS}
level_limit = {level: limits_of(level)["limits"]["ir_drop_pct"] for level in (TOP, PARTITION)}
volts = supply_volts(TOP, "VDD")

# A cell of the partition sees the top's drop at the partition and its
# own. The top's worst VSS point lies outside the partition, so the
# sum for VSS is an upper bound.
combined = []
for net, cells_on in (("VDD", "the top's cells"), ("VDD_CX", "the partition's cells"),
                      ("VSS", "the partition's cells")):
    levels = [TOP] if net == "VDD" else [TOP, PARTITION]
    pct = sum(drops[(level, net)]["pct"] for level in levels)
    mv = sum(drops[(level, net)]["mv"] for level in levels)
    combined.append((net, cells_on, levels, mv, pct, pct * POWER_SCALE))
met = all(scaled <= TARGET_PCT for *_, scaled in combined)

# ================================================================
# Run
# ================================================================

# The layout's sum names a run; the time and commit of the run are
# left out, so that a rebuild of the same layout writes the same file.
layouts = {}
for level, report in reports.items():
    for path, digest in report.get("inputs", {}).items():
        if path.endswith(".def"):
            layouts[level] = (path, digest[:12])

# ================================================================
# Document
# ================================================================

lines = []

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.extend([rule, ""])

def heading(text, mark):
    lines.extend([text, mark * len(text), ""])

def paragraph(text):
    lines.extend(textwrap.wrap(text, 78, break_on_hyphens=False) + [""])

title = "Static IR drop of Amarante-RCT"
lines.extend([
    f".. Generated by make ir-results (scripts/ir_results.py) from the",
    f".. sign-off runs in {runs}, folders {folder[TOP]} and {folder[PARTITION]}. Do not edit.",
    "",
    "=" * len(title), title, "=" * len(title), "",
])

heading("1 Result", "=")
share = TARGET_PCT / POWER_SCALE
if not windowed:
    outcome = ("These runs do not show the target, because their power is not averaged over the traffic of "
               "the workload run (section 4).")
elif met:
    outcome = f"Every rail stays within {TARGET_PCT:g}% at {POWER_SCALE:g} times the workload's power."
else:
    outcome = f"At least one rail exceeds {TARGET_PCT:g}% at {POWER_SCALE:g} times the workload's power."
paragraph(f"Static drop must stay within {TARGET_PCT:g}% on each rail at {POWER_SCALE:g} times the power of the "
          f"peak workload, which is {share:g}% at the workload's power, since drop is linear in current. "
          f"The levels share it as {level_limit[TOP]:.1f}% at ``{TOP}`` and {level_limit[PARTITION]:.1f}% in "
          f"``{PARTITION}``. {outcome} The supply is {volts * 1000:.0f} mV on VDD and VDD_CX.")

heading("2 Drop of each level", "=")
paragraph("The worst static drop of each rail at each level is given below, at the workload's power, as the "
          "sign-off command reports it.")
rows = []
for level, net in RAILS:
    drop = drops[(level, net)]
    rows.append([f"``{level}``", net, f"{rail_power[(level, net)]:.2f}", f"{drop['mv']:.2f}",
                 f"{drop['pct']:.3f}", f"{level_limit[level]:.1f}", drop["status"].upper(),
                 f"``{drop['where']}`` ({drop['x']:.1f}, {drop['y']:.1f})"])
table(["Level", "Rail", "Power (mW)", "Drop (mV)", "Drop (%)", "Limit (%)", "Check", "Worst point (um)"], rows)
paragraph(f"Neither level's power report is split by supply. The power of ``{PARTITION}`` is all on VDD_CX, its "
          f"only supply. The top counts the partition as the one instance ``{PARTITION_INSTANCE}`` on VDD_CX, "
          f"with the power of the partition's own run ({top_cx:.2f} mW), and every other instance on VDD. VSS "
          f"carries the current of both rails. The analysis of each net states the same power to three digits. "
          f"The top sees the partition as one load at a single point, so its VDD_CX figure is the drop of the "
          f"M8 and M9 straps down to that point.")

heading("3 Combined drop", "=")
paragraph(f"A cell of ``{PARTITION}`` sees the drop of both levels in series. The sums are given below with "
          f"the same sums at {POWER_SCALE:g} times the power, against {TARGET_PCT:g}%. For VSS the top's worst "
          f"point lies outside the partition, so its sum is an upper bound.")
rows = []
for net, cells_on, levels, mv, pct, scaled in combined:
    rows.append([net, cells_on, " + ".join(f"``{level}``" for level in levels), f"{mv:.2f}", f"{pct:.3f}",
                 f"{scaled:.3f}", f"{TARGET_PCT:.1f}", "met" if scaled <= TARGET_PCT else "missed"])
table(["Rail", "Seen by", "Levels", "Drop (mV)", "Drop (%)", f"At {POWER_SCALE:g}x (%)", "Target (%)", "Result"],
      rows)

heading("4 Workload and power", "=")
if windowed:
    span = (f"The power is averaged over the traffic of that run, from {window[0]:,.0f} to {window[1]:,.0f} ns "
            f"of its {window[2]:,.0f} ns, between the figures ``traffic_start_ns`` and ``traffic_end_ns`` that "
            f"the bench prints.")
elif window is not None:
    span = (f"The power is averaged from {window[0]:,.0f} to {window[1]:,.0f} ns of the run's "
            f"{window[2]:,.0f} ns, which is not the traffic that the bench reports.")
elif traffic_start is not None and traffic_end is not None:
    span = (f"The power is averaged over the whole run, {workload_ns:,.0f} ns, of which the traffic takes only "
            f"{traffic_start:,.0f} to {traffic_end:,.0f} ns ({traffic_end - traffic_start:,.0f} ns). The rest "
            f"is mainly the opening of 1,024 connections over the register ring, so these figures are not "
            f"the power of the peak workload.")
else:
    span = f"The power is averaged over {workload_ns:,.0f} ns, and the run printed no traffic window."
paragraph(f"The activity comes from the bench run ``{workload}``, the sustained all-connection stream with one "
          f"packet in ten lost, simulated on the final netlist of each level, in mode ``{mode}`` at the "
          f"{corner} corner. {span}")
paragraph("The power of each level is given below, so that each row adds up to its total. Internal, "
          "switching and leakage are the Liberty powers of the cells and SRAM macros. Fixed macro is the power "
          "that the specification adds to each SRAM for IR (section 5), and partition is the power of "
          f"``{PARTITION}``, which the top takes from the partition's own run as the load of "
          f"``{PARTITION_INSTANCE}``.")
fixed_of = {TOP: top_fixed,
            PARTITION: sum(partition_cells.get(macro, 0) * milliwatts
                           for macro, milliwatts in limits_of(PARTITION)["power"]["macro_mw"].items())}
partition_of = {TOP: top_cx, PARTITION: 0.0}
rows = []
for level in (TOP, PARTITION):
    figure = figures[level]
    parts = [figure["internal_power_mw"], figure["switching_power_mw"], figure["leakage_power_mw"],
             fixed_of[level], partition_of[level]]
    if abs(sum(parts) - figure["power_mw"]) > 0.01:
        fail(f"{level}: the power columns add up to {sum(parts):.3f} mW, but the total is "
             f"{figure['power_mw']:.3f} mW")
    rows.append([f"``{level}``"] + [f"{part:.2f}" for part in parts] +
                [f"{figure['power_mw']:.2f}", f"{figure['workload_ns']:,.0f}"])
table(["Level", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Fixed macro (mW)", "Partition (mW)",
       "Total (mW)", "Span (ns)"], rows)
paragraph(f"Of the top's total, {figures[TOP]['macro_power_mw']:.2f} mW is in its macros and the partition, as "
          "the sign-off command reports it. That share overlaps the columns above.")

heading("5 Macro power for IR", "=")
paragraph("Each SRAM macro is counted with a fixed power added to what its Liberty view gives. The powers and "
          "counts are given below.")
rows = []
for level in (TOP, PARTITION):
    fixed = limits_of(level).get("power", {}).get("macro_mw", {})
    _, cells = (top_power, top_cells) if level == TOP else (partition_power, partition_cells)
    terms = []
    total = 0.0
    for macro, milliwatts in fixed.items():
        count = cells.get(macro, 0)
        if count:
            terms.append(f"{count} x {milliwatts:g}")
            total += count * milliwatts
            rows.append([f"``{level}``", macro, str(count), f"{milliwatts:g}", f"{count * milliwatts:g}"])
    rows.append([f"``{level}``", "all", "", "", f"{total:g}"])
table(["Level", "Macro", "Count", "Each (mW)", "Total (mW)"], rows)

heading("6 Drop maps", "=")
paragraph("Each map shows the worst drop of every 1 um square at the top, and of every 0.5 um square in the "
          "partition, with the colour scale running up to the level's limit and the worst point marked. "
          "Macros are outlined. A macro and the partition at the top appear as one point each, where the "
          "analysis places their load.")
for level, net in RAILS:
    lines.extend([f".. figure:: ir/{level}_{net}.png", "   :width: 100%", "",
                  f"   {net} of ``{level}``", ""])

heading("7 Runs", "=")
paragraph("The figures come from the runs given below, made with the checks ``power`` and ``ir`` of the "
          "sign-off command.")
rows = []
for level in (TOP, PARTITION):
    path, digest = layouts.get(level, ("unknown", ""))
    rows.append([f"``{level}``", f"``{runs / folder[level]}``", reports[level].get("version", "?"),
                 reports[level].get("verdict", "?"), f"``{path}`` {digest}"])
table(["Level", "Folder", "Version", "Verdict", "Layout (SHA-256)"], rows)
notes = []
for level in (TOP, PARTITION):
    for check in ("power", "ir"):
        for note in reports[level]["checks"][check].get("notes", []):
            notes.append(f"``{level}`` {check}: {note}.")
if notes:
    paragraph("The sign-off command noted the following.")
    for note in notes:
        lines.extend(textwrap.wrap(note, 78, initial_indent="- ", subsequent_indent="  ", break_on_hyphens=False))
    lines.append("")
paragraph("The SRAM macros have typical-only views and fixed IR powers, so every figure here is an estimate.")

out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines).rstrip() + "\n")
print(f"ir_results: wrote {out}")
for net, cells_on, levels, mv, pct, scaled in combined:
    print(f"ir_results: {net:7s} {pct:.3f}% at the workload, {scaled:.3f}% at {POWER_SCALE:g}x, target {TARGET_PCT:g}%")

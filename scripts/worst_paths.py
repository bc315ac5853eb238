# ----------------------------------------------------------------
# worst_paths.py
# Worst setup and hold paths of a sign-off run, as a table
# ----------------------------------------------------------------

# Usage: python3 scripts/worst_paths.py RUN_FOLDER LEVEL
# Reads RUN_FOLDER/timing/MODE/SS/setup.rpt and MODE/FF/hold.rpt of the
# sign-off command and prints a reStructuredText table of each.

import re
import sys
from pathlib import Path

run = Path(sys.argv[1])
level = sys.argv[2]
stage_line = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


# Paths of one report
def paths(report):
    text = report.read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"(-?[\d.]+)\s+slack", block).group(1)) * 1000
        arrival = block.split("data arrival time")[0]
        launch = arrival.split("external delay")[-1] if "external delay" in arrival else arrival
        external = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+\S+ input external delay", arrival)
        output = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+output external delay", block)
        stages = []
        seen_clock_pin = "external delay" in arrival
        for line in launch.splitlines():
            match = stage_line.match(line)
            if not match:
                continue
            delay, _, pin, cell = match.groups()
            if not seen_clock_pin:
                if pin.endswith("/CLK") or pin.endswith("/clk"):
                    seen_clock_pin = True
                continue
            stages.append((float(delay) * 1000, pin, cell))
        yield {
            "start": start, "end": end, "slack": slack, "stages": stages,
            "input": float(external.group(1)) * 1000 if external else None,
            "output": float(output.group(1)) * 1000 if output else None,
        }


# What sets the path's slack, from its shape
def limit(path, check):
    stages = path["stages"]
    cells = [stage for stage in stages if not stage[2] in ("in", "out")]
    macro = [stage for stage in cells if stage[2].startswith("fake") or stage[2] == "rct_cx"]
    holds = [stage for stage in cells if stage[1].startswith("hold")]
    largest = max(cells, key=lambda stage: stage[0]) if cells else None
    parts = []
    if path["input"] is not None:
        parts.append(f"input budget {path['input']:.0f} ps")
    if path["output"] is not None:
        parts.append(f"output budget {-path['output'] if check == 'hold' else path['output']:.0f} ps")
    if macro:
        parts.append(f"macro {macro[0][2]} {macro[0][0]:.0f} ps")
    if check == "hold" and holds:
        parts.append(f"{len(holds)} hold buffers")
    parts.append(f"{len(cells)} cells")
    if largest and check == "setup":
        parts.append(f"largest stage {largest[2]} {largest[0]:.0f} ps")
    return ", ".join(parts)


def short(name, width=44):
    name = name.replace("$_", "_")
    return name if len(name) <= width else "..." + name[-(width - 3):]


rows = []
for mode in ("func", "shift"):
    for check, corner, report in (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")):
        file = run / "timing" / mode / corner / report
        if not file.exists():
            sys.exit(f"worst_paths: no {file}")
        found = sorted(paths(file), key=lambda path: path["slack"])
        if not found:
            sys.exit(f"worst_paths: no path read from {file}")
        for path in found[:5]:
            rows.append((check, mode, corner, f"``{short(path['start'], 30)}``",
                         f"``{short(path['end'])}``", f"{path['slack']:+.1f}", limit(path, check)))

header = ("Check", "Mode", "Corner", "Start", "End", "Slack (ps)", "Set by")
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(f"Worst paths of ``{level}``, from {run}")
print()
print(rule)
print("  ".join(f"{header[i]:<{widths[i]}}" for i in range(len(header))).rstrip())
print(rule)
for row in rows:
    print("  ".join(f"{str(row[i]):<{widths[i]}}" for i in range(len(row))).rstrip())
print(rule)

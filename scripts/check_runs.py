# ----------------------------------------------------------------
# check_runs.py
# Bench runs of the design description against the run list
# ----------------------------------------------------------------

# Usage: python3 scripts/check_runs.py DESIGN_JSON RUNS_TXT
# The bench's plusargs must be the lines of RUNS_TXT, in their order.

import collections
import json
import sys


def fail(text):
    print(f"FAIL  runs: {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: check_runs.py DESIGN_JSON RUNS_TXT")
design_path, runs_path = sys.argv[1:]

# ================================================================
# Inputs
# ================================================================

try:
    with open(design_path) as file:
        design = json.load(file)
except (OSError, ValueError) as error:
    fail(f"cannot read {design_path} ({error})")

try:
    with open(runs_path) as file:
        lines = file.read().splitlines()
except (OSError, ValueError) as error:
    fail(f"cannot read {runs_path} ({error})")

bench = design.get("bench") if isinstance(design, dict) else None
plusargs = bench.get("plusargs") if isinstance(bench, dict) else None
if not isinstance(plusargs, list) or not all(isinstance(run, str) for run in plusargs):
    fail(f"{design_path} has no list of strings at bench.plusargs")
if not lines:
    fail(f"{runs_path} holds no run")

# ================================================================
# Comparison
# ================================================================

if plusargs == lines:
    print(f"PASS  runs: the {len(lines)} bench runs of {design_path} are the lines of {runs_path}, in order")
    sys.exit(0)

# Runs that one side lacks, then the first run out of order
listed = collections.Counter(plusargs)
locked = collections.Counter(lines)
for number, line in enumerate(lines, 1):
    if listed[line] < locked[line]:
        print(f"FAIL  runs: {design_path} misses run {number} of {runs_path}: {line}")
        listed[line] += 1
for number, run in enumerate(plusargs, 1):
    if locked[run] < listed[run]:
        print(f"FAIL  runs: run {number} of {design_path} is not in {runs_path}: {run}")
        locked[run] += 1
if collections.Counter(plusargs) == collections.Counter(lines):
    number, run, line = next((number, run, line) for number, (run, line) in enumerate(zip(plusargs, lines), 1)
                             if run != line)
    print(f"FAIL  runs: run {number} of {design_path} is {run}, where {runs_path} has {line}")
sys.exit(1)

# ----------------------------------------------------------------
# runs_edit.py
# Bad design descriptions for the bench run check
# ----------------------------------------------------------------

# Usage: python3 tests/cases/runs_edit.py IN OUT EDIT [RUN]
#   drop  the bench's plusargs lose RUN
#   cut   the file ends halfway and no longer parses

import json
import sys

source, target, edit = sys.argv[1:4]
with open(source) as file:
    text = file.read()

if edit == "drop":
    run = sys.argv[4]
    design = json.loads(text)
    runs = design["bench"]["plusargs"]
    if run not in runs:
        sys.exit(f"runs_edit: {run} is no bench run of {source}")
    runs.remove(run)
    text = json.dumps(design, indent=2) + "\n"
elif edit == "cut":
    text = text[:len(text) // 2]
else:
    sys.exit(f"runs_edit: no edit {edit}")

with open(target, "w") as file:
    file.write(text)

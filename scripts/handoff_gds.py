# ----------------------------------------------------------------
# handoff_gds.py
# Signed-off GDS rewritten without dates
# ----------------------------------------------------------------

# Run as: klayout -zz -r scripts/handoff_gds.py -rd in_gds=... -rd out=...

import klayout.db as db

# The merge stamps the time of writing into the library and every
# cell, so the same layout gave another file on each run. Nothing
# else changes.
layout = db.Layout()
layout.read(in_gds)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
options.gds2_libname = layout.top_cell().name
layout.write(out, options)
print(f"handoff_gds: wrote {out}, {layout.cells()} cells")

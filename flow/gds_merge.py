# ----------------------------------------------------------------
# gds_merge.py
# Final DEF and cell layouts merged into one GDS
# ----------------------------------------------------------------

# Run as: klayout -zz -r flow/gds_merge.py -rd in_def=... -rd top=...
#   -rd lyt=... -rd lefs="..." -rd gds="..." -rd empty=REGEX -rd out=...

import re
import sys

import klayout.db as db

# ================================================================
# Layout from the DEF
# ================================================================

# The LEF list of the technology file counts from the DEF's folder, so
# a DEF read from the build folder would lose its vias. The list is
# replaced by the absolute paths that make gives.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(in_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: no cell {top} in the DEF")

# ================================================================
# Cell layouts
# ================================================================

# Cells from the LEF abstracts are emptied and marked as ghosts, so
# that a GDS read fills them and skips every cell that has content.
# Vias made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    cell.ghost_cell = True

reader = db.LoadLayoutOptions()
reader.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    layout.read(path, reader)

# ================================================================
# Checks and output
# ================================================================

# Only the top's tree is written, so that the libraries' unused cells
# stay out.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

allowed = re.compile(empty) if empty else None
errors = 0
for cell in result.each_cell():
    if cell.name == top or not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        print(f"gds_merge: {cell.name} has no layout (black box)")
    else:
        print(f"gds_merge: ERROR {cell.name} has no layout")
        errors += 1

result.write(out)
print(f"gds_merge: wrote {out}, {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)

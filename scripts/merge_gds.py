# ============================================================================
# merge_gds.py: stream the final DEF with the cells' GDS
# ============================================================================
#
# klayout -zz -r scripts/merge_gds.py -rd design_def=F -rd lyt=F -rd lefs="F ..." \
#     -rd gds="F ..." -rd allow_empty=REGEX -rd top=NAME -rd out=F

import re
import sys

import pya


# Under klayout -zz, sys.exit with a message ends with status 0 and prints
# nothing, so a fault is printed and then ends the run with status 1.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
# LEF paths in the .lyt count from the DEF's folder, so they are replaced by
# the absolute paths given here; a missing LEF would cost the vias silently.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
# Placement blockages are the placer's, not layout, and the map has no layer
# for them.
lefdef.produce_placement_blockages = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"merge_gds: no cell {top} in the DEF")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The DEF reader draws each cell from its LEF. Those views are emptied and
# the cells' GDS is read over them, which fills them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds.split():
    layout.read(path)

allowed = re.compile(allow_empty) if allow_empty else None
empty = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    fail(f"merge_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

# ----------------------------------------------------------------------------
# Top cell alone
# ----------------------------------------------------------------------------
# Cells of the GDS libraries that the design does not use stay out.
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top)
final_top.copy_tree(top_cell)
final.write(out)
print(f"merge_gds: wrote {out} with {len(list(final.each_cell()))} cells")

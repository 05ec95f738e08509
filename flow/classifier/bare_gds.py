# ============================================================================
# bare_gds.py -- a partition's GDS without the kit cells' drawings
# ============================================================================
# Run by KLayout in batch mode, with gds_in, gds_out and library_gds (space
# separated) set by -rd NAME=VALUE.
#
# The top's GDS reads the kit's cell libraries and then each partition's GDS
# into one layout, where cells of one name add up. A partition's own copies
# of the kit cells would draw every shape twice, so those cells are emptied
# here and keep only their names, which the kit's drawings then fill. The
# partition's own cells, vias among them, stay as drawn.
import klayout.db as db

kit = set()
for path in library_gds.split():
    library = db.Layout()
    library.read(path)
    kit.update(cell.name for cell in library.each_cell())

layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
emptied = 0
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in kit:
        cell.clear()
        emptied += 1
layout.write(gds_out)
print(f"bare_gds: {gds_out}, top cell {top.name}, {emptied} kit cells emptied")

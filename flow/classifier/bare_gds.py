# ============================================================================
# bare_gds.py -- a partition's GDS without the kit cells' drawings
# ============================================================================
# Run by KLayout in batch mode, with gds_in, gds_out and library_gds (space
# separated) set by -rd NAME=VALUE.
#
# The top's GDS reads the kit's cell libraries and then each partition's GDS
# into one layout, where cells of one name add up. A partition's own copies
# of the kit cells would draw every shape twice, so those cells are emptied
# here and keep only their names, which the kit's drawings then fill. Its
# other cells, the vias of its DEF among them, take the partition's name as
# a prefix, since the top's DEF makes vias of the same names with other
# enclosures.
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
renamed = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in kit:
        cell.clear()
        emptied += 1
    else:
        cell.name = f"{top.name}_{cell.name}"
        renamed += 1
layout.write(gds_out)
print(f"bare_gds: {gds_out}, top cell {top.name}, {emptied} kit cells emptied, {renamed} own cells renamed")

# ============================================================================
# merge_gds.py -- routed DEF and cell layouts merged into one GDS
# ============================================================================
# Run by KLayout in batch mode, with these variables (-rd NAME=VALUE):
#   def_file, gds_out, lyt (the platform's technology), lef_files and
#   gds_files (both space separated), empty_masters (glob patterns of macros
#   that the kit ships without a layout).
import fnmatch
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The technology file gives the layer map and what the DEF reader draws. Its
# LEF paths count from the DEF's folder, so they are replaced by full ones, or
# the vias would be lost with only a warning.
technology = db.Technology.technology_from_xml(open(lyt).read())
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = True
config.paths_relative_to_cwd = True

# Every macro comes in as an empty cell of its name, to be filled from the
# cell libraries below.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} gives no single top cell")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
used = {layout.cell(index).name for index in top.called_cells()}
for path in gds_files.split():
    layout.read(path)

empty = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(name)
allowed = [name for name in empty if any(fnmatch.fnmatch(name, pattern) for pattern in empty_masters.split())]
missing = sorted(set(empty) - set(allowed))
if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# Only the design's own hierarchy is written: the libraries' other cells stay
# out.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(gds_out, save)
print(f"merge_gds: {gds_out}, top cell {top.name}, {len(used)} masters, "
      f"left empty: {', '.join(allowed) if allowed else 'none'}")

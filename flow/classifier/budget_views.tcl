# ============================================================================
# budget_views.tcl -- netlist and extracted wires of the ECO stage's layout
# ============================================================================
# The budget ECO measures the top's share at the partitions' pins flat, with
# both levels' netlists and parasitics, as the port budget check does on the
# final layout. This writes the top's half of that from the ECO stage.
source flow/common/setup.tcl
source flow/$flow_design/settings.tcl

load_checkpoint 13_eco
set out [flow_setting BUDGET_DIR]
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $out/13_eco.v

extract_wires $out/13_eco.spef

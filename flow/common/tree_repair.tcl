# ============================================================================
# tree_repair.tcl -- setup and hold repair on the built tree
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/$flow_design/settings.tcl

load_checkpoint_corners 8_clock_tree
load_repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again once the tree is marked as built.
set ::clock_tree_built 1
read_checked_constraints [flow_setting FLOW_SDC]
estimate_parasitics -placement
report_figures before_tree_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup binds at the slow corner and hold at the fast one, both loaded.
repair_design {*}$wire_repair_options {*}[tool_options repair_design]
repair_scan_controls
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin
delay_reset_clears

regions_to_registers
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
check_macros
check_supplies
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $flow_reports/tree_repair_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $flow_reports/tree_repair_hold_$corner.txt
  puts "SLACK $corner setup [format %.1f [worst_slack -max -corner $corner]] ps\
        hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_figures tree_repair
save_checkpoint 9_tree_repair

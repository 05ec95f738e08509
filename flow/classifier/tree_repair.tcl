# ============================================================================
# tree_repair.tcl -- classifier setup and hold repair on the built trees
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl
source flow/common/regions.tcl

load_checkpoint_corners 8_clock_tree
source [flow_setting FLOW_TOP_SETTINGS]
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
repair_design -max_wire_length $max_wire_length {*}[tool_options repair_design]

# Under their case analysis the timer checks no slew on the scan controls'
# nets, which left a partition's scan_en pin at 312 ps against its 221, so
# their limits are repaired once more with the case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design {*}[tool_options repair_design]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The shift mode differs from the functional one, for hold, only in its case
# analysis: scan_en opens the chains and scan_mode the reset bypass. Their
# hold is repaired with both set, then the functional values come back.
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# In shift mode the raw resets are ordinary inputs, and their removal checks
# at the synchronizers' first flops missed by up to 16 ps at FF. The
# functional constraints hide these checks behind the asynchronous resets'
# false path, so the clear pins get a delay cell by name.
foreach pin $removal_delay_pins {
    set_dont_touch [insert_buffer -buffer_cell $removal_delay_cell -load_pins [get_pins $pin] \
        -buffer_name removal_delay -net_name removal_delay]
}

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

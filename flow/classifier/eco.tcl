# ============================================================================
# eco.tcl -- classifier timing repair on the routed layout
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl
source flow/common/regions.tcl

load_checkpoint_corners 12_fill
source [flow_setting FLOW_TOP_SETTINGS]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_checked_constraints [flow_setting FLOW_SDC]
read_spef $flow_build/12_fill.spef

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts "SLACK $stage $corner setup [format %.1f [worst_slack -max -corner $corner]] ps\
              hold [format %.1f [worst_slack -min -corner $corner]] ps"
    }
}
report_slack before_eco

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The extracted wires of the routed layout time the repair. Nets that it
# touches are routed again, and the rest keep their wires.
# Sign-off's extraction put one net 2% over its slew limit where the flow's
# had it under, so the ECO keeps a margin on slew.
set slew_margin 25

remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin {*}[tool_options repair_design]

# Under their case analysis the timer checks no slew on the scan controls'
# nets, which left a partition's scan_en pin at 312 ps against its 221, so
# their limits are repaired once more with the case analysis lifted.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin {*}[tool_options repair_design]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
regions_to_registers
detailed_placement
check_placement -verbose
global_route -end_incremental
report_slack after_repair

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
set bottom [lindex [split $signal_layers -] 0]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_routing_layer \
    -output_drc $flow_reports/eco_drc.rpt -verbose 1
set violations 0
if {[file exists $flow_reports/eco_drc.rpt]} {
    set in [open $flow_reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $in]]
    close $in
}
puts "ROUTE violations $violations"
if {$violations} { flow_fail "ECO route left $violations violations, see $flow_reports/eco_drc.rpt" }

filler_placement $filler_masters
global_connect
check_placement -verbose
check_macros
check_supplies
report_figures eco
save_checkpoint 13_eco

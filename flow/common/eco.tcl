# ============================================================================
# eco.tcl -- timing repair on the routed layout
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/$flow_design/settings.tcl

load_checkpoint_corners 12_fill
load_repair_settings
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
remove_fillers
global_route -start_incremental
repair_design {*}$eco_repair_options {*}[tool_options repair_design]
repair_scan_controls {*}$eco_repair_options
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_shift_hold $eco_hold_margin
regions_to_registers
detailed_placement
check_placement -verbose
global_route -end_incremental
report_slack after_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_reports/eco_limits.txt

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

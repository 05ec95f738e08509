# ============================================================================
# detail_route.tcl -- detailed route without violations
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/$flow_design/settings.tcl

load_checkpoint 10_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$route_with_constraints} {
  set ::clock_tree_built 1
  read_checked_constraints [flow_setting FLOW_SDC]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set bottom [lindex [split $signal_layers -] 0]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top_routing_layer \
  -output_drc $flow_reports/route_drc.rpt -verbose 1

# The router's report lists every violation left at the end.
set violations 0
if {[file exists $flow_reports/route_drc.rpt]} {
  set in [open $flow_reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $in]]
  close $in
}
puts "ROUTE violations $violations"
if {$violations} { flow_fail "detailed route left $violations violations, see $flow_reports/route_drc.rpt" }

check_macros
check_supplies
report_figures detail_route
save_checkpoint 11_detail_route

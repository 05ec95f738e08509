# ============================================================================
# global_route.tcl -- global route and repair on its wires
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/$flow_design/settings.tcl

load_checkpoint_corners 9_tree_repair
load_repair_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_checked_constraints [flow_setting FLOW_SDC]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow that is left.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $flow_reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Timing on the routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_figures global_route_before_repair
repair_design {*}$route_repair_options {*}[tool_options repair_design]
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold $hold_margin

regions_to_registers
detailed_placement
check_placement -verbose
if {$reroute_whole_die} {
  global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $flow_reports/congestion.rpt -verbose
} else {
  global_route -start_incremental
  global_route -end_incremental
}

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $flow_reports/global_route_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    > $flow_reports/global_route_hold_$corner.txt
  puts "SLACK $corner setup [format %.1f [worst_slack -max -corner $corner]] ps\
        hold [format %.1f [worst_slack -min -corner $corner]] ps"
}
check_macros
check_supplies
report_figures global_route
save_checkpoint 10_global_route

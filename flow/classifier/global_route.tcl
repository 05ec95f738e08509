# ============================================================================
# global_route.tcl -- classifier global route and its timing
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl
source flow/common/regions.tcl

load_checkpoint_corners 9_tree_repair
source [flow_setting FLOW_TOP_SETTINGS]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_checked_constraints [flow_setting FLOW_SDC]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow that is left.
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $flow_reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Timing on the routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_figures global_route_before_repair
repair_design {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

regions_to_registers
detailed_placement
check_placement -verbose

# The repairs leave the routes in memory over capacity in places, which an
# incremental route keeps, so the whole die is routed again.
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $flow_reports/congestion.rpt -verbose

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

# ============================================================================
# detail_place.tcl -- placement repair and legal placement
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/$flow_design/settings.tcl

load_checkpoint 6_scan_stitch
load_repair_settings
read_checked_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_figures before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The scan controls are held by case analysis in the functional mode, yet
# reach every flop, so their nets must be buffered too (a router option, by
# tool_options).
buffer_ports -inputs -outputs
repair_design {*}$wire_repair_options {*}[tool_options repair_design]
repair_timing -setup
regions_to_registers

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
check_macros
check_supplies
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $flow_reports/placed_paths.txt
report_checks -path_delay max -format end -endpoint_path_count 1 -group_path_count 200 \
  > $flow_reports/placed_ends.txt
report_figures placed
save_checkpoint 7_placed
if {$placed_netlist} {
  write_verilog -remove_cells [list $tap_master] $flow_build/7_placed.v
}

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A trial global route, for its congestion map and the slack on routed wire
# lengths. Nothing of it is kept.
if {$trial_route} {
  global_route -congestion_report_file $flow_reports/congestion.rpt -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max > $flow_reports/routed_slack.txt
  puts "ROUTED [string trim [exec cat $flow_reports/routed_slack.txt]]"
}

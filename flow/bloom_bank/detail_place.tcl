# ============================================================================
# detail_place.tcl -- bloom_bank placement repair and legal placement
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/bloom_bank/settings.tcl

load_checkpoint 6_scan_stitch
read_checked_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_figures before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is held by case analysis in the functional mode, yet reaches every
# flop, so its net must be buffered too (a router option, by tool_options).
buffer_ports -inputs -outputs
repair_design {*}[tool_options repair_design]
repair_timing -setup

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
report_figures placed
save_checkpoint 7_placed
write_verilog -remove_cells [list $tap_master] $flow_build/7_placed.v

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A trial global route, for its congestion map and the slack on routed wire
# lengths. Nothing of it is kept.
global_route -congestion_report_file $flow_reports/congestion.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max > $flow_reports/routed_slack.txt
puts "ROUTED [string trim [exec cat $flow_reports/routed_slack.txt]]"

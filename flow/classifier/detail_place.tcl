# ============================================================================
# detail_place.tcl -- classifier placement repair and legal placement
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl
source flow/common/regions.tcl

load_checkpoint 6_scan_stitch
source [flow_setting FLOW_TOP_SETTINGS]
read_checked_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_figures before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Wires between the spine's ends and the centre run up to 450 um, so long
# wires are cut before timing repair. scan_en and scan_mode are held by case
# analysis in the functional mode, and still reach every flop and SRAM.
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length {*}[tool_options repair_design]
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

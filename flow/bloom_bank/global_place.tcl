# ============================================================================
# global_place.tcl -- bloom_bank timing-driven global placement
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/bloom_bank/settings.tcl

load_checkpoint 4_scan_swap
read_checked_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# Unconstrained ends are checked once the chains are stitched, since the scan
# inputs of the flops are open until then.
estimate_parasitics -placement
check_macros
check_supplies floorplan
report_figures global_place
save_checkpoint 5_global_place

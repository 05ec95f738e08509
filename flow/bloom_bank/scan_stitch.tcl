# ============================================================================
# scan_stitch.tcl -- bloom_bank scan chains by location
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/bloom_bank/settings.tcl

load_checkpoint 5_global_place

set lengths [stitch_scan_chains $scan_chains scan_in scan_out]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} { flow_fail "scan: chains of $lengths flops are not balanced" }

read_checked_constraints [flow_setting FLOW_SDC]
estimate_parasitics -placement
check_constraints

save_checkpoint 6_scan_stitch
write_verilog -remove_cells [list $tap_master] $flow_build/6_scan_stitch.v

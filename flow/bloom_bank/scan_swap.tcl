# ============================================================================
# scan_swap.tcl -- bloom_bank flops to scan flops
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

load_checkpoint 3_power_grid

swap_scan_flops scan_en
global_connect
check_supplies floorplan

save_checkpoint 4_scan_swap

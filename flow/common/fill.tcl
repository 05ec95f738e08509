# ============================================================================
# fill.tcl -- filler cells and extracted wires
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/$flow_design/settings.tcl

load_checkpoint 11_detail_route

# Fillers carry no metal but the rails, so they go in after routing and
# leave the wires as they are.
filler_placement $filler_masters
global_connect
check_placement -verbose

check_macros
check_supplies
report_figures fill
save_checkpoint 12_fill

# Wires of the filled layout for the ECO stage. Extraction comes last, since
# it drops the router's patches from the database in memory.
extract_wires $flow_build/12_fill.spef

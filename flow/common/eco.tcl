# ============================================================================
# eco.tcl -- timing repair on the routed layout
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/eco_route.tcl
source flow/$flow_design/settings.tcl

eco_session 12_fill $flow_build/12_fill.spef

report_slack before_eco

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The extracted wires of the routed layout time the repair. Nets that it
# touches are routed again, and the rest keep their wires.
remove_fillers
global_route -start_incremental
repair_design {*}$eco_repair_options {*}[tool_options repair_design]
repair_scan_controls {*}$eco_repair_options
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_shift_hold $eco_hold_margin
eco_place_and_route eco
save_checkpoint 13_eco

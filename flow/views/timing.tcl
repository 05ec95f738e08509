# ============================================================================
# timing.tcl -- Liberty view of a partition at one corner
# ============================================================================
# Run once a corner, each in a session of its own: with several corners
# loaded, every view gets the slow corner's clock-to-output.
source flow/common/setup.tcl

load_checkpoint [flow_setting VIEW_CHECKPOINT]

# The constraints come without set_driving_cell, which would add the port
# driver's delay to every arc of the view.
read_sdc [flow_setting VIEW_SDC]
estimate_parasitics -placement

set corner [flow_setting VIEW_CORNER]
write_timing_model -library_name ${flow_design}_$corner -cell_name $flow_design [flow_setting VIEW_LIB]

# ============================================================================
# constraints.tcl -- one mode's constraints resolved on a final layout
# ============================================================================
source flow/common/setup.tcl

load_checkpoint [flow_setting VIEW_CHECKPOINT]

# The port budgets take their reference pin from the built tree, as in the
# final stage, so the written file needs neither the mode switch nor the
# helper that the SDC sources.
set ::clock_tree_built 1
set ::SIGNOFF_MODE [flow_setting VIEW_MODE]
read_sdc [flow_setting VIEW_SDC]

write_sdc -no_timestamp [flow_setting VIEW_MODE_SDC]

# ============================================================================
# classifier_layout.tcl -- laypnr settings of the top level
# ============================================================================
# Sourced by flow/classifier/floorplan.tcl once the netlist is linked, and
# again by the stages that repair.

# Repair otherwise buffers every net that runs over a partition or into one
# against crosstalk, which no limit asks for: 16,600 buffers at the first
# global route of the top.
set_signoff_parts -noise_cures 0

# Repair otherwise takes out port buffers that stand and do not pay, which
# left three APB inputs on logic with no buffer, against sign-off's rule.
set_opt_config -keep_port_buffers 1

# Cells take 5% of the core, so area is cheap: repair may spend 30% of area
# on 1% of the period. Its default of 2.6% stopped the ECO 9 ps short of its
# margin on the control engine's reads from the inner links, and 20% stopped
# it 29 ps short on the reads from link 0, which sign-off then timed 4.9 ps
# late (run R27).
set_opt_config -area_per_period 30

# Those reads cross the die on wires of up to 800 um. Setup repair on the
# global routes keeps the tracks beside its long late nets free, which takes
# coupling off them.
set_opt_config -wide_late_nets 1

# The stages that repair source this file again and repair setup at high
# effort: at normal effort the ECO left the control engine's reads from the
# inner links 12 ps short at sign-off. The effort is a setting of the
# session, not kept in the .odb.
set_effort high

# ============================================================================
# classifier_layout.tcl -- laypnr settings of the top level
# ============================================================================
# Sourced by flow/classifier/floorplan.tcl once the netlist is linked. The
# settings are kept in the .odb, so every later stage has them.

# Repair otherwise buffers every net that runs over a partition or into one
# against crosstalk, which no limit asks for: 16,600 buffers at the first
# global route of the top.
set_signoff_parts -noise_cures 0

# Repair otherwise takes out port buffers that stand and do not pay, which
# left three APB inputs on logic with no buffer, against sign-off's rule.
set_opt_config -keep_port_buffers 1

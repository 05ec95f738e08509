# ============================================================================
# classifier_layout.tcl -- laypnr settings of the top level
# ============================================================================
# Sourced by flow/classifier/floorplan.tcl once the netlist is linked. The
# setting is kept in the .odb, so every later stage has it.

# Repair otherwise buffers every net that runs over a partition or into one
# against crosstalk, which no limit asks for: 16,600 buffers at the first
# global route of the top.
set_signoff_parts -noise_cures 0

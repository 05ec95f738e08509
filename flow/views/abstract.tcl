# ============================================================================
# abstract.tcl -- abstract LEF of a partition from its checkpoint
# ============================================================================
source flow/common/setup.tcl

load_checkpoint [flow_setting VIEW_CHECKPOINT]

# Every layer the partition uses is closed over its whole area, so the top
# routes over it on M6 and M7 only and meets its pins at the edge.
write_abstract_lef -bloat_occupied_layers [flow_setting VIEW_LEF]

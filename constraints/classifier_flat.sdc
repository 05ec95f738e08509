# ============================================================================
# classifier_flat.sdc -- top constraints for both levels timed flat
# ============================================================================
source constraints/classifier.sdc

# The partitions' SRAMs have a typical view only, so they get 10% in place
# of 5%, as in the partition's own constraints.
set partition_typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $partition_typical_only
set_timing_derate -late  1.10 -cell_delay $partition_typical_only

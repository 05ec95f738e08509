# ============================================================================
# corners.tcl -- slow and fast corners with the partition's views
# ============================================================================

# The partition has a view of each corner, the SRAMs one typical view that
# serves both.
proc load_checkpoint_top_corners {name} {
    load_lefs
    define_corners slow fast
    foreach lib [flow_setting FLOW_LIBS] { read_liberty -corner slow $lib }
    foreach lib [flow_setting FLOW_MACRO_LIBS] { read_liberty -corner slow $lib }
    foreach lib [flow_setting FLOW_FAST_LIBS] { read_liberty -corner fast $lib }
    foreach lib [flow_setting FLOW_FAST_MACRO_LIBS] { read_liberty -corner fast $lib }
    read_db $::flow_build/$name.odb
    set_wire_values
}

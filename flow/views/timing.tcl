# ============================================================================
# timing.tcl -- Liberty view of a partition at one corner
# ============================================================================
# Run once a corner, each in a session of its own: with several corners
# loaded, every view gets the slow corner's clock-to-output.
source flow/common/setup.tcl

load_checkpoint [flow_setting VIEW_CHECKPOINT]
set block [ord::get_db_block]

# A checkpoint behind the clock tree gives the view its latency, which the
# top's tree allows for. The constraints come without set_driving_cell, which
# would add the port driver's delay to every arc of the view.
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        set ::clock_tree_built 1
    }
}
read_sdc [flow_setting VIEW_SDC]

# extracted wires once the partition is routed
if {[$clock_net getWire] ne "NULL"} {
    set spef [file rootname [flow_setting VIEW_LIB]].spef
    extract_wires $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set corner [flow_setting VIEW_CORNER]
write_timing_model -library_name ${flow_design}_$corner -cell_name $flow_design [flow_setting VIEW_LIB]

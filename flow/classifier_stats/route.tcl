# ============================================================================
# route.tcl -- routes of the nets that the ECO touched
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl
source flow/classifier_stats/eco_common.tcl

eco_stage_session [eco_checkpoint 4_scan] [flow_setting ECO_START_SPEF]
set block [ord::get_db_block]

set start [dict create]
foreach line [read_list $flow_build/0_start.cells] {
  dict set start [lindex [split $line \t] 0] 1
}
set touched {}
foreach stage {1_cone_import 2_placed 3_clock 4_scan} {
  lappend touched {*}[read_list $flow_build/$stage.nets]
}
set touched [lsort -unique $touched]

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
route_nets $touched
route_in_detail eco_route

finish_routed_stage routed 5_routed

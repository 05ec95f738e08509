# ============================================================================
# eco_route.tcl -- slack report, routing and fill of an ECO on a routed layout
# ============================================================================
# Shared by the timing ECO of both levels and the top's budget ECO. Each
# loads the routed layout with eco_session, opens with remove_fillers and
# global_route -start_incremental, edits, and then calls eco_place_and_route,
# which routes only the nets that changed.

# both corners, the constraints and the extracted wires of a routed layout
proc eco_session {checkpoint spef} {
  load_checkpoint_corners $checkpoint
  load_repair_settings
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set ::clock_tree_built 1
  read_checked_constraints [flow_setting FLOW_SDC]
  read_spef $spef
}

proc report_slack {stage} {
  foreach corner {slow fast} {
    puts "SLACK $stage $corner setup [format %.1f [worst_slack -max -corner $corner]] ps\
          hold [format %.1f [worst_slack -min -corner $corner]] ps"
  }
}

# Legalizes the edited cells, closes the incremental global route, routes in
# detail and fills. A routing violation stops the stage.
proc eco_place_and_route {stage} {
  regions_to_registers
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  report_slack after_$stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::flow_reports/${stage}_limits.txt

  set bottom [lindex [split $::signal_layers -] 0]
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $::top_routing_layer \
    -output_drc $::flow_reports/${stage}_drc.rpt -verbose 1
  set violations 0
  if {[file exists $::flow_reports/${stage}_drc.rpt]} {
    set in [open $::flow_reports/${stage}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $in]]
    close $in
  }
  puts "ROUTE violations $violations"
  if {$violations} { flow_fail "$stage route left $violations violations, see $::flow_reports/${stage}_drc.rpt" }

  filler_placement $::filler_masters
  global_connect
  check_placement -verbose
  check_macros
  check_supplies
  report_figures $stage
}

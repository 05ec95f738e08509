# ============================================================================
# repair.tcl -- timing repair of the ECO on its extracted wires
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/classifier/settings.tcl
source flow/classifier_stats/eco_common.tcl

eco_stage_session [eco_checkpoint 5_routed] $flow_build/5_routed.spef
set block [ord::get_db_block]
report_stage_slack before_repair

set start [dict create]
foreach line [read_list $flow_build/0_start.cells] {
  dict set start [lindex [split $line \t] 0] 1
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# As in the release's timing ECO, at both corners. Start cells are held by
# dont_touch and locked, so that repair only adds buffers and moves or
# resizes new cells, and the clock tree stays as it is. eco_resize_start 1
# frees the start cells other than registers for sizing, where buffers
# alone fall short.
set eco_resize_start 0

set held {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} continue
  if {![$inst isDoNotTouch] && !($eco_resize_start && ![[$inst getMaster] isSequential])} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

global_route -start_incremental
repair_design {*}$eco_repair_options {*}[tool_options repair_design]
repair_scan_controls {*}$eco_repair_options
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_shift_hold $eco_hold_margin
regions_to_registers
detailed_placement
check_placement -verbose
global_route -end_incremental
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $held { $inst setDoNotTouch 0 }

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr added }
}
puts "ECO repair $added cells added"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_reports/repair_limits.txt
route_in_detail eco_repair

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's LEF holds no antenna rules, so the check is expected to find
# nothing. Should it find any, bridges mend them, since the kit has no diode.
set antennas [check_antennas -report_file $flow_reports/repair_antennas.txt]
puts "ROUTE antenna violations $antennas"
if {$antennas} {
  repair_antennas -jumper_only
  route_in_detail eco_antennas
  set antennas [check_antennas -report_file $flow_reports/repair_antennas.txt]
  puts "ROUTE antenna violations after repair $antennas"
  if {$antennas} { flow_fail "$antennas antenna violations left" }
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------
filler_placement $filler_masters
global_connect
check_placement -verbose
finish_routed_stage repaired 6_repaired

# ============================================================================
# stage_report.tcl -- slack and limits of an ECO checkpoint
# ============================================================================
# Timing figures of a stage come from a session of their own: read in the
# stage that edited the nets, the release extraction left the control
# engine's reads 520 ps short where a fresh session found them met.
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl
source flow/classifier_stats/eco_common.tcl

set stage [flow_setting ECO_REPORT_STAGE]
eco_stage_session [eco_checkpoint $stage] [flow_setting ECO_REPORT_SPEF [flow_setting ECO_START_SPEF]]

report_stage_slack $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_reports/${stage}_limits.txt
set in [open $flow_reports/${stage}_limits.txt]
set violations [regexp -all -line {\(VIOLATED\)} [read $in]]
close $in
puts "ECO $stage limits $violations pins over a slew, load or fanout limit"
report_changes $stage
report_figures $stage

# Routed slew of the leaves that took new flops, at SS. The slow corner is
# held to the 60 ps that sign-off allows at TT, since slew on a long leaf
# wire changes little between the corners.
if {$stage in {6_repaired final}} {
  set block [ord::get_db_block]
  set lines {}
  set over 0
  foreach name [read_list $flow_build/3_clock.nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set worst [leaf_slew $net]
    if {$worst == 0.0} continue
    lappend lines [format "%-22s sinks %3d slew %5.1f ps" $name $sinks $worst]
    if {$worst > $clock_max_slew} { incr over }
  }
  write_list $flow_reports/${stage}_clock_leaves.txt $lines
  puts "ECO $stage clock leaves over $clock_max_slew ps: $over of [llength $lines]"
  if {$over} { flow_fail "$over touched clock leaves over $clock_max_slew ps, see $flow_reports/${stage}_clock_leaves.txt" }
}

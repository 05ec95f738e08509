# ============================================================================
# flat_timing.tcl -- both levels timed flat, one mode and corner
# ============================================================================
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode      [setting SIGNOFF_MODE func]
set corner    [setting CHECK_CORNER SS]
set top_spef  [setting CHECK_TOP_SPEF]
set bank_spef [setting CHECK_BANK_SPEF]
set instances [setting CHECK_BANK_INSTANCES]
set reports   [setting CHECK_REPORTS .]
set name      "check_flat_timing $mode $corner"

# design, parasitics and constraints
source signoff/checks/flat_design.tcl

if {$top_spef ne "" && $bank_spef ne ""} {
  set wires "parasitics of both levels"
} elseif {$top_spef ne ""} {
  set wires "the top's parasitics only, the partition's wires not counted"
} elseif {$bank_spef ne ""} {
  set wires "the partition's parasitics only, the top's wires not counted"
} else {
  set wires "no parasitics, wires not counted"
}
append wires [expr {$trees ? ", clocks propagated through the trees" : ", ideal clocks"}]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > $reports/setup_${mode}_${corner}.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $reports/hold_${mode}_${corner}.txt

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts [format "%s: %s (worst setup %s ps, worst hold %s ps; %s)" $name $verdict \
        [sta::format_time $setup 1] [sta::format_time $hold 1] $wires]
if {$verdict eq "FAIL"} { exit 1 }

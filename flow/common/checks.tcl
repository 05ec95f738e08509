# ============================================================================
# checks.tcl -- checks that stop a layout stage
# ============================================================================

proc flow_fail {message} {
  puts "FLOW FAILED: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Reads the SDC and fails on any warning it gives, since the timer only warns
# where a name matches nothing or an exception is left empty.
proc read_checked_constraints {sdc} {
  set log $::flow_reports/sdc_read.log
  log_begin $log
  read_sdc $sdc
  log_end
  set in [open $log]
  set text [read $in]
  close $in
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $text]

  # The fast views of XOR2x2 and XNOR2x2 hold one arc group more than the slow
  # ones, which a session with both corners reports (STA-1122) when it first
  # times the design. That is no fault of the constraints.
  set faults [lsearch -all -inline -not -regexp $faults {STA-1122}]
  if {[llength $faults]} {
    flow_fail "constraints: [join $faults {; }]"
  }
}

proc check_constraints {} {
  set report $::flow_reports/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
  set in [open $report]
  set text [string trim [read $in]]
  close $in
  if {$text ne ""} { flow_fail "check_setup: see $report" }

  with_output_to_variable paths { report_checks -unconstrained -format end -path_delay max }
  if {[regexp {\(unconstrained\)|unconstrained} $paths]} {
    flow_fail "unconstrained endpoints: $paths"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro is placed and fixed, lies inside the core on the manufacturing
# grid, and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    foreach corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$corner % $grid} { flow_fail "macro $name is off the manufacturing grid" }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {![llength $boxes]} { flow_fail "no macro found" }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Before legal placement the cells stand off their rails, so the grid is then
# checked as at the floorplan.
proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} {
    flow_fail "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set options [list -net [$net getName] -error_file $::flow_reports/power_grid_[$net getName].rpt]
    if {$stage eq "floorplan"} { lappend options -floorplanning }
    if {[catch {check_power_grid {*}$options} result] || $result == 0} {
      flow_fail "power grid of [$net getName] is not connected: $result"
    }
  }
}

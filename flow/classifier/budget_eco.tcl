# ============================================================================
# budget_eco.tcl -- delay cells at partition pins that miss their early budget
# ============================================================================
# The top's repair times the partitions through their timing views, which
# carry each pin's own hold need rather than the early bound of the
# partition's budgets, so a short connection can meet flat hold and still
# arrive before the bound that the partition was closed against. The budget
# measurement of the ECO stage's layout lists those pins with the delay each
# needs (budget_pins.py), and this stage puts delay cells there: in front of
# an input pin, or of the loads of an output pin, next to them. The cell is
# the smallest whose delay at FF covers the need, in series where one is not
# enough. The nets that change are routed again and the rest keep their
# wires.
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/regions.tcl
source flow/common/eco_route.tcl
source flow/$flow_design/settings.tcl

eco_session 13_eco [flow_setting BUDGET_DIR]/13_eco.spef
report_slack before_budget

# ----------------------------------------------------------------------------
# Pins and their delay
# ----------------------------------------------------------------------------
set handle [open [flow_setting BUDGET_DIR]/pins.tsv]
set lines [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle

# cells for a need in ps: the last one in series as often as needed
proc budget_cells {need} {
  set cells {}
  set largest [lindex $::budget_delay_cells end]
  while {$need > [lindex $largest 1]} {
    lappend cells [lindex $largest 0]
    set need [expr {$need - [lindex $largest 1]}]
  }
  foreach entry $::budget_delay_cells {
    lassign $entry cell delay
    if {$need <= $delay} {
      lappend cells $cell
      break
    }
  }
  return $cells
}

remove_fillers
global_route -start_incremental
set inserted {}
set count 0
foreach line $lines {
  if {$line eq ""} continue
  lassign [split $line \t] name direction margin need
  set pin [get_pins $name]
  if {[llength $pin] != 1} { flow_fail "budget ECO: no single pin $name" }
  foreach cell [budget_cells $need] {
    if {$direction eq "input"} {
      set loads $pin
    } else {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
                  -buffer_name budget_delay -net_name budget_delay]
    lappend inserted $buffer
  }
  incr count
  puts [format "BUDGET %-28s %-6s margin %6.1f ps need %5.1f ps cells %s" $name $direction $margin $need \
          [join [budget_cells $need] +]]
}
foreach buffer $inserted { set_dont_touch $buffer }
puts "BUDGET $count pins, [llength $inserted] delay cells"

# A delay cell is weak: one behind an output pin, ahead of a load 64 um
# away, left that net at 340 ps of slew against 320 ps. The limits are
# repaired once more as in the ECO stage, and the delay cells keep their
# size.
repair_design {*}$eco_repair_options {*}[tool_options repair_design]

eco_place_and_route budget
save_checkpoint 14_budget

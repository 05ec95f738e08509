# ============================================================================
# port_budgets.tcl -- top's share at every partition pin, one mode and corner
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
set table     [setting CHECK_TABLE]

# The top is timed flat, with both levels' parasitics, and the times are read
# at the hierarchical pins of each instance. There the arrival and the
# required time belong to the top alone, and the partition's clock arrival is
# measured at its own registers in the same session. Timing the top against
# the partition's Liberty view would not do, since the view folds the
# partition's own path and clock insertion into the arcs at its pins, and a
# slack against it shows the sum of both shares.

# ----------------------------------------------------------------------------
# Budgets from the partition's constraints
# ----------------------------------------------------------------------------
# The SDC runs in an interpreter of its own, in which get_ports returns its
# patterns and only the clock, the case analysis and the port delays are
# kept. Any other command that it uses stops the check until it is listed.
proc read_budgets {sdc mode} {
  set reader [interp create]
  $reader eval {
    set budget {}
    set held {}
    proc get_ports {patterns} { return $patterns }
    proc source {args} {}
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc create_clock {args} {
      set ::clock_name   [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
      set ::clock_period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
    }
    proc set_case_analysis {value ports} { lappend ::held {*}$ports }
    proc port_delay {direction arguments} {
      set ports [lindex $arguments end]
      foreach side {max min} {
        set at [lsearch -exact $arguments -$side]
        if {$at < 0} continue
        foreach port $ports { dict set ::budget $port $direction $side [lindex $arguments $at+1] }
      }
    }
    proc set_input_delay  {args} { port_delay input  $args }
    proc set_output_delay {args} { port_delay output $args }
    foreach command {get_clocks get_lib_cells current_design all_inputs all_outputs
                     set_clock_uncertainty set_timing_derate set_max_transition set_max_fanout
                     set_driving_cell set_load} {
      proc $command {args} {}
    }
  }
  $reader eval [list set ::SIGNOFF_MODE $mode]
  set handle [open $sdc]
  $reader eval [read $handle]
  close $handle
  set found [$reader eval { list $::clock_name $::clock_period $::held $::budget }]
  interp delete $reader
  return $found
}

lassign [read_budgets [setting CHECK_BUDGET_SDC] $mode] clock_name budget_period held budgets

# $port is a bit name such as probe_data[3]; an SDC pattern matches the bit
# or, without brackets, the whole bus.
proc pattern_matches {pattern port} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  regsub {\[\d+\]$} $port "" bus
  expr {[string match $glob $port] || [string match $glob $bus]}
}

proc port_budget {port direction} {
  set found {}
  dict for {pattern sides} $::budgets {
    if {[pattern_matches $pattern $port] && [dict exists $sides $direction]} {
      set found [dict get $sides $direction]
    }
  }
  return $found
}

proc port_held {port} {
  foreach pattern $::held { if {[pattern_matches $pattern $port]} { return 1 } }
  return 0
}

# design, parasitics and constraints
source signoff/checks/flat_design.tcl

# The partition's own timing subtracts the uncertainty at every port, so the
# top's required times are read without it to avoid counting it twice.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

# In func mode the top bounds its reset ports with a maximum delay, as
# asynchronous inputs. Their paths reach a partition's rst_n only through the
# scan bypass that scan_mode holds off, and no budget covers them, so they
# are cut here and the synchronized reset is left.
if {$mode eq "func"} {
  set_false_path -from [get_ports {rst_n presetn}]
}

set period [get_property [get_clocks $clock_name] period]
if {abs($period - $budget_period) > 0.001} {
  error "the top's $clock_name has a period of $period ps and the partition's budgets $budget_period ps"
}

# Paths under any other exception of the top would escape the budgets.
foreach side {max min} {
  foreach end [find_timing_paths -through [get_pins -of_objects [get_cells $instances]] \
                 -path_delay $side -group_path_count 1] {
    set group [sta::PathEnd_path_group_name $end]
    if {$group ne $clock_name} {
      error "a $side path through a partition pin is in the top's path group '$group', which no budget covers"
    }
  }
}

# ----------------------------------------------------------------------------
# Times at a pin
# ----------------------------------------------------------------------------
# {{early late} {early late}} of the rise and fall at the pin, for the rise
# of the clock at its source; empty where nothing from it reaches the pin.
# Where others is 0, times from another clock or edge stop the check.
proc pin_times {command pin {others 0}} {
  with_output_to_variable text { $command -digits 4 $pin }
  set found {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      error "$command [get_full_name $pin]: cannot read '$line'"
    }
    if {$clock eq $::clock_name && $edge eq "^"} {
      set found [list [list $rise_early $rise_late] [list $fall_early $fall_late]]
    } elseif {!$others && [llength [lsearch -all -not -exact [list $rise_early $rise_late $fall_early $fall_late] ---]]} {
      error "$command [get_full_name $pin]: timed from ($clock $edge), which has no budget"
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Reconvergence credit
# ----------------------------------------------------------------------------
# The timer takes the derate off the clock path that a path's launch and
# capture registers share, and the check does the same: each path through
# the pin keeps its own credit (crpr, positive for setup and negative for
# hold) and the worst path sets the share. The shared path lies in the top's
# tree above the instance's clk pin, and the partition's own timing starts
# its clock at that pin with no such derate, so the credit belongs to the
# top's share. Without it a top register and a partition register on the
# same branch would be charged the derate twice.
proc credited_times {pin side} {
  set instance [get_full_name [get_property $pin instance]]
  set entering [expr {[get_property $pin direction] eq "input"}]
  set times {}
  foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 16 -endpoint_path_count 2] {
    # A hierarchical pin is no point of the path and takes its driver's
    # times, the last point before the path crosses the boundary.
    set at {}
    set before {}
    foreach point [$end points] {
      set inside [string match $instance/* [get_full_name [$point pin]]]
      if {$before ne "" && $inside == $entering && [lindex $before 1] != $entering} {
        set at [[lindex $before 0] arrival]
        break
      }
      set before [list $point $inside]
    }
    if {$at eq ""} { error "a path through [get_full_name $pin] does not pass it" }
    set offset [expr {[$end data_arrival_time] - $at}]
    # arrival with the credit, and the required time at the pin, which
    # already holds it
    lappend times [list [expr {($at - [$end crpr]) * 1e12}] \
                        [expr {([$end data_required_time] - $offset) * 1e12}]]
  }
  if {![llength $times]} { error "no $side path through [get_full_name $pin]" }
  return $times
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# The budgets are set against the mean clock arrival over the partition's
# rising-edge registers, each midway between its early and late arrival.
# SRAMs and clock gates are no sinks of the tree and are left out.
set arrivals [dict create]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set instance [get_property $pin instance]
  if {[get_property $instance is_macro] || [get_property $instance is_clock_gate]} continue
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $instances} continue
  set times [lindex [pin_times report_arrival $pin 1] 0]
  if {[llength $times] != 2 || "---" in $times} {
    error "no arrival of $clock_name at [get_full_name $pin]"
  }
  dict lappend arrivals $owner [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------
# Shares are measured from the mean arrival, path by path with the credit
# above. An input's late share is its latest arrival and its early share its
# earliest. An output's late share is the period less its setup required
# time, and its early share the negative of its hold required time. Every
# bound is the port delay of the SDC. report_arrival and report_required
# still decide whether a pin is timed at all.
set rows {}
foreach instance $instances {
  if {![dict exists $arrivals $instance]} { error "no register found in $instance" }
  set registers [dict get $arrivals $instance]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "%s: %d registers, mean clock arrival %.1f ps" $instance [llength $registers] $mean]

  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    if {$port eq "clk"} continue
    set late_share  -
    set early_share -
    set budget [port_budget $port $direction]
    if {[port_held $port]} {
      set status held
    } elseif {![dict exists $budget max] || ![dict exists $budget min]} {
      set status unbudgeted
    } elseif {[catch {pin_times [expr {$direction eq "input" ? "report_arrival" : "report_required"}] $pin} times]} {
      set status unreadable
      if {![string match STA-* $times]} { error $times }
    } else {
      set early {}
      set late  {}
      foreach pair $times {
        lassign $pair low high
        if {$low ne "---"} { lappend early $low }
        if {$high ne "---"} { lappend late $high }
      }
      if {![llength $early] || ![llength $late]} {
        set status untimed
      } elseif {$direction eq "input"} {
        set status      timed
        set late_share  [expr {[tcl::mathfunc::max {*}[lmap pair [credited_times $pin max] {lindex $pair 0}]] - $mean}]
        set early_share [expr {[tcl::mathfunc::min {*}[lmap pair [credited_times $pin min] {lindex $pair 0}]] - $mean}]
      } else {
        set status      timed
        set late_share  [expr {$mean + $period - [tcl::mathfunc::min {*}[lmap pair [credited_times $pin max] {lindex $pair 1}]]}]
        set early_share [expr {$mean - [tcl::mathfunc::max {*}[lmap pair [credited_times $pin min] {lindex $pair 1}]]}]
      }
    }
    set bounds [lmap side {max min} { expr {[dict exists $budget $side] ? [dict get $budget $side] : "-"} }]
    lappend rows [list $instance $port $direction $status $late_share {*}$bounds $early_share $mean]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set handle [open $table.new w]
puts $handle [join {instance pin direction status late_share late_bound early_bound early_share mean} \t]
foreach row $rows {
  puts $handle [join [lmap value $row { expr {[string is double -strict $value] ? [format %.2f $value] : $value} }] \t]
}
close $handle
file rename -force $table.new $table
puts "port budgets $mode $corner: [llength $rows] pins measured at [llength $instances] instances"

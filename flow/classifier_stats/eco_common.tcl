# ============================================================================
# eco_common.tcl -- sessions, names and figures of the ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
# Both corners and the constraints, on a database given by its path. The
# wires come from the release layout's extraction until the ECO is routed,
# so new nets and the new pins of old ones carry no wire until then.
proc eco_stage_session {odb spef} {
  load_kit_corners
  read_db $odb
  set_wire_values
  load_repair_settings
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set ::clock_tree_built 1
  read_checked_constraints [flow_setting FLOW_SDC]
  read_spef $spef
}

proc eco_checkpoint {name} {
  return $::flow_build/$name.odb
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# The database keeps the brackets of flattened names escaped, as in
# u_control.core_ack_rdata\[3\]$_SDFFE_PP0P_.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { flow_fail "eco: no cell $name in the database" }
  return $inst
}

proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

# ----------------------------------------------------------------------------
# Lists between stages
# ----------------------------------------------------------------------------
# Each stage lists the nets whose pins it changed, by name. The routing stage takes
# the wires off all of them and routes them again.
proc write_touched_nets {stage names} {
  set block [ord::get_db_block]
  set names [lsort -unique [lmap name $names { if {[$block findNet $name] eq "NULL"} continue; set name }]]
  set out [open $::flow_build/$stage.nets w]
  puts $out [join $names \n]
  close $out
  puts "ECO $stage nets touched [llength $names]"
}

proc read_list {path} {
  if {![file exists $path]} { flow_fail "eco: no list $path" }
  set in [open $path]
  set lines [split [string trim [read $in]] \n]
  close $in
  return [lsearch -all -inline -not -exact $lines ""]
}

proc write_list {path lines} {
  set out [open $path w]
  puts $out [join $lines \n]
  close $out
}

# ----------------------------------------------------------------------------
# Figures against the release database
# ----------------------------------------------------------------------------
# Fillers and decaps come and go with every routing round and are left out.
proc placed_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} continue
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc write_start_cells {path} {
  set out [open $path w]
  dict for {name place} [placed_cells] {
    puts $out [join [concat [list $name] $place] \t]
  }
  close $out
}

# cells added, removed, resized and moved since the release database, with
# a list of each and the boxes of the added cells in um
proc report_changes {stage} {
  set start [dict create]
  foreach line [read_list $::flow_build/0_start.cells] {
    set fields [split $line \t]
    dict set start [lindex $fields 0] [lrange $fields 1 end]
  }
  set now [placed_cells]
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name place} $now {
    if {![dict exists $start $name]} {
      lappend added $name
      continue
    }
    set before [dict get $start $name]
    if {[lindex $before 0] ne [lindex $place 0]} { lappend resized $name }
    if {[lrange $before 1 end] ne [lrange $place 1 end]} { lappend moved $name }
  }
  dict for {name place} $start {
    if {![dict exists $now $name]} { lappend removed $name }
  }
  puts "ECO $stage cells added [llength $added] removed [llength $removed] resized [llength $resized]\
        moved [llength $moved]"
  set block [ord::get_db_block]
  set boxes {}
  foreach name $added {
    set box [[$block findInst $name] getBBox]
    lappend boxes [format "%s %.3f %.3f %.3f %.3f" $name [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
    write_list $::flow_reports/${stage}_$kind.txt [lsort -dictionary [lmap name $names { string map {\\ {}} $name }]]
  }
  write_list $::flow_reports/${stage}_added_boxes.txt $boxes
  return [llength $moved]
}

proc report_stage_slack {stage} {
  foreach corner {slow fast} {
    puts "SLACK $stage $corner setup [format %.1f [worst_slack -max -corner $corner]] ps\
          hold [format %.1f [worst_slack -min -corner $corner]] ps"
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The stages edit nets in sessions of their own, so the wires and guides of
# the nets they list are taken off inside an incremental session, and the
# router routes every net that has none. Without -allow_congestion the
# global route stops on any overflow left.
proc route_nets {names} {
  global_route -start_incremental
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net clearGuides
    incr cleared
  }
  global_route -end_incremental
  puts "ROUTE global route of $cleared touched nets, overflow 0"
}

# Nets named in a router violation report
proc violation_nets {path} {
  set names {}
  if {![file exists $path]} { return $names }
  set in [open $path]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $in]] { lappend names $name }
  close $in
  return [lsort -unique $names]
}

# A detailed route that leaves a violation stops the stage. The router
# reroutes old nets beside the touched ones and can stop with shorts on M6
# over the trie SRAMs between old and new wires. The wires of every net in
# such a violation are then taken off and routed again, up to three rounds.
proc route_in_detail {label} {
  set bottom [lindex [split $::signal_layers -] 0]
  set report $::flow_reports/${label}_drc.rpt
  for {set round 1} {$round <= 3} {incr round} {
    file delete -force $report
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $::top_routing_layer \
      -output_drc $report -verbose 1
    set nets [violation_nets $report]
    set violations 0
    if {[file exists $report]} {
      set in [open $report]
      set violations [regexp -all -line {^\s*violation type} [read $in]]
      close $in
    }
    puts "ROUTE $label round $round violations $violations on [llength $nets] nets"
    if {$violations == 0 || $round == 3} break
    file copy -force $report $::flow_reports/${label}_round${round}_drc.rpt
    route_nets $nets
  }
  puts "ROUTE $label violations $violations"
  if {$violations} { flow_fail "$label left $violations violations, see $report" }
}

# ----------------------------------------------------------------------------
# End of a routed stage
# ----------------------------------------------------------------------------
# Extraction comes last, since it drops the router's patches from the
# database in memory.
proc finish_routed_stage {label checkpoint} {
  check_macros
  check_supplies
  if {[report_changes $label]} {
    flow_fail "$label stage moved start cells, see $::flow_reports/${label}_moved.txt"
  }
  report_figures $label
  save_checkpoint $checkpoint
  extract_wires $::flow_build/$checkpoint.spef
}

# ----------------------------------------------------------------------------
# Leaves of the release clock tree
# ----------------------------------------------------------------------------
# A leaf net is driven by a tree buffer and clocks registers, as the release
# clock stage found them. Only buffers reached from clk through buffers and
# inverters qualify, so that no new flop lands behind a clock gate. Each
# entry holds the net, its driver and its sink count.
proc free_leaves {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  set free [dict create]
  set queue [list $clock_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set free [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} continue
    set driver ""
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [$master getName]]} { set driver [$iterm getInst] }
      } else {
        incr sinks
        if {[$master isSequential] && ![$master isBlock]} { incr registers }
      }
    }
    if {$driver eq "" || !$registers || ![dict exists $free [[[$driver findITerm A] getNet] getName]]} continue
    lappend leaves [list $net $driver $sinks]
  }
  if {![llength $leaves]} { flow_fail "clock: no leaf nets found" }
  return $leaves
}

proc strong_leaf {driver} {
  return [regexp {^BUFx([89]|[1-9][0-9])} [[$driver getMaster] getName]]
}

# worst slew at the register clock pins of a leaf
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc clock_latency {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# mean latency and the centre of a leaf's registers, in ps and dbu
proc leaf_registers {net} {
  set latency 0.0
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} continue
    set latency [expr {$latency + [clock_latency $inst]}]
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  return [list [expr {$latency / $count}] [expr {$x / $count}] [expr {$y / $count}]]
}

# The latency that new flops aim at: the mean of the release registers that
# the new logic meets, those that feed its cones and the changed registers.
proc target_latency {} {
  set block [ord::get_db_block]
  set start [dict create]
  foreach line [read_list $::flow_build/0_start.cells] {
    dict set start [lindex [split $line \t] 0] 1
  }
  set partners [dict create]
  foreach line [read_list $::flow_build/1_cone_import.changed] {
    dict set partners [db_name $line] 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [dict exists $start [$driver getName]] && [[$driver getMaster] isSequential]
            && ![[$driver getMaster] isBlock]} {
          dict set partners [$driver getName] 1
        }
      }
    }
  }
  set sum 0.0
  foreach name [dict keys $partners] { set sum [expr {$sum + [clock_latency [$block findInst $name]]}] }
  set target [expr {$sum / [dict size $partners]}]
  puts [format "ECO clock target latency %.1f ps, the mean of %d release registers next to the new logic" \
          $target [dict size $partners]]
  return $target
}

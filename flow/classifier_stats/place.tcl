# ============================================================================
# place.tcl -- scan twins and placement of the imported cells
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/regions.tcl
source flow/classifier/settings.tcl
source flow/classifier_stats/eco_common.tcl

eco_stage_session [eco_checkpoint 1_cone_import] [flow_setting ECO_START_SPEF]
set block [ord::get_db_block]
set touched {}

set start [dict create]
foreach line [read_list $flow_build/0_start.cells] {
  dict set start [lindex [split $line \t] 0] 1
}

# Fillers go until the routing stage fills again, so that the new cells
# find free sites.
remove_fillers

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# As in the release flow, each new flop becomes its SDFH twin under the same
# name, with the scan enable on the port until the scan stage.
lassign $scan_flop_map pattern replacement
set enable [port_net scan_en]
set registers {}
foreach name [read_list $flow_reports/eco_registers.txt] {
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {![regexp $pattern $master]} { flow_fail "scan: new flop $name ($master) has no scan twin" }
  set scan [[ord::get_db] findMaster [regsub $pattern $master $replacement]]
  if {$scan eq "NULL"} { flow_fail "scan: no view of [regsub $pattern $master $replacement]" }
  set old [$inst getName]
  set new [odb::dbInst_create $block $scan "${old}_scan_swap"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
  }
  [$new findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $new rename $old
  lappend registers $new
}
lappend touched scan_en
puts "scan: [llength $registers] new flops swapped"
global_connect

# ----------------------------------------------------------------------------
# Target places
# ----------------------------------------------------------------------------
# Each new cell goes to the mean of its nets' other pins, repeated until the
# cells that only meet each other settle. Nets with more than
# placement_fanout pins (clock, scan enable, resets) pull no cell. A new
# flop follows its loads alone: the event flops, pulled half way to the
# bank links, left the counters' adder 72 um of wire behind them, where the
# transfer from a link has the whole cycle to itself.
set placement_fanout 40
set placement_rounds 40

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} { lappend new_cells $inst }
}

proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc settle {cells rounds} {
  global place
  set movable [dict create]
  foreach inst $cells { dict set movable [$inst getName] 1 }

  # fixed pins and movable neighbours of each net of a new cell
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      dict set nets [$net getName] $net
    }
  }
  set members [dict create]
  dict for {name net} $nets {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > $::placement_fanout} continue
    set fixed {}
    set moving {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $movable [$inst getName]]} {
        lappend moving [$inst getName]
      } else {
        lappend fixed [pin_place $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set members $name [list $fixed [lsort -unique $moving]]
  }

  # start at the fixed pins, or at the centre of all of them
  set sum_x 0
  set sum_y 0
  set count 0
  dict for {name entry} $members {
    foreach point [lindex $entry 0] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
      incr count
    }
  }
  set centre [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
  set cell_nets [dict create]
  foreach inst $cells {
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      if {$sequential && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $members [$net getName]]} continue
      dict lappend cell_nets [$inst getName] [$net getName]
    }
  }
  foreach inst $cells {
    set name [$inst getName]
    if {![info exists place($name)]} { set place($name) $centre }
  }

  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set name [$inst getName]
      if {![dict exists $cell_nets $name]} continue
      set x 0.0
      set y 0.0
      set weight 0
      foreach net [dict get $cell_nets $name] {
        lassign [dict get $members $net] fixed moving
        foreach point $fixed {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
          incr weight
        }
        foreach other $moving {
          if {$other eq $name} continue
          set x [expr {$x + [lindex $place($other) 0]}]
          set y [expr {$y + [lindex $place($other) 1]}]
          incr weight
        }
      }
      if {$weight} { set place($name) [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]] }
    }
  }
}

settle $new_cells $placement_rounds

# ----------------------------------------------------------------------------
# Nearest copies
# ----------------------------------------------------------------------------
# An input that the import could take from several copies of one net (a
# reset tree's leaves, a register's buffered outputs) moves to the copy
# whose driver lies nearest its target place. Copies that fed only the
# swept gates are gone.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_place $iterm] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

set moved_inputs 0
foreach line [read_list $flow_build/1_cone_import.alternatives] {
  set fields [split $line \t]
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL"} { flow_fail "eco: no cell [lindex $fields 0]" }
  set iterm [$inst findITerm [lindex $fields 1]]
  lassign $place([$inst getName]) x y
  set best ""
  foreach name [lrange $fields 2 end] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set point [driver_place $net]
    if {$point eq ""} continue
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set current [$iterm getNet]
  if {$best ne "" && $best ne $current} {
    $iterm disconnect
    $iterm connect $best
    lappend touched [$current getName] [$best getName]
    incr moved_inputs
  }
}
puts "ECO placement $moved_inputs inputs moved to a nearer copy of their net"
settle $new_cells [expr {$placement_rounds / 2}]

# ----------------------------------------------------------------------------
# Trie strips
# ----------------------------------------------------------------------------
# Each strip is the box of its SRAMs. The channels between them are reached
# only over the SRAMs, on M5 and M6, which the release's link buses already
# fill.
set strips {}
foreach prefix {u_trie_src u_trie_dst} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}.* [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {![llength $boxes]} { flow_fail "eco: no SRAMs under $prefix" }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  lappend strips [list $x_min $y_min $x_max $y_max]
}

# The band between strips that an x lies in, counted from the left. A place
# inside a strip belongs to the band on the side of the die's centre, where
# the counters and the control engine lie.
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
proc strip_band {x} {
  set band 0
  foreach strip $::strips {
    lassign $strip x_min y_min x_max y_max
    if {$x > ($x_max < $::die_centre ? $x_min : $x_max)} { incr band }
  }
  return $band
}

# ----------------------------------------------------------------------------
# Flops beside release leaves
# ----------------------------------------------------------------------------
# The new logic lies right of the source trie strip, where the release placed
# few registers, 50 to 85 um from the nearest leaf buffers. Flops hung there
# from where their loads put them gave leaf wires that reached 106 ps of
# slew at SS once routed, against the 60 ps that sign-off allows at TT. Each
# new flop therefore goes to the registers of a leaf, at most
# leaf_new_flops to a leaf (one to a buffer under x8), chosen by distance
# plus clock_latency_cost um for each ps of latency away from the target,
# and the logic settles again around the flops. Leaves a few um apart
# differ by up to 170 ps, since the release tree clocks the control
# engine's corner early.
set leaf_new_flops     6
set leaf_sinks         32
set clock_latency_cost 0.25
#
# A flop whose leaf lay across a trie strip from its logic gave wires over the
# strip's SRAMs, on which the router left over 1,000 shorts on M6, so a leaf
# across a strip costs as much as 1 mm of distance.
set strip_crossing_cost [ord::microns_to_dbu 1000]

# Latency is measured with the new flops off the clock port, whose wire on
# the port would delay the whole tree.
set clock_net [[$block findBTerm clk] getNet]
set flops {}
foreach inst $new_cells {
  if {[[$inst getMaster] isSequential]} {
    [$inst findITerm CLK] disconnect
    lappend flops $inst
  }
}
set target [target_latency]
set leaves {}
set widest 0
foreach entry [free_leaves] {
  lassign $entry net driver sinks
  lassign [leaf_registers $net] latency x y
  lappend leaves [list [$net getName] $x $y $latency $sinks [strong_leaf $driver]]
  set widest [expr {max($widest, $sinks)}]
}
foreach inst $flops { [$inst findITerm CLK] connect $clock_net }

set chosen_leaves {}
set taken [dict create]
set moved_flops 0.0
foreach inst $flops {
  lassign $place([$inst getName]) x y
  set ranked {}
  foreach leaf $leaves {
    lassign $leaf name leaf_x leaf_y latency sinks strong
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set cost [expr {$distance + [ord::microns_to_dbu $clock_latency_cost] * abs($latency - $target)}]
    if {[strip_band $leaf_x] != [strip_band $x]} { set cost [expr {$cost + $strip_crossing_cost}] }
    lappend ranked [list $cost $distance $leaf]
  }
  set chosen ""
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry cost distance leaf
    lassign $leaf name leaf_x leaf_y latency sinks strong
    set count [expr {[dict exists $taken $name] ? [dict get $taken $name] : 0}]
    if {$count >= ($strong ? $leaf_new_flops : 1) || $sinks + $count >= ($strong ? $leaf_sinks : $widest)} continue
    set chosen $name
    break
  }
  if {$chosen eq ""} { flow_fail "eco: no leaf has room for [plain_name $inst]" }
  dict incr taken $chosen
  set place([$inst getName]) [list $leaf_x $leaf_y]
  set moved_flops [expr {$moved_flops + [ord::dbu_to_microns $distance]}]
  lappend chosen_leaves "[$inst getName]\t$chosen"
}
write_list $flow_build/2_placed.leaves $chosen_leaves
puts [format "ECO placement %d new flops beside the registers of %d leaves, moved %.1f um on average" \
        [llength $flops] [dict size $taken] [expr {$moved_flops / max(1, [llength $flops])}]]

# the logic settles around the placed flops
foreach inst $flops {
  lassign $place([$inst getName]) x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
settle [lmap inst $new_cells { if {[[$inst getMaster] isSequential]} continue; set inst }] $placement_rounds

# ----------------------------------------------------------------------------
# Cells out of the trie strips
# ----------------------------------------------------------------------------
# New cells placed between the trie SRAMs left shorts on M6 that the router
# could not clear, so every new cell is kept out of each strip's SRAM rows,
# and the strips are blocked while the legalizer works. A cell goes to the
# side toward the die's centre: put on the nearer side, cells on both sides
# of the source strip sent new wires across its SRAMs, and the router left
# 668 violations on M6 there after three rounds.
set strip_margin [ord::microns_to_dbu 2.0]

set kept_out 0
foreach inst $new_cells {
  set name [$inst getName]
  lassign $place($name) x y
  foreach strip $strips {
    lassign $strip x_min y_min x_max y_max
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
    if {$x_max < $die_centre} {
      set x [expr {$x_max + $strip_margin}]
    } else {
      set x [expr {$x_min - $strip_margin}]
    }
    set place($name) [list $x $y]
    incr kept_out
  }
}
puts "ECO placement $kept_out new cells kept out of the trie strips"

set strip_blockages {}
foreach strip $strips {
  lassign $strip x_min y_min x_max y_max
  lappend strip_blockages [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# Every start cell is locked while the legalizer works, so that only the new
# cells move, and is set back to PLACED after.
set die [$block getDieArea]
foreach inst $new_cells {
  lassign $place([$inst getName]) x y
  set master [$inst getMaster]
  set x [expr {max([$die xMin], min([$die xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$die yMin], min([$die yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO placement [llength $locked] start cells locked, [llength $new_cells] new cells placed"
regions_to_registers
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach blockage $strip_blockages { odb::dbBlockage_destroy $blockage }
if {[llength [$block getBlockages]]} { flow_fail "eco: blockages left in the database" }
check_placement -verbose

# distance of each new cell from its target
set total 0.0
set largest 0.0
foreach inst $new_cells {
  lassign $place([$inst getName]) x y
  set box [$inst getBBox]
  set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
  set total [expr {$total + $distance}]
  set largest [expr {max($largest, $distance)}]
}
puts [format "ECO placement new cells %.1f um from their targets on average, %.1f um at most" \
        [expr {$total / max(1, [llength $new_cells])}] $largest]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_supplies
write_touched_nets 2_placed $touched
if {[report_changes placed]} { flow_fail "placement moved start cells, see $flow_reports/placed_moved.txt" }
save_checkpoint 2_placed

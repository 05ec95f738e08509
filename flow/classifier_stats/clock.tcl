# ============================================================================
# clock.tcl -- new flops on the leaves of the release clock tree
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl
source flow/classifier_stats/eco_common.tcl

eco_stage_session [eco_checkpoint 2_placed] [flow_setting ECO_START_SPEF]
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set touched [list [$clock_net getName]]

# ----------------------------------------------------------------------------
# Leaves of the free-running tree
# ----------------------------------------------------------------------------
# A leaf net is driven by a tree buffer and clocks registers, as the release
# clock stage found them. Only buffers reached from clk through buffers and
# inverters qualify, so that no new flop lands behind a clock gate.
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
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} continue
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {[string match BUF* [$master getName]]} { set driver [$iterm getInst] }
    } else {
      incr sinks
    }
  }
  if {$driver eq "" || ![dict exists $free [[[$driver findITerm A] getNet] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock]} { incr registers }
  }
  if {!$registers} continue
  lappend leaves [list $net $driver]
  set room([$net getName]) $sinks
  set strong([$net getName]) [regexp {^BUFx([89]|[1-9][0-9])} [[$driver getMaster] getName]]
  set widest [expr {max($widest, $sinks)}]
}
if {![llength $leaves]} { flow_fail "clock: no leaf nets found" }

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

set release_slew 0.0
foreach leaf $leaves {
  set net [lindex $leaf 0]
  set slew_before([$net getName]) [leaf_slew $net]
  set release_slew [expr {max($release_slew, $slew_before([$net getName]))}]
}

# ----------------------------------------------------------------------------
# Nearest leaf with room
# ----------------------------------------------------------------------------
# The release leaves hold up to 24 sinks, most of them close to that, so a
# leaf driven by a buffer of x8 or more may take new flops up to
# clock_leaf_sinks, and a smaller one up to the release's own maximum: a
# BUFx4 leaf at 32 sinks reached 68 ps of slew at SS once routed. The
# slews of the touched leaves are checked below.
#
# Leaves a few um apart differ by up to 170 ps in latency, since the release
# tree clocks the control engine's corner early. Taken by distance alone,
# the 96 counter flops landed on leaves from 428 to 605 ps and their adder
# missed setup by 72 ps. Each new flop therefore takes the leaf with room
# that is nearest once every ps of latency away from a target counts as
# clock_latency_cost um. The target is the mean latency of the release
# registers that the new logic meets: those that feed its cones and the
# changed registers.
set clock_leaf_sinks   32
set clock_latency_cost 0.5
#
# The new flops leave the clock port before any latency is measured, since
# their wire on the port delays the whole tree.
set new_flops {}
foreach name [read_list $flow_reports/eco_registers.txt] {
  set inst [find_inst $name]
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne $clock_net} { flow_fail "clock: $name is not on the clock port" }
  $pin disconnect
  lappend new_flops $inst
}

proc clock_latency {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

set start [dict create]
foreach line [read_list $flow_build/0_start.cells] {
  dict set start [lindex [split $line \t] 0] 1
}
set partners [dict create]
foreach line [read_list $flow_build/1_cone_import.changed] {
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

foreach leaf $leaves {
  lassign $leaf net driver
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    set sum [expr {$sum + [clock_latency [$iterm getInst]]}]
    incr count
  }
  set latency([$net getName]) [expr {$sum / $count}]
}

set hung [dict create]
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set ranked {}
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    set skew [expr {abs($latency([$net getName]) - $target)}]
    lappend ranked [list [expr {$distance + [ord::microns_to_dbu $clock_latency_cost] * $skew}] $distance $net]
  }
  set chosen ""
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry cost distance net
    if {$room([$net getName]) < ($strong([$net getName]) ? $clock_leaf_sinks : $widest)} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} { flow_fail "clock: no leaf has room for [$inst getName]" }
  [$inst findITerm CLK] connect $chosen
  incr room([$chosen getName])
  dict lappend hung [$chosen getName] $inst
  lappend touched [$chosen getName]
  puts [format "clock: %-44s on %-22s %6.1f um from its buffer, leaf latency %5.1f ps" [plain_name $inst] \
          [$chosen getName] [ord::dbu_to_microns $distance] $latency([$chosen getName])]
}
set fullest [tcl::mathfunc::max {*}[lmap leaf [dict keys $hung] { set room($leaf) }]]
puts "ECO clock [llength $new_flops] new flops on [dict size $hung] leaves, at most $fullest sinks a leaf\
      (release $widest)"

# ----------------------------------------------------------------------------
# Latency and limits
# ----------------------------------------------------------------------------
# Each new flop's clock arrival is set against the mean of the release
# flops on its leaf, late (slow corner) and early (fast corner).
read_spef [flow_setting ECO_START_SPEF]
set lines {}
set worst 0.0
dict for {leaf members} $hung {
  set net [$block findNet $leaf]
  set old {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst in $members || ![[$inst getMaster] isSequential]} continue
    lappend old [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  foreach {label property} {late arrival_max_rise early arrival_min_rise} {
    set sum 0.0
    foreach pin $old { set sum [expr {$sum + [get_property $pin $property]}] }
    set mean [expr {[llength $old] ? $sum / [llength $old] : 0.0}]
    foreach inst $members {
      set arrival [get_property [get_pins [$inst getName]/CLK] $property]
      set offset [expr {$arrival - $mean}]
      set worst [expr {max($worst, abs($offset))}]
      lappend lines [format "%-44s %-22s %-5s %7.1f %7.1f %+6.1f" [plain_name $inst] $leaf $label $arrival \
                       $mean $offset]
    }
  }
}
write_list $flow_reports/clock_latency.txt [concat [list [format "%-44s %-22s %-5s %7s %7s %6s" \
  flop leaf path latency leaf_mean offset]] $lines]
puts [format "ECO clock new flops within %.1f ps of the mean latency of their leaf's release flops" $worst]

# A touched leaf may reach the worst clock slew of the release tree and no
# more, and no pin of it may break a limit of the views.
set leaf_slews {}
dict for {leaf members} $hung {
  set slew [leaf_slew [$block findNet $leaf]]
  lappend leaf_slews [format "%-22s sinks %3d slew %5.1f ps, %5.1f ps before" $leaf $room($leaf) $slew \
                        $slew_before($leaf)]
  if {$slew > max($release_slew, $clock_max_slew)} {
    flow_fail [format "clock: leaf %s reaches %.1f ps of slew, over the release tree's %.1f ps" $leaf $slew \
                 $release_slew]
  }
}
write_list $flow_reports/clock_leaves.txt $leaf_slews
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_reports/clock_limits.txt
set in [open $flow_reports/clock_limits.txt]
set text [read $in]
close $in
dict for {leaf members} $hung {
  foreach iterm [[$block findNet $leaf] getITerms] {
    if {[string first "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] " $text] >= 0} {
      flow_fail "clock: a limit is broken on leaf $leaf, see $flow_reports/clock_limits.txt"
    }
  }
}
puts [format "ECO clock worst slew on a touched leaf %.1f ps, release tree %.1f ps" \
        [tcl::mathfunc::max {*}[lmap leaf [dict keys $hung] { leaf_slew [$block findNet $leaf] }]] $release_slew]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_touched_nets 3_clock $touched
if {[report_changes clock]} { flow_fail "clock stage moved start cells" }
save_checkpoint 3_clock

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
set leaves {}
set widest 0
foreach entry [free_leaves] {
  lassign $entry net driver sinks
  lappend leaves [list $net $driver]
  set room([$net getName]) $sinks
  set widest [expr {max($widest, $sinks)}]
}

set release_slew 0.0
foreach leaf $leaves {
  set net [lindex $leaf 0]
  set slew_before([$net getName]) [leaf_slew $net]
  set release_slew [expr {max($release_slew, $slew_before([$net getName]))}]
}

# ----------------------------------------------------------------------------
# Leaves chosen at placement
# ----------------------------------------------------------------------------
# The placement stage put each new flop beside the registers of the leaf it
# chose for it, and this stage hangs the flop on that leaf.
set new_flops {}
foreach name [read_list $flow_reports/eco_registers.txt] {
  set inst [find_inst $name]
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne $clock_net} { flow_fail "clock: $name is not on the clock port" }
  $pin disconnect
  lappend new_flops $inst
}

set plan [dict create]
foreach line [read_list $flow_build/2_placed.leaves] {
  lassign [split $line \t] flop leaf
  dict set plan $flop $leaf
}
set hung [dict create]
foreach inst $new_flops {
  set name [$inst getName]
  if {![dict exists $plan $name]} { flow_fail "clock: no leaf chosen for [plain_name $inst]" }
  set chosen [$block findNet [dict get $plan $name]]
  if {$chosen eq "NULL" || ![info exists room([$chosen getName])]} {
    flow_fail "clock: [dict get $plan $name] is not a leaf of the release tree"
  }
  [$inst findITerm CLK] connect $chosen
  incr room([$chosen getName])
  dict lappend hung [$chosen getName] $inst
  lappend touched [$chosen getName]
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

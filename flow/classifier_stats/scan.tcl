# ============================================================================
# scan.tcl -- new flops stitched into the nearest core scan chains
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/classifier/settings.tcl
source flow/classifier_stats/eco_common.tcl

eco_stage_session [eco_checkpoint 3_clock] [flow_setting ECO_START_SPEF]
set block [ord::get_db_block]
set touched {}

# ----------------------------------------------------------------------------
# Chains of the release
# ----------------------------------------------------------------------------
# Chains scan_in[k] to scan_out[k] of the core domain hold the top's clk
# flops, ordered by clock leaf, and start and end on flops that belong to no
# synchronizer. The new flops go between two flops inside such a chain, so
# that ends and domains stay as they are.
set new_flops [lmap name [read_list $flow_reports/eco_registers.txt] { find_inst $name }]
foreach inst $new_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { flow_fail "scan: [plain_name $inst] is already stitched" }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set links {}
foreach chain $core_chains {
  lassign [chain_of "scan_in\[$chain\]" "scan_out\[$chain\]"] flops head tail passed
  set length($chain) [llength $flops]
  foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
    lappend links [list $chain $previous $next [centre $previous] [centre $next]]
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Segments by clock leaf
# ----------------------------------------------------------------------------
# The new flops of one leaf form a segment, walked from flop to nearest
# flop, so that a shift passes between flops of one clock buffer. Each
# segment, the largest first, goes into the link whose two flops lie nearest
# its middle, where a chain already longer than the shortest pays
# scan_balance um a flop of difference. Without that charge the crossbar's
# band took 128 of the 163 flops into one chain.
set scan_balance 1.0
set groups [dict create]
foreach inst $new_flops {
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set groups [lsort -stride 2 -index 1 -command {apply {{a b} { expr {[llength $b] - [llength $a]} }}} $groups]
foreach chain $core_chains { set grown($chain) $length($chain) }

set used [dict create]
set inserted [dict create]
dict for {leaf members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]

  set shortest [tcl::mathfunc::min {*}[lmap chain $core_chains { set grown($chain) }]]
  set best ""
  foreach link $links {
    lassign $link chain previous next previous_place next_place
    if {[dict exists $used $previous]} continue
    set cost [expr {[distance $previous_place $middle] + [distance $next_place $middle]
                    + [ord::microns_to_dbu $scan_balance] * ($grown($chain) - $shortest)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
  }
  if {$best eq ""} { flow_fail "scan: no link left for leaf $leaf" }
  lassign $best chain previous next
  dict set used $previous 1

  # nearest-neighbour walk from the flop next to the link's first flop
  set order {}
  set left $members
  set here [centre $previous]
  while {[llength $left]} {
    set pick ""
    foreach inst $left {
      set d [distance [centre $inst] $here]
      if {$pick eq "" || $d < $pick_distance} {
        set pick $inst
        set pick_distance $d
      }
    }
    lappend order $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    set here [centre $pick]
  }

  # the net that fed the next flop, hold buffers and all, now feeds the
  # segment, and the segment's last flop feeds the next flop
  set into [$next findITerm SI]
  set feed [$into getNet]
  $into disconnect
  lappend touched [$feed getName]
  foreach inst $order {
    [$inst findITerm SI] connect $feed
    set feed [output_net [$inst findITerm QN]]
    lappend touched [$feed getName]
  }
  $into connect $feed
  dict incr inserted $chain [llength $order]
  incr grown($chain) [llength $order]
  puts [format "scan: %2d flops of leaf %-22s into chain %d between %s and %s" [llength $order] $leaf $chain \
          [plain_name $previous] [plain_name $next]]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Each new flop takes the scan enable net of the nearest release flop, a
# leaf of the enable's buffer tree, instead of the port.
set enable [[$block findBTerm scan_en] getNet]
foreach inst $new_flops {
  set here [centre $inst]
  set nearest ""
  foreach link $links {
    set d [distance [lindex $link 3] $here]
    if {$nearest eq "" || $d < $nearest_distance} {
      set nearest [lindex $link 1]
      set nearest_distance $d
    }
  }
  set net [[$nearest findITerm SE] getNet]
  set pin [$inst findITerm SE]
  $pin disconnect
  $pin connect $net
  lappend touched [$net getName]
}
lappend touched [$enable getName]

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Every chain of the top is walked again. Chains 0 to 3 run through the
# partitions and hold no flop of the top.
set lines {}
foreach chain [concat $core_chains [list $apb_chain]] {
  lassign [chain_of "scan_in\[$chain\]" "scan_out\[$chain\]"] flops head tail passed
  set before [expr {[info exists length($chain)] ? $length($chain) : [llength $flops]}]
  set added [expr {[dict exists $inserted $chain] ? [dict get $inserted $chain] : 0}]
  if {[llength $flops] != $before + $added} {
    flow_fail "scan: chain $chain holds [llength $flops] flops, expected $before + $added"
  }
  if {[string match $chain_end_exclude [[lindex $flops 0] getName]] ||
      [string match $chain_end_exclude [[lindex $flops end] getName]]} {
    flow_fail "scan: chain $chain ends on a synchronizer flop"
  }
  lappend lines [format "chain %d  %5d flops  %+4d" $chain [llength $flops] $added]
  puts "ECO scan chain $chain of [llength $flops] flops, $added new"
}
foreach chain $bank_chains {
  lappend lines [format "chain %d  through the partitions" $chain]
}
write_list $flow_reports/scan_chains.txt $lines
set stitched 0
foreach count [dict values $inserted] { incr stitched $count }
if {$stitched != [llength $new_flops]} { flow_fail "scan: $stitched of [llength $new_flops] new flops stitched" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_touched_nets 4_scan $touched
if {[report_changes scan]} { flow_fail "scan stage moved start cells" }
save_checkpoint 4_scan

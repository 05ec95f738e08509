# ============================================================================
# scan.tcl -- scan flop swap and stitching by location
# ============================================================================
# Both work on the database alone, since the router has no scan commands.
# ASAP7's scan flop SDFHx* matches DFFHQNx* in size step, threshold and the
# inverted output, so a swap keeps the stored polarity.

set scan_flop_map {{^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} {SDFH\1_ASAP7_75t_\2}}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { flow_fail "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each plain flop becomes its scan twin under the same name and place, with
# the scan enable on SE. Any other sequential cell stops the flow.
proc swap_scan_flops {enable_port} {
  lassign $::scan_flop_map pattern replacement
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} continue
    if {![regexp $pattern $name]} {
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} { flow_fail "scan: flop [$inst getName] ($name) has no scan twin" }
      continue
    }
    set scan [$db findMaster [regsub $pattern $name $replacement]]
    if {$scan eq "NULL"} { flow_fail "scan: no view of [regsub $pattern $name $replacement]" }

    set old [$inst getName]
    set new [odb::dbInst_create $block $scan "${old}_scan_swap"]
    $new setOrient [$inst getOrient]
    $new setLocation {*}[$inst getLocation]
    $new setPlacementStatus [$inst getPlacementStatus]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        [$new findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$new findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $new rename $old
    incr swapped
  }
  puts "scan: $swapped flops swapped"
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The flops are cut by x into equal groups, one a chain. Inside a group they
# run up and down four columns, so that each chain starts and ends on the
# south side, where the scan pins are.
proc stitch_scan_chains {count in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} { flow_fail "scan: [$inst getName] is already stitched" }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set total [llength $flops]
  if {$total < $count} { flow_fail "scan: $total flops for $count chains" }

  set flops [lsort -integer -index 0 $flops]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set group [lrange $flops $first $last]
    set size [llength $group]

    set order {}
    for {set column 0} {$column < 4} {incr column} {
      set part [lrange $group [expr {$column * $size / 4}] [expr {($column + 1) * $size / 4 - 1}]]
      set part [lsort -integer -index 1 $part]
      if {$column % 2} { set part [lreverse $part] }
      lappend order {*}$part
    }

    set net [port_net "$in_port\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN]]
    }

    set bterm [$block findBTerm "$out_port\[$chain\]"]
    if {$bterm eq "NULL"} { flow_fail "scan: no port $out_port\[$chain\]" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      remove_dead_ties $old
    }
    $bterm connect $net
    lappend lengths [llength $order]
  }
  puts "scan: chains of [join $lengths {, }] flops"
  return $lengths
}

# A tie cell left driving nothing after its port moved to a chain goes.
proc remove_dead_ties {net} {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach inst $drivers {
    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------
# After the tree is built, each chain keeps its flops but visits them leaf
# net by leaf net, so that a flop shifts into a neighbour on the same clock
# buffer. Skew between neighbours then falls from tens of ps to a few, and
# hold repair pads only the steps from one leaf to the next. Buffers that
# served the old order alone are removed.
proc scan_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# The flops of one chain in order, the net that feeds the first one, the pin
# (an output buffer's input or the port) that takes the last one, and the
# buffers passed on the way.
proc chain_of {in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set flops {}
  set passed {}
  set head ""
  while {1} {
    set next ""
    set queue [list $net]
    while {[llength $queue] && $next eq ""} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_port} { set next [list end $bterm $current] }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          set next [list flop $inst $current]
        } elseif {$pin eq "A" && [scan_buffer $inst]} {
          set out [[$inst findITerm Y] getNet]
          if {$out eq "NULL"} continue
          set ports [lmap bterm [$out getBTerms] { $bterm getName }]
          if {$out_port in $ports} {
            set next [list end $iterm $current]
          } else {
            lappend queue $out
            lappend passed $inst
          }
        }
      }
    }
    if {$next eq ""} { flow_fail "scan: chain from $in_port is broken after [llength $flops] flops" }
    lassign $next kind object feeding
    if {$head eq ""} { set head $feeding }
    if {$kind eq "end"} { return [list $flops $head $object $passed] }
    if {$object in $flops} { flow_fail "scan: chain from $in_port meets [$object getName] twice" }
    lappend flops $object
    set net [output_net [$object findITerm QN]]
  }
}

proc order_chains_by_leaf {count in_port out_port} {
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [chain_of "$in_port\[$chain\]" "$out_port\[$chain\]"] flops head tail passed

    # leaf groups, with the centre of their flops in this chain
    set groups [dict create]
    foreach inst $flops {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaves {}
    dict for {leaf members} $groups {
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set size [llength $members]
      lappend leaves [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $members]
    }

    # up and down four columns of leaves, as the first stitch ran
    set leaves [lsort -integer -index 0 $leaves]
    set total [llength $leaves]
    set order {}
    for {set column 0} {$column < 4} {incr column} {
      set part [lrange $leaves [expr {$column * $total / 4}] [expr {($column + 1) * $total / 4 - 1}]]
      set part [lsort -integer -index 1 $part]
      if {$column % 2} { set part [lreverse $part] }
      foreach leaf $part {
        set members {}
        foreach inst [lindex $leaf 2] { lappend members [list {*}[$inst getLocation] $inst] }
        set members [lsort -integer -index 1 $members]
        if {$column % 2} { set members [lreverse $members] }
        foreach member $members { lappend order [lindex $member 2] }
      }
    }
    if {[llength $order] != [llength $flops]} { flow_fail "scan: chain $chain lost flops in ordering" }

    # take the old links off and link anew
    foreach inst $flops { [$inst findITerm SI] disconnect }
    set net $head
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net [$inst findITerm QN]]
    }
    $tail disconnect
    $tail connect $net

    # buffers of the old order that now drive nothing
    set removed 0
    set changed 1
    while {$changed} {
      set changed 0
      set kept {}
      foreach inst $passed {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
          lappend kept $inst
          continue
        }
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        incr removed
        set changed 1
      }
      set passed $kept
    }
    lappend lengths [llength $order]
    puts "scan: chain $chain of [llength $order] flops over [llength $leaves] leaf nets, $removed buffers removed"
  }
  return $lengths
}

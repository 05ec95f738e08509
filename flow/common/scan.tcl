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

# ============================================================================
# cone_import.tcl -- changed register cones into the routed release database
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl
source flow/classifier_stats/eco_common.tcl

eco_stage_session [flow_setting ECO_START] [flow_setting ECO_START_SPEF]
report_stage_slack start
write_start_cells $flow_build/0_start.cells

set block [ord::get_db_block]
set cones [flow_setting ECO_CONES]
set touched {}

# ----------------------------------------------------------------------------
# References to nets
# ----------------------------------------------------------------------------
# A leaf of a cone is a net of the database, named by the pins that drive
# its copies (the gate or register first, then buffered copies), or a net
# of the import itself. The first copy is connected here, and placement
# later takes the nearest.
set new_nets [dict create]
set alternatives {}

proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { flow_fail "eco: net $name exists already" }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

proc pin_net {cell pin} {
  if {$cell eq "port"} {
    set bterm [$::block findBTerm $pin]
    if {$bterm eq "NULL"} { flow_fail "eco: no port $pin" }
    set net [$bterm getNet]
  } else {
    set iterm [[find_inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} { flow_fail "eco: $cell has no pin $pin" }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} { flow_fail "eco: $cell/$pin drives no net" }
  return $net
}

proc reference_nets {fields} {
  set kind [lindex $fields 0]
  if {$kind eq "net"} { return [list [new_net [lindex $fields 1]]] }
  if {$kind ne "pin"} { flow_fail "eco: unknown reference $fields" }
  set nets {}
  foreach {cell pin} [lrange $fields 1 end] { lappend nets [pin_net $cell $pin] }
  return $nets
}

proc connect {iterm fields} {
  set nets [reference_nets $fields]
  $iterm connect [lindex $nets 0]
  lappend ::touched [[lindex $nets 0] getName]
  if {[llength $nets] > 1} {
    lappend ::alternatives [join [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      {*}[lmap net $nets { $net getName }]] \t]
  }
}

proc create_cell {name master} {
  set view [[ord::get_db] findMaster $master]
  if {$view eq "NULL"} { flow_fail "eco: no view of $master" }
  set inst [odb::dbInst_create $::block $view [db_name $name]]
  if {$inst eq "NULL"} { flow_fail "eco: cell $name exists already" }
  return $inst
}

# ----------------------------------------------------------------------------
# Import
# ----------------------------------------------------------------------------
# New registers keep the names of the patched netlist, since sign-off pairs
# registers by name, and hang on the clock port until the clock stage moves
# them to a leaf of the tree. Gates of the cones are new cells eco_*.
set clock_net [[$block findBTerm clk] getNet]
set registers {}
set gates 0
set reconnected {}
set old_nets {}

set handle [open $cones/import.tsv]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  lassign $fields kind name
  switch -- $kind {
    register {
      set inst [create_cell $name [lindex $fields 2]]
      [$inst findITerm CLK] connect $clock_net
      lappend registers $inst
    }
    cell {
      create_cell $name [lindex $fields 2]
      incr gates
    }
    output {
      [[find_inst $name] findITerm [lindex $fields 2]] connect [new_net [lindex $fields 4]]
    }
    input {
      connect [[find_inst $name] findITerm [lindex $fields 2]] [lrange $fields 3 end]
    }
    connect {
      set iterm [[find_inst $name] findITerm [lindex $fields 2]]
      if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
        lappend reconnected [plain_name [$iterm getInst]]
      }
      connect $iterm [lrange $fields 3 end]
    }
    default { flow_fail "eco: unknown line in import list: $line" }
  }
}
close $handle
set reconnected [lsort -unique $reconnected]
puts "ECO import [llength $registers] new registers, [llength $reconnected] changed registers\
      reconnected, $gates gates, [dict size $new_nets] nets"
write_list $flow_build/1_cone_import.alternatives $alternatives
write_list $flow_build/1_cone_import.changed $reconnected

set expected [llength [lsearch -all [read_list $cones/registers.tsv] "*\tchanged\t*"]]
if {[llength $reconnected] != $expected} {
  flow_fail "eco: [llength $reconnected] registers reconnected, $expected listed as changed"
}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# Gates whose outputs drive nothing are removed, and the nets that fed them
# are checked in turn. Registers, macros, the clock tree, taps, ties still in
# use and cells held by dont_touch stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $name]} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { return 0 }
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} { return 0 }
    }
  }
  return 1
}

set removed {}
set queue $old_nets
lappend touched {*}$old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![sweepable $inst]} continue
    set outputs {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
      if {[$pin isOutputSignal]} {
        lappend outputs $pin_net
      } else {
        lappend queue [$pin_net getName]
        lappend touched [$pin_net getName]
      }
    }
    lappend removed [plain_name $inst]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {![llength [$output getITerms]]} { odb::dbNet_destroy $output }
    }
    break
  }
}
puts "ECO sweep [llength $removed] dead gates removed"
write_list $flow_reports/eco_removed.txt [lsort -dictionary $removed]
write_list $flow_reports/eco_registers.txt [lsort -dictionary [lmap inst $registers { plain_name $inst }]]

global_connect
check_supplies floorplan

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
lappend touched {*}[dict keys $new_nets]
write_touched_nets 1_cone_import $touched
report_changes cone_import
save_checkpoint 1_cone_import

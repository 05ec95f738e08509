# ============================================================================
# setup.tcl -- kit, design and checkpoint loading for layout stages
# ============================================================================

proc flow_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "flow setting $name is not set"
}

set flow_design   [flow_setting FLOW_DESIGN]
set flow_build    [flow_setting FLOW_BUILD]
set flow_platform [flow_setting FLOW_PLATFORM]
set flow_reports  $flow_build/reports
file mkdir $flow_reports

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
proc load_lefs {} {
  read_lef [flow_setting FLOW_TECH_LEF]
  foreach lef [flow_setting FLOW_CELL_LEFS] { read_lef $lef }
  foreach lef [flow_setting FLOW_MACRO_LEFS] { read_lef $lef }
}

proc load_kit {} {
  load_lefs

  # Cell views first, since the first Liberty file sets the units (ps, fF).
  foreach lib [flow_setting FLOW_LIBS] { read_liberty $lib }
  foreach lib [flow_setting FLOW_MACRO_LIBS] { read_liberty $lib }
}

# Slow and fast corners in one session, for repair after the clock tree. The
# SRAM views are typical only and serve both corners. Macros that have a fast
# view of their own (the top's partitions) are read from FLOW_FAST_MACRO_LIBS.
proc load_kit_corners {} {
  load_lefs
  define_corners slow fast
  foreach lib [flow_setting FLOW_LIBS] { read_liberty -corner slow $lib }
  foreach lib [flow_setting FLOW_MACRO_LIBS] { read_liberty -corner slow $lib }
  foreach lib [flow_setting FLOW_FAST_LIBS] { read_liberty -corner fast $lib }
  set fast_macro_libs [flow_setting FLOW_FAST_MACRO_LIBS [flow_setting FLOW_MACRO_LIBS]]
  foreach lib $fast_macro_libs { read_liberty -corner fast $lib }
}

proc set_wire_values {} {
  source $::flow_platform/setRC.tcl
  set_dont_use [flow_setting FLOW_DONT_USE]
}

# ----------------------------------------------------------------------------
# Router options
# ----------------------------------------------------------------------------
# Options that only the router in use has are kept in the tool layer and
# appended by command name, so that the stage scripts read as plain OpenROAD.
proc tool_options {command} { return {} }
if {[flow_setting FLOW_TOOL_OPTIONS none] ne "none"} { source [flow_setting FLOW_TOOL_OPTIONS] }

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
proc load_netlist {netlist} {
  load_kit
  read_verilog $netlist
  link_design $::flow_design
  set_wire_values
}

proc load_checkpoint {name} {
  load_kit
  read_db $::flow_build/$name.odb
  set_wire_values
}

proc load_checkpoint_corners {name} {
  load_kit_corners
  read_db $::flow_build/$name.odb
  set_wire_values
}

proc save_checkpoint {name} {
  write_db $::flow_build/$name.odb
  write_def $::flow_build/$name.def
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# Wires of the routed layout with the kit's one extraction model, for the
# timer of the stage and the next. The same model serves both corners.
proc extract_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
  write_spef $spef
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Utilization counts standard cells, taps included, fill and decap left out,
# over the core less the macro footprints.
proc standard_cell_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
    incr cells
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set free [expr {$core_area - $macro_area}]
  return [dict create cells $cells area $area core $core_area macros $macro_area \
            utilization [expr {100.0 * $area / $free}]]
}

proc report_figures {stage} {
  set figures [standard_cell_figures]
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set line [format "%-14s cells %6d  area %8.1f um2  utilization %5.1f%%  WNS %s ps  TNS %s ps" \
              $stage [dict get $figures cells] [dict get $figures area] [dict get $figures utilization] $wns $tns]
  puts "FIGURES $line"
  set out [open $::flow_reports/$stage.figures w]
  puts $out $line
  close $out
}

# Under their case analysis the timer checks no slew on the scan controls'
# nets, which left a partition's scan_en pin at 312 ps against its 221 and
# the partition's own scan_en tree at 259 ps against 250, so both levels
# repair their limits once more with the case analysis lifted.
proc repair_scan_controls {args} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design {*}$args {*}[tool_options repair_design]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# ============================================================================
# synth.tcl -- gatesyn script for one hardened level
# ============================================================================
# Run as: gatesyn tools/synth.tcl, with the settings in the environment
# (tools/tools.mk sets them from the level's make file).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "synth.tcl: $name is not set"
}

set top      [setting SYNTH_TOP]
set sources  [setting SYNTH_SOURCES]
set sdc      [setting SYNTH_SDC]
set libs     [setting SYNTH_LIBS]
set macros   [setting SYNTH_MACRO_LIBS]
set netlist  [setting SYNTH_NETLIST]
set reports  [setting SYNTH_REPORTS]
set stages   [setting SYNTH_STAGES]
set dont_use [setting SYNTH_DONT_USE]
set threads  [setting SYNTH_THREADS 1]
set effort   [setting SYNTH_EFFORT medium]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Cell libraries first, since the first one fixes the units (ps, fF); the SRAM
# views are in ns and pF.
foreach lib $libs { read_liberty $lib }
foreach lib $macros { read_liberty $lib }
set_dont_use $dont_use
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design and register rules
# ----------------------------------------------------------------------------
read_rtl -top $top -include rtl -arrays registers {*}$sources

# Registers keep their names, stored polarity and duplicates, so that sign-off
# can pair them with the RTL and every flop has a scan twin of equal polarity.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also one whose enable synthesis finds constant.
set gates [get_cells -hierarchical -filter "is_hierarchical == false && ref_name =~ ICG*" *]
if {[llength $gates]} { set_dont_touch $gates }
puts "clock gates kept: [llength $gates]"

# The reset synchronizers' bypass cells stay as written. Merged into other
# logic, they give the raw reset a path that case analysis can't cut.
set bypass [get_cells -hierarchical -filter "is_hierarchical == false" *u_bypass*]
if {[llength $bypass]} { set_dont_touch $bypass }
puts "reset bypass cells kept: [llength $bypass]"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file mkdir $reports
synthesize -effort $effort -stages $stages

report_results                > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage             > $reports/synth_cells.txt
report_checks -path_count 10  > $reports/synth_paths.txt
write_netlist $netlist

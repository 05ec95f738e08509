# ============================================================================
# flat_design.tcl -- both netlists linked flat with parasitics and SDC
# ============================================================================
# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Cell views first, since the first Liberty file sets the units (ps, fF).
foreach lib [setting CHECK_LIBS] { read_liberty $lib }
foreach lib [setting CHECK_MACRO_LIBS] { read_liberty $lib }

read_verilog [setting CHECK_BANK_NETLIST]
read_verilog [setting CHECK_TOP_NETLIST]
link_design classifier

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The SDC sets the port loads, and a load set after read_spef is timed
# wrongly until the SPEF is read again, so the parasitics are read on both
# sides of it.
proc read_parasitics {top bank instances} {
  if {$top ne ""} { read_spef $top }
  if {$bank ne ""} {
    foreach instance $instances { read_spef -path $instance $bank }
  }
}

set trees [expr {[setting CHECK_TREES 0] == 1}]
if {$trees} { set ::clock_tree_built 1 }
read_parasitics $top_spef $bank_spef $instances

set ::SIGNOFF_MODE $mode
read_sdc [setting CHECK_SDC]

if {$trees} { set_propagated_clock [all_clocks] }
read_parasitics $top_spef $bank_spef $instances

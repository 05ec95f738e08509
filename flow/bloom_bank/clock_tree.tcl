# ============================================================================
# clock_tree.tcl -- bloom_bank clock tree with the SRAMs on its leaves
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/bloom_bank/settings.tcl

load_checkpoint 7_placed
read_checked_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The SRAM clock pins are sinks of the register tree here, each behind a leaf
# buffer of its own, and are checked below. A tree builder that gives macros
# a tree of their own, balanced apart from the registers, would fail that
# check.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}[tool_options clock_tree_synthesis]

# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------
set lengths [order_chains_by_leaf $scan_chains scan_in scan_out]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  flow_fail "scan: chains of $lengths flops are not balanced"
}

# ----------------------------------------------------------------------------
# Legal placement and reports
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_checked_constraints [flow_setting FLOW_SDC]
estimate_parasitics -placement
report_clock_skew > $flow_reports/clock_skew.txt

# SRAM clock pins: reached through buffers alone, no clock gate, and within
# the registers' spread of rising-edge arrival, widened by the skew bound.
proc ungated {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $clock_max_skew}]
set latest   [expr {[tcl::mathfunc::max {*}$arrivals] + $clock_max_skew}]
set out [open $flow_reports/sram_clocks.txt w]
puts $out [format "registers and skew bound %8.1f to %8.1f ps" $earliest $latest]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set iterm [$inst findITerm clk]
  set arrival [get_property [get_pins "[string map {\\ {}} $name]/clk"] arrival_max_rise]
  puts $out [format "%-40s %8.1f ps on %s" $name $arrival [[$iterm getNet] getName]]
  if {![ungated [$iterm getNet] $root]} { flow_fail "clock tree: $name is not clocked through buffers alone" }
  if {$arrival < $earliest || $arrival > $latest} {
    flow_fail "clock tree: $name at [format %.1f $arrival] ps, outside [format %.1f $earliest] to [format %.1f $latest] ps"
  }
}
close $out
report_clock_skew -hold >> $flow_reports/clock_skew.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  > $flow_reports/clock_tree_paths.txt
check_macros
check_supplies
report_figures clock_tree
save_checkpoint 8_clock_tree

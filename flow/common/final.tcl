# ============================================================================
# final.tcl -- final database, netlist and extracted timing
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/$flow_design/settings.tcl

load_checkpoint_corners [flow_setting FLOW_FINAL_FROM]
set ::clock_tree_built 1
read_checked_constraints [flow_setting FLOW_SDC]

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches from the
# database.
write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $flow_build/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_wires $flow_build/final.spef
read_spef $flow_build/final.spef

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -format full_clock_expanded \
    > $flow_reports/final_setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
    > $flow_reports/final_hold_$corner.txt
  puts "SLACK $corner setup [format %.1f [worst_slack -max -corner $corner]] ps\
        hold [format %.1f [worst_slack -min -corner $corner]] ps\
        TNS [format %.1f [total_negative_slack -max -corner $corner]] ps"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_reports/final_limits.txt
report_clock_skew > $flow_reports/final_clock_skew.txt
report_figures final

# The repairs before this stage measured the layout before their own route,
# which can move neighbouring nets onto longer paths, so a pin left over its
# slew, load or fanout limit here stops the flow.
set limits [open $flow_reports/final_limits.txt]
set violators [regexp -all -line {\(VIOLATED\)} [read $limits]]
close $limits
if {$violators} {
  flow_fail "final: $violators pins over their slew, load or fanout limits, see $flow_reports/final_limits.txt"
}

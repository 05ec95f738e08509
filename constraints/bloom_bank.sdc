# ============================================================================
# bloom_bank.sdc -- bloom_bank partition constraints
# ============================================================================
# Times in ps, capacitances in fF.

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "bloom_bank.sdc: unknown mode $mode" }

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period [expr {$mode eq "shift" ? 10000.0 : 941.0}]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# Variation and design rules
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

set_max_transition 250 [current_design]
set_max_fanout     32  [current_design]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set scan_level [expr {$mode eq "shift" ? 1 : 0}]

# The functional mode holds scan off and the shift mode holds the enable and
# the SRAM chip-enable block on, so each mode times one setting of the scan
# muxes.
set_case_analysis $scan_level [get_ports scan_en]
set_case_analysis $scan_level [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every input enters a port register and every output leaves one. Outside,
# each pin meets a bank_link register in the spine 50 to 450 um away: a
# clock-to-output of about 60 ps, up to 330 ps of repeated M6/M7 wire at SS,
# and 5% derate, about 410 ps in all. The top gets 60% of the period
# (565 ps) on both sides, and the partition keeps 40% (376 ps) from a pin to
# its register, or from a register to its pin, less setup and uncertainty.
# The early side assumes at least 5% of the functional period outside for
# inputs and none for outputs, which the shortest spine connection exceeds.
# The shift mode keeps that early bound in absolute time (47.05 ps), since
# the same wires and registers set it at any period. rst_n comes from the
# top's reset synchronizer over a like distance and keeps the same budget.
#
# The scan chain runs from bank to bank across the die, up to about 570 um
# between two banks' edges, where the hop needs about 750 ps in all. The
# scan_in to SI and flop to scan_out paths are short, so in func the top
# takes 80% of the period at scan inputs and 72% at scan outputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set functional_period 941.0

set input_late   [expr {0.60 * $period}]
set input_early  [expr {0.05 * $functional_period}]
set output_late  [expr {0.60 * $period}]
set output_early 0.0

set scan_input_late  [expr {$mode eq "func" ? 0.80 * $period : $input_late}]
set scan_output_late [expr {$mode eq "func" ? 0.72 * $period : $output_late}]

# probe and filter
set probe_inputs  [get_ports {probe_valid probe_data[*]}]
set probe_outputs [get_ports {probe_hold filter_valid filter_pass filter_tag[*] credit_return}]

# hit records and credits
set hit_inputs  [get_ports hit_credit]
set hit_outputs [get_ports {hit_valid hit_data[*]}]

# control bus
set ctl_inputs  [get_ports {ctl_valid ctl_op[*] ctl_addr[*] ctl_wdata[*]}]
set ctl_outputs [get_ports {ctl_done ctl_rdata[*]}]

# synchronous reset
set reset_inputs [get_ports rst_n]

foreach inputs [list $probe_inputs $hit_inputs $ctl_inputs $reset_inputs] {
  set_input_delay {*}$outside -max $input_late  $inputs
  set_input_delay {*}$outside -min $input_early $inputs
}
foreach outputs [list $probe_outputs $hit_outputs $ctl_outputs] {
  set_output_delay {*}$outside -max $output_late  $outputs
  set_output_delay {*}$outside -min $output_early $outputs
}

# scan
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max $scan_input_late  $scan_inputs
set_input_delay  {*}$outside -min $input_early      $scan_inputs
set_output_delay {*}$outside -max $scan_output_late $scan_outputs
set_output_delay {*}$outside -min $output_early     $scan_outputs

# ============================================================================
# classifier.sdc -- top constraints, modes func and shift
# ============================================================================
# Units are the kit's: ps and fF.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "classifier.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    set core_period 941
    set apb_period  10000
} else {
    set core_period 10000
    set apb_period  10000
}

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The trie SRAMs and the hit store have a typical view only, so they get
# 10% in place of 5%.
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan controls low, shift mode holds them high.
# scan_mode also selects the reset synchronizer bypass.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

set header_inputs  [get_ports {hdr_valid hdr_data[*]}]
set header_outputs [get_ports hdr_ready]
set result_inputs  [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set apb_inputs     [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_in    [get_ports {scan_in[8]}]
set apb_scan_out   [get_ports {scan_out[8]}]
set core_other_in  [get_ports {rst_n scan_en scan_mode}]
set apb_other_in   [get_ports presetn]

if {$mode eq "func"} {
    # header, 425 ps
    set_input_delay  {*}$core_outside -max 425 $header_inputs
    set_input_delay  {*}$core_outside -min 0   $header_inputs
    set_output_delay {*}$core_outside -max 425 $header_outputs
    set_output_delay {*}$core_outside -min 0   $header_outputs

    # result, 375 ps
    set_input_delay  {*}$core_outside -max 375 $result_inputs
    set_input_delay  {*}$core_outside -min 0   $result_inputs
    set_output_delay {*}$core_outside -max 375 $result_outputs
    set_output_delay {*}$core_outside -min 0   $result_outputs

    # APB, 5 ns against pclk
    set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
    set_input_delay  {*}$apb_outside -min 0    $apb_inputs
    set_output_delay {*}$apb_outside -max 5000 $apb_outputs
    set_output_delay {*}$apb_outside -min 0    $apb_outputs

    # resets and scan, 425 ps in and 375 ps out
    set_input_delay  {*}$core_outside -max 425 [concat $core_other_in $core_scan_in]
    set_input_delay  {*}$core_outside -min 0   [concat $core_other_in $core_scan_in]
    set_input_delay  {*}$apb_outside  -max 425 [concat $apb_other_in $apb_scan_in]
    set_input_delay  {*}$apb_outside  -min 0   [concat $apb_other_in $apb_scan_in]
    set_output_delay {*}$core_outside -max 375 $core_scan_out
    set_output_delay {*}$core_outside -min 0   $core_scan_out
    set_output_delay {*}$apb_outside  -max 375 $apb_scan_out
    set_output_delay {*}$apb_outside  -min 0   $apb_scan_out
} else {
    # every port 3 ns, against the clock of its domain
    set core_inputs  [concat $header_inputs $result_inputs $core_other_in $core_scan_in]
    set core_outputs [concat $header_outputs $result_outputs $core_scan_out]
    set apb_side_in  [concat $apb_inputs $apb_other_in $apb_scan_in]
    set apb_side_out [concat $apb_outputs $apb_scan_out]

    set_input_delay  {*}$core_outside -max 3000 $core_inputs
    set_input_delay  {*}$core_outside -min 0    $core_inputs
    set_output_delay {*}$core_outside -max 3000 $core_outputs
    set_output_delay {*}$core_outside -min 0    $core_outputs
    set_input_delay  {*}$apb_outside  -max 3000 $apb_side_in
    set_input_delay  {*}$apb_outside  -min 0    $apb_side_in
    set_output_delay {*}$apb_outside  -max 3000 $apb_side_out
    set_output_delay {*}$apb_outside  -min 0    $apb_side_out
}

# ----------------------------------------------------------------------------
# APB handshake between pclk and clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Request and acknowledge cross as levels through
# two-flop synchronizers, and what travels with them is held while they are
# up. The control engine reads address and write data only in the cycle after
# its synchronizer passes the request, at least two core edges after the
# request arrives, so that direction is bounded to two core periods. The APB
# port stands at the west end of the spine band, half the die away from the
# control engine. Acknowledge, read data and error keep one core period.

# request, address and write data into the core
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# acknowledge, read data and error into the APB port
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# In functional mode scan_mode holds the reset synchronizers' bypass cells
# off, so rst_n and presetn reach only the clear pins of the synchronizers'
# first flops (rst_n also that of the core reset catcher in the APB port),
# and the bound below covers these pins alone. rst_n still needs it at the
# pclk catcher, where the handshake's one core period would count from an
# input delay that already holds the clock tree's latency. In shift mode the
# bypass is on, and they are ordinary inputs with budgets and hold checks.
if {$mode eq "func"} {
    # asynchronous to both clocks, bounded to two core periods
    set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # no removal check on an asynchronous release
    set_false_path -hold -from [get_ports {rst_n presetn}]
}

# ============================================================================
# settings.tcl -- classifier floorplan and flow settings
# ============================================================================
# Read by every layout stage and by scripts/floorplan_check_top. Lengths in um.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site                 asap7sc7p5t
set site_width           0.054
set row_height           0.270

# Macro origins sit on a step common to the sites and the M4 and M5 tracks,
# so that mirrored copies keep their pins on track.
set macro_step_x         0.432
set macro_step_y         2.160

# The die is this many times as wide as it is high. Columns and channels
# take their widths from here, and the logic column takes what is left.
set aspect_ratio         4.000
set logic_min_width     50.000

# columns and channels, west to east
set plain_channel       12.000
set strip_keepout       12.000
set pin_channel         30.000
set pair_gap            10.000

# rows
set spine_height        24.840
set trie_lift            0.000
set hit_store_lift       8.640

# keep-outs: rows stop short of every macro, and row pieces too short to
# hold a tap are removed
set macro_halo           1.000
set row_min_width       14.000

# ----------------------------------------------------------------------------
# Macro names and orientations
# ----------------------------------------------------------------------------
set bank_master          bloom_bank
set trie_master          fakeram7_2048x39
set hit_store_master     fakeregfile_64x64
set bank_columns         {0 1 2 3 3 2 1 0}
set bank_rows            {north north north north south south south south}
set bank_orientations    {north R0 south MX}

# trie slots from west to east in the source strip: orientation and level
set trie_slots           {MY 2 R0 3 MY 0 R0 1}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set header_pins          {hdr_* rst_n}
set result_pins          {res_*}
set west_pins            {apb_* pclk presetn scan_*}
set pin_margin           2.000

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         25

# Fillers, the widest first. The 4:1 outline leaves most rows empty, which
# plain fillers of one and two sites filled with four million cells, so the
# kit's decap cells of up to eleven sites take the long gaps. Both
# thresholds are listed, since a gap takes the implant of its neighbours.
set fillers_rvt          {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set fillers_lvt          {DECAPx10_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set filler_masters       [concat $fillers_rvt $fillers_lvt]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# layer  width  spacing  pitch  offset
set rail_width           0.018
set grid_m3              {0.090  0.090   5.400  1.000}
set grid_m5_trie         {0.120  0.072   5.400  1.000}
set grid_m5_hit_store    {0.120  0.072   2.160  0.500}
set grid_m6_hit_store    {0.288  0.096   2.160  0.500}
set grid_m7_hit_store    {0.544  0.096   2.160  0.500}
set grid_m6              {0.288  0.096   5.400  1.500}
set grid_m7              {0.544  0.096   5.400  3.000}
set grid_m8              {2.000  1.240   6.480  1.000}
set grid_m9              {2.000  1.240   6.480  1.000}

# Via cuts above M6 keep the deck's spacing only at these pitches.
set cut_pitch_m6_m7      0.078
set cut_pitch_m7_m8      0.078
set cut_pitch_m8_m9      0.114

# ohms a square of metal and a cut of via, as sign-off takes them
set sheet_resistance     {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}

# ----------------------------------------------------------------------------
# Bumps and power estimate
# ----------------------------------------------------------------------------
# A checkerboard spread evenly over the die: the nearest bumps are this far
# apart, and VDD stands where column plus row is even.
set bump_pitch          28.000
set bump_size           16.000

# Stated SRAM powers (mW), and an assumed 15 mW of logic in each partition
# beside its 36 mW of SRAMs. The top's own cells are taken from the timer.
set macro_power_mw      {fakeram7_2048x39 10.0 fakeregfile_64x64 6.0 bloom_bank 51.0}
set supply_volts         0.700
set ir_limit_pct         2.4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers, with the long runs estimated on M6, where the spine's east and
# west branches run. The skew bound keeps port registers near the mean
# arrival that the port budgets count from, and the slew aim leaves room
# under the 60 ps that the typical corner allows.
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_wire_layer     M6
set clock_cluster_size   24
set clock_max_skew       30
set clock_max_slew       60

# SRAM clock pins, hung on the register tree once it is built, each SRAM
# through a buffer of its own
set sram_clock_pins      {fakeram7_2048x39 clk fakeregfile_64x64 {rclk wclk}}
set sram_clock_buffer    BUFx4_ASAP7_75t_L

# registers clocked early on purpose, and by how many levels of the tree
set early_clock_registers {u_core_reset.last_n$_DFF_P_}
set early_clock_levels   3

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
set setup_margin         20
set hold_margin          15

# clear pins of synchronizers that the shift mode's removal check needs
# delayed, and the cells that do it. One cell left the core's first flop
# 20.6 ps short at FF once its leaf clock came 48 ps after the port budget's
# reference, so each pin gets two in series (about 43 ps each at FF).
set removal_delay_pins   {u_apb_reset.catch_n$_DFF_PN0_/RESETN u_core_reset.catch_n$_DFF_PN0_/RESETN}
set removal_delay_cell   HB3xp67_ASAP7_75t_R
set removal_delay_stages 2

# on global routes, with no margin on slew or load
set route_setup_margin   $setup_margin
set route_repair_options {}

# On the extracted wires of the routed layout. Sign-off's extraction put one
# net 2% over its slew limit where the flow's had it under, so the ECO keeps
# a margin on slew.
set eco_setup_margin     40
set eco_hold_margin      10
set eco_slew_margin      25
set eco_repair_options   [list -slew_margin $eco_slew_margin]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers        M2-M7
set clock_layers         M4-M7
set top_routing_layer    M7
set top_supply_layer     M9
set route_adjustments    {}
set route_congestion_iterations 100
set route_with_constraints 0

# The repairs on the global routes leave the routes in memory over capacity
# in places, which an incremental route keeps, so the whole die is routed
# again.
set reroute_whole_die    1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set core_chains          {4 5 6 7}
set apb_chain            8
set bank_chains          {0 1 2 3}

# the catch flops of the core and APB reset synchronizers and of the core
# reset catcher in the APB port
set async_flop_pattern   {^DFFASRHQN}
set async_flops          3

# chains never start or end on a synchronizer flop
set chain_end_exclude    {*sync*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.60
set place_options        {}
set pull_cells_to_spine  0

# spine regions: the APB port at the west end of the band, each bank_link
# in a strip along the band's edge under its partition
set apb_region_width    24.000
set link_strip_height    5.400
set control_region_size 20.000
set control_patterns     {u_control.*}

# driver of the partitions' own reset net
set partition_reset_buffer BUFx12f_ASAP7_75t_L
set apb_patterns         {u_apb.* u_apb_reset.*}
set link_prefix          u_link

# Wires between the spine's ends and the centre run up to 450 um, so repair
# at placement and after the tree cuts long wires before it repairs timing.
set max_wire_length    120
set wire_repair_options  [list -max_wire_length $max_wire_length]

# The placed stage writes no netlist and leaves the first global route to
# its own stage.
set placed_netlist       0
set trial_route          0

# Standard cells and taps over the logic column after placement repair. The
# column's width follows from the outline, so the lower bound only catches a
# placement that left the column.
set logic_utilization_window {5.0 65.0}

# ----------------------------------------------------------------------------
# Stage hooks
# ----------------------------------------------------------------------------
# Steps of the top that the shared stage scripts call at fixed points of
# repair. The router's settings of the top are kept by the session, not in
# the database, so every stage that repairs reads them again.
proc load_repair_settings {} {
  source [flow_setting FLOW_TOP_SETTINGS]
}

# The shift mode differs from the functional one, for hold, only in its case
# analysis: scan_en opens the chains and scan_mode the reset bypass. Their
# hold is repaired with both set, then the functional values come back.
proc repair_shift_hold {margin} {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# In shift mode the raw resets are ordinary inputs, and their removal checks
# at the synchronizers' first flops missed by up to 21 ps at FF. The
# functional constraints hide these checks behind the asynchronous resets'
# false path, so the clear pins get delay cells by name.
proc delay_reset_clears {} {
  set delay_cells {}
  foreach pin $::removal_delay_pins {
    for {set stage 0} {$stage < $::removal_delay_stages} {incr stage} {
      lappend delay_cells [insert_buffer -buffer_cell $::removal_delay_cell -load_pins [get_pins $pin] \
        -buffer_name removal_delay -net_name removal_delay]
    }
  }
  foreach cell $delay_cells {
    set_dont_touch $cell
  }
}

# ----------------------------------------------------------------------------
# Budget ECO
# ----------------------------------------------------------------------------
# Delay cells for partition pins whose early margin against the partition's
# budgets lies under the target (classifier.mk), each with its delay at FF
# into a partition pin's load, rounded down, smallest first.
set budget_delay_cells   {{HB1xp67_ASAP7_75t_R 12} {HB2xp67_ASAP7_75t_R 18} {HB3xp67_ASAP7_75t_R 25} {HB4xp67_ASAP7_75t_R 33}}

# ----------------------------------------------------------------------------
# Derivative outline
# ----------------------------------------------------------------------------
# A derivative of this level runs the same stages on its own outline, with
# the settings that differ in FLOW_DERIVATIVE/classifier.tcl.
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) ne ""} {
  source $::env(FLOW_DERIVATIVE)/classifier.tcl
}

# ============================================================================
# settings.tcl -- bloom_bank floorplan and flow settings
# ============================================================================
# Read by every layout stage and by scripts/floorplan_check. Lengths in um.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline holds the six SRAMs (5,618 um2) and routes what crosses between
# the channels: a south band of 20.2 um, a north band of 2.97 um and a verify
# channel of 15.1 um. The derivation is in the floorplan note (README.rst).
set die_width           93.852
set die_height         110.430
set core_margin          1.080
set site                asap7sc7p5t

# Four macro columns of 16.72 um: counter 0 under counter 2, the counter
# channel, counter 1 under the index SRAM, then rule 0, the verify channel
# and rule 1. The verify channel takes the width that is left, the south
# band the height below the SRAMs.
set north_band           2.970
set counter_channel      8.640
set column_gap           1.080
set stack_gap            1.080
set macro_halo_x         1.080
set macro_halo_y         0.810
set macro_orientations  {R0 MY}

# pins: every port on the south edge, on vertical layers, by interface
set pin_edge            bottom
set pin_layers          {M3 M5}
set pin_spacing          0.192
set probe_pins          {1.5 40.0}
set clock_pins          {40.5 46.0}
set control_pins        {46.5 70.0}
set hit_pins            {70.5 88.5}

# taps and fill
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25
set filler_masters      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width           0.018
set strap_layer          M5
set strap_width          0.120
set strap_spacing        0.072
set strap_pitch          2.700
set strap_offset         0.300

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set signal_layers       M2-M5
set clock_layers        M4-M5
set top_routing_layer   M5
set route_adjustments   {M2 0.2 M3 0.2 M4 0.2 M5 0.2}
set route_congestion_iterations 100

# the detailed route runs with the constraints read
set route_with_constraints 1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains          4
set scan_chain_spread    0.02

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.75
set utilization_window  {35.0 52.0}
set wire_repair_options  {}

# The placed netlist serves the equivalence check, and a trial global route
# after placement gives a first congestion map.
set placed_netlist       1
set trial_route          1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers, estimated on M5, where the tree's upper levels run. The skew
# bound keeps port registers near the mean arrival that the port budgets
# count from.
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set clock_wire_layer     M5
set clock_cluster_size   24
set clock_max_skew       30
set clock_max_slew       70

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
set setup_margin         10
set hold_margin          15

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Routed wires come out longer than their global routes in the channels, so
# slew, load (percent of their limits) and setup (ps) keep a margin here.
# The nets that repair touched are then routed again, the rest kept.
set route_slew_margin    30
set route_setup_margin   40
set route_repair_options [list -slew_margin $route_slew_margin -cap_margin $route_slew_margin]
set reroute_whole_die    0

# ----------------------------------------------------------------------------
# ECO on the routed layout
# ----------------------------------------------------------------------------
set eco_setup_margin      5
set eco_hold_margin       5

# Sign-off's extraction read rebuffer15/A at 259 ps against the 250 ps limit
# where the flow's had it under, so the ECO keeps a margin on slew, as the
# top's does.
set eco_slew_margin      25
set eco_repair_options   [list -slew_margin $eco_slew_margin]

# ----------------------------------------------------------------------------
# Macro names
# ----------------------------------------------------------------------------
set counter_sram_pattern  {*counter*}
set index_sram_pattern    {*index*}
set rule_sram_pattern     {*rule*}

# ----------------------------------------------------------------------------
# Stage hooks
# ----------------------------------------------------------------------------
# The shared stage scripts call these at fixed points of repair, where the
# top adds steps of its own. The partition adds none.
proc load_repair_settings {} {}
proc repair_shift_hold {margin} {}
proc delay_reset_clears {} {}

# ----------------------------------------------------------------------------
# Derivative outline
# ----------------------------------------------------------------------------
# A derivative of this level runs the same stages on its own outline, with
# the settings that differ in FLOW_DERIVATIVE/bloom_bank.tcl.
if {[info exists ::env(FLOW_DERIVATIVE)] && $::env(FLOW_DERIVATIVE) ne ""} {
  source $::env(FLOW_DERIVATIVE)/bloom_bank.tcl
}

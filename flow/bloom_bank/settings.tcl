# ============================================================================
# settings.tcl -- bloom_bank floorplan and flow settings
# ============================================================================
# Read by every layout stage and by scripts/floorplan_check. Lengths in um.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is set by the six SRAMs (5,618 um2) and by routing, not by the
# logic: about 1,200 um2 of cells placed, 1,330 um2 routed. Between the two
# channels every wire runs through the south band, which a trial route
# crowds below 12 um, so the core is 13 um taller than the 84 um rule SRAMs.
set die_width           90.072
set die_height         100.440
set core_margin          1.080
set site                asap7sc7p5t

# Four macro columns of 16.72 um: counter 0 under counter 2, the counter
# channel, counter 1 under the index SRAM, then rule 0, the verify channel
# and rule 1. The verify channel takes the width that is left.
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

# taps
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains          4
set scan_chain_spread    0.02

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density        0.62
set utilization_window  {35.0 52.0}

# ----------------------------------------------------------------------------
# Macro names
# ----------------------------------------------------------------------------
set counter_sram_pattern  {*counter*}
set index_sram_pattern    {*index*}
set rule_sram_pattern     {*rule*}

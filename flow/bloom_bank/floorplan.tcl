# ============================================================================
# floorplan.tcl -- bloom_bank outline, macros, pins and taps
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/bloom_bank/settings.tcl

load_netlist $flow_build/synth.v
read_checked_constraints [flow_setting FLOW_SDC]
check_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $flow_platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Counters 0 and 1 stand on the south band, nearest the probe pins, and face
# each other across the counter channel, with counter 2 and the index SRAM
# stacked above them. The rule SRAMs face each other across the verify
# channel. All tops stand on one line below the north edge of the core. The
# south band holds the port registers and most wires between the channels,
# and the narrow north band joins the channels' upper ends, so that a net
# from the top of one channel to the other need not run down and up again.
# Only R0 and MY are used, which keep the M4 pins on their tracks.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc macros_of {master pattern {except ""}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match $pattern [$inst getName]]} continue
    if {$except ne "" && [string match $except [$inst getName]]} continue
    lappend found [$inst getName]
  }
  return [lsort -dictionary $found]
}

set counters [macros_of fakeram_256x64 $counter_sram_pattern $index_sram_pattern]
set indexes  [macros_of fakeram_256x64 $index_sram_pattern]
set rules    [macros_of fakeram_256x128 $rule_sram_pattern]
if {[llength $counters] != 3 || [llength $indexes] != 1 || [llength $rules] != 2} {
  flow_fail "macros: expected 3 counter, 1 index and 2 rule SRAMs, found $counters / $indexes / $rules"
}

set narrow [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set short  [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]
set tall   [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]

# x on the site grid, y on the M4 track pitch
proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc put {name x y orientation} {
  place_macro -macro_name $name -location [list [snap $x 0.054] [snap $y 0.048]] -orientation $orientation -exact
}

set column0 $core_x0
set column1 [expr {$column0 + $narrow + $counter_channel}]
set column2 [expr {$column1 + $narrow + $column_gap}]
set column3 [expr {$core_x1 - $narrow}]
set verify_channel [expr {$column3 - $column2 - $narrow}]
puts "verify channel [format %.2f $verify_channel] um"

set top   [expr {$core_y1 - $north_band}]
set upper [expr {$top - $short}]
set lower [expr {$upper - $stack_gap - $short}]
put [lindex $counters 0] $column0 $lower MY
put [lindex $counters 2] $column0 $upper MY
put [lindex $counters 1] $column1 $lower R0
put [lindex $indexes 0]  $column1 $upper R0
put [lindex $rules 0]    $column2 [expr {$top - $tall}] MY
put [lindex $rules 1]    $column3 [expr {$top - $tall}] R0
check_macros

# ----------------------------------------------------------------------------
# Taps and keep-outs
# ----------------------------------------------------------------------------
# Each macro's keep-out is both a row cut, for legal placement, and a hard
# blockage, which global placement honours too.
foreach name [concat $counters $indexes $rules] {
  set box [[$block findInst $name] getBBox]
  create_blockage -region [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo_x}] [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo_y}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo_x}] [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo_y}]]
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  if {![llength $names]} { flow_fail "pins: nothing matches $patterns" }
  return $names
}

proc pin_group {patterns range} {
  set names [port_names $patterns]
  set_io_pin_constraint -pin_names $names -region "$::pin_edge:[join $range -]"
  set_io_pin_constraint -pin_names $names -group -order
}

pin_group {probe_valid probe_data[*] filter_valid filter_pass filter_tag[*] probe_hold credit_return} $probe_pins
pin_group {ctl_valid ctl_op[*] ctl_addr[*] ctl_wdata[*] ctl_done ctl_rdata[*]} $control_pins
pin_group {hit_credit hit_valid hit_data[*]} $hit_pins
pin_group {clk rst_n scan_en scan_mode scan_in[*] scan_out[*]} $clock_pins

set placed_pins [llength [port_names {probe_* filter_* credit_* ctl_* hit_* clk rst_n scan_*}]]
if {$placed_pins != [llength [all_inputs]] + [llength [all_outputs]]} {
  flow_fail "pins: $placed_pins of [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports fall in a group"
}

place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_spacing -corner_avoidance 1.0

save_checkpoint 2_floorplan
report_figures floorplan

# ============================================================================
# floorplan.tcl -- classifier outline, bank columns, centre block, pins
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl

load_netlist $flow_build/synth.v
read_checked_constraints [flow_setting FLOW_SDC]
source [flow_setting FLOW_TOP_SETTINGS]

set block [ord::get_db_block]

proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return $found
}

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# ----------------------------------------------------------------------------
# Macros by name
# ----------------------------------------------------------------------------
set banks [lsort -dictionary [lmap inst [macros_of $bank_master] { $inst getName }]]
if {$banks ne [lmap i {0 1 2 3 4 5 6 7} { string cat u_bank $i }]} {
    flow_fail "macros: expected partitions u_bank0 to u_bank7, found $banks"
}

# trie SRAMs by field and level, from the trie instance and its level loop
set tries [dict create]
foreach inst [macros_of $trie_master] {
    set name [$inst getName]
    if {![regexp {u_trie_(src|dst)\W.*?(\d)} $name -> field level]} {
        flow_fail "macros: no field and level in trie SRAM $name"
    }
    dict set tries $field $level $name
}
foreach field {src dst} {
    if {![dict exists $tries $field] || [dict size [dict get $tries $field]] != 4} {
        flow_fail "macros: expected four $field trie SRAMs"
    }
}

set hit_store [lmap inst [macros_of $hit_store_master] { $inst getName }]
if {[llength $hit_store] != 1} { flow_fail "macros: expected one hit store, found $hit_store" }

lassign [size_of $bank_master] bank_width bank_height
lassign [size_of $trie_master] trie_width trie_height
lassign [size_of $hit_store_master] hit_store_width hit_store_height

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# West to east: bank column 0, plain channel, column 1, source trie strip,
# logic column, destination trie strip, column 2, plain channel, column 3.
# The height is two partitions and the spine band. The logic column takes
# what the aspect ratio leaves of the width, and each origin is snapped on
# its own, so the die's width follows column 3.
set die_height [expr {ceil((2 * $bank_height + $spine_height) / $row_height - 1e-6) * $row_height}]
set strip_width [expr {4 * $trie_width + 2 * $pin_channel + $pair_gap}]
set logic_width [expr {$aspect_ratio * $die_height - 4 * $bank_width - 2 * $plain_channel
                       - 2 * $strip_keepout - 2 * $strip_width}]
if {$logic_width < $logic_min_width} {
    flow_fail [format "outline: a logic column of %.3f um, under %.3f um" $logic_width $logic_min_width]
}

set column_x [list 0.0]
lappend column_x [snap [expr {$bank_width + $plain_channel}] $macro_step_x]
set west_strip [expr {[lindex $column_x 1] + $bank_width + $strip_keepout}]
set east_strip [expr {$west_strip + $strip_width + $logic_width}]
lappend column_x [snap [expr {$east_strip + $strip_width + $strip_keepout}] $macro_step_x]
lappend column_x [snap [expr {[lindex $column_x 2] + $bank_width + $plain_channel}] $macro_step_x]

set die_width  [expr {ceil(([lindex $column_x 3] + $bank_width) / $site_width - 1e-6) * $site_width}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $flow_platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set spine_bottom $bank_height
set spine_top    [expr {$bank_height + $spine_height}]

# ----------------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------------
# The north partition is R0 with its pins on its south edge, the south one
# MX with its pins facing north. u_bank0 to u_bank3 run east along the north
# row and u_bank4 to u_bank7 back west along the south row, so that the bank
# scan chains, threaded in that order, end in column 0 beside the scan pins.
foreach name $banks column $bank_columns side $bank_rows {
    set x [lindex $column_x $column]
    set y [expr {$side eq "north" ? $spine_top : 0.0}]
    place_macro -macro_name $name -location [list $x $y] \
        -orientation [dict get $bank_orientations $side] -exact
}

# ----------------------------------------------------------------------------
# Centre block
# ----------------------------------------------------------------------------
# Each trie strip holds two pairs, and in a pair the west SRAM is MY and the
# east one R0, so that both pin edges face the shared channel. Levels 0 and 1
# stand next to the logic column. The destination strip is the mirror image.
set trie_y [snap [expr {($die_height - $trie_height) / 2 + $trie_lift}] $macro_step_y]

set slot 0
foreach {orientation level} $trie_slots {
    set offset [expr {$slot * $trie_width + ($slot / 2) * ($pin_channel + $pair_gap) + ($slot % 2) * $pin_channel}]
    set x [snap [expr {$west_strip + $offset}] $macro_step_x]
    place_macro -macro_name [dict get $tries src $level] -location [list $x $trie_y] \
        -orientation $orientation -exact

    set x [snap [expr {$east_strip + $strip_width - $offset - $trie_width}] $macro_step_x]
    set mirrored [expr {$orientation eq "MY" ? "R0" : "MY"}]
    place_macro -macro_name [dict get $tries dst $level] -location [list $x $trie_y] \
        -orientation $mirrored -exact
    incr slot
}

# the logic column as the trie strips leave it
set logic_west [tcl::mathfunc::max {*}[lmap level {0 1 2 3} {
    ord::dbu_to_microns [[[$block findInst [dict get $tries src $level]] getBBox] xMax] }]]
set logic_east [tcl::mathfunc::min {*}[lmap level {0 1 2 3} {
    ord::dbu_to_microns [[[$block findInst [dict get $tries dst $level]] getBBox] xMin] }]]
set middle [expr {($logic_west + $logic_east) / 2}]

# hit store at the south end of the logic column, pins facing west
set x [snap [expr {$middle - $hit_store_width / 2}] $macro_step_x]
place_macro -macro_name [lindex $hit_store 0] -location [list $x $hit_store_lift] -orientation R0 -exact

check_macros

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The row cut is each macro's halo. Row pieces under the least width go, which
# empties the plain channels and the gaps beside and between the trie pairs,
# all but where they cross the spine band.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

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

set header [port_names $header_pins]
set result [port_names $result_pins]
set west   [port_names $west_pins]
set placed [expr {[llength $header] + [llength $result] + [llength $west] + 1}]
if {$placed != [llength [all_inputs]] + [llength [all_outputs]]} {
    flow_fail "pins: $placed of [expr {[llength [all_inputs]] + [llength [all_outputs]]}] ports fall in a group"
}

# clk at the middle of the north edge, so the tree is even east and west
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary

set logic_range [expr {$logic_west + $pin_margin}]-[expr {$logic_east - $pin_margin}]
set spine_range [expr {$spine_bottom + $pin_margin}]-[expr {$spine_top - $pin_margin}]
set_io_pin_constraint -pin_names $header -region top:$logic_range
set_io_pin_constraint -pin_names $result -region bottom:$logic_range
set_io_pin_constraint -pin_names $west -region left:$spine_range
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

puts [format "die %.3f x %.3f um, logic column %.3f to %.3f um, spine band %.3f to %.3f um" \
    $die_width $die_height $logic_west $logic_east $spine_bottom $spine_top]

save_checkpoint 2_floorplan
report_figures floorplan

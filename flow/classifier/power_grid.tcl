# ============================================================================
# power_grid.tcl -- classifier taps, rails, strap mesh and macro joins
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl

load_checkpoint 2_floorplan

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer values} {
    lassign $values width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# ----------------------------------------------------------------------------
# M6 pairs over the partitions' middles
# ----------------------------------------------------------------------------
# Sign-off's drop analysis feeds each partition's current into the middle of
# its M5 supply pins, which span the partition's height, and those pins are
# 0.12 um wide: the distance from that middle row to the top's nearest M6
# strap counts. A layout whose settings set grid_m6_bank_middles to 1 moves
# the regular M6 pairs to straddle the last partition row's middle, and gives
# each other row one pair of its own across its middle. With 2 every row gets
# a pair of its own, and the regular pairs take the offset, in steps of
# 0.01 um, that leaves the most room between them and those pairs, for rows
# whose middles lie too close to a regular pair under 1. Without it the M6
# straps are the regular ones of grid_m6 alone.
proc bank_middles {} {
    set middles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::bank_master} continue
        set box [$inst getBBox]
        lappend middles [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
    }
    return [lsort -real -unique $middles]
}

# distance from a middle row to the nearest regular pair's centre
proc m6_apart {middle half offset pitch} {
    set shift [expr {fmod($middle - $half - $offset + 100 * $pitch, $pitch)}]
    return [expr {min($shift, $pitch - $shift)}]
}

proc m6_values {} {
    if {![info exists ::grid_m6_bank_middles] || !$::grid_m6_bank_middles} { return $::grid_m6 }
    lassign $::grid_m6 width spacing pitch offset
    set half [expr {($width + $spacing) / 2.0}]
    if {$::grid_m6_bank_middles == 2} {
        set middles [bank_middles]
        set best -1.0
        for {set step 0} {$step < round($pitch * 100)} {incr step} {
            set candidate [expr {$step / 100.0}]
            set room [expr {$pitch}]
            foreach middle $middles {
                set room [expr {min($room, [m6_apart $middle $half $candidate $pitch])}]
            }
            if {$room > $best + 1e-9} {
                set best $room
                set offset [format %.3f $candidate]
            }
        }
    } else {
        set offset [format %.3f [expr {fmod([lindex [bank_middles] end] - $half, $pitch)}]]
    }
    return [list $width $spacing $pitch $offset]
}

proc m6_middle_pairs {} {
    if {![info exists ::grid_m6_bank_middles] || !$::grid_m6_bank_middles} return
    lassign [m6_values] width spacing pitch offset
    set half [expr {($width + $spacing) / 2.0}]
    set middles [bank_middles]
    if {$::grid_m6_bank_middles != 2} { set middles [lrange $middles 0 end-1] }
    foreach middle $middles {
        # Distance from the middle to the nearest regular pair's centre: the
        # two pairs need their own width and a micron between them.
        set apart [m6_apart $middle $half $offset $pitch]
        if {$apart < 2 * ($width + $spacing) + 1.0} {
            flow_fail [format "power grid: an M6 pair at %.3f um would stand %.3f um from a regular pair" $middle $apart]
        }
        set start [format %.3f [expr {$middle - $half}]]
        add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch \
            -offset $start -number_of_straps 1
        puts [format "power grid: M6 pair across the partitions' middle at %.3f um" $middle]
    }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on the rows, M3 straps down to them in the standard cell
# areas, M6 and M7 straps over everything, and the M8 and M9 mesh that the
# bumps feed. The M9 straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
straps core M3 $grid_m3
straps core M6 [m6_values]
m6_middle_pairs
straps core M7 $grid_m7
straps core M8 $grid_m8
straps core M9 $grid_m9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Their supply pins are M4 stripes across the whole width: M5 straps over
# each SRAM pick them up and reach the M6 straps. The hit store draws 6 mW
# from 8 by 28 um, so it gets close M5, M6 and M7 straps of its own down
# from the M8 mesh.
define_pdn_grid -name trie -voltage_domains CORE -macro \
    -cells [list $trie_master] -halo [list $macro_halo $macro_halo]
straps trie M5 $grid_m5_trie
add_pdn_connect -grid trie -layers {M4 M5}
add_pdn_connect -grid trie -layers {M5 M6}

define_pdn_grid -name hit_store -voltage_domains CORE -macro \
    -cells [list $hit_store_master] -halo [list $macro_halo $macro_halo]
straps hit_store M5 $grid_m5_hit_store
straps hit_store M6 $grid_m6_hit_store
straps hit_store M7 $grid_m7_hit_store
add_pdn_connect -grid hit_store -layers {M4 M5}
add_pdn_connect -grid hit_store -layers {M5 M6}
add_pdn_connect -grid hit_store -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid hit_store -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Their supply pins are M5 straps over the whole partition, which the M6
# straps cross. The core grid keeps the halo's distance from their edges: an
# M3 strap 0.1 um from one put the M5 pads of its via stack closer to the
# partition's M5 than the spacing rule allows.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells [list $bank_master] \
    -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

check_supplies floorplan
save_checkpoint 3_power_grid
report_figures power_grid

# ============================================================================
# global_place.tcl -- classifier spine regions and global placement
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl

load_checkpoint 4_scan_swap
read_checked_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spine regions
# ----------------------------------------------------------------------------
# The spine band lies between the south partitions' top and the north
# partitions' bottom. Its west end holds the APB port. Over each column, the
# bank_link registers of the north partition keep to a strip along the band's
# top edge and those of the south partition to one along its bottom edge,
# under their partition's pins. The placer keeps other cells out of every
# region, so the middle of the band stays free for bus buffers, scan and the
# clock trunk.
proc bank_box {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { flow_fail "regions: no partition $name" }
    return [$inst getBBox]
}

set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach name [lmap i {0 1 2 3 4 5 6 7} { string cat u_bank $i }] row $bank_rows {
    set box [bank_box $name]
    if {$row eq "south"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}

proc spine_region {name x0 y0 x1 y1 patterns} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {!$members} { flow_fail "regions: nothing matches $patterns" }
    puts [format "region %-9s x %8.3f to %8.3f um, y %8.3f to %8.3f um, %4d cells" $name \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] \
        [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1] $members]
}

set apb_east [ord::microns_to_dbu $apb_region_width]
spine_region apb_port 0 $spine_bottom $apb_east $spine_top $apb_patterns

set strip [ord::microns_to_dbu $link_strip_height]
foreach bank {0 1 2 3 4 5 6 7} row $bank_rows {
    set box [bank_box u_bank$bank]
    if {$row eq "north"} {
        set y0 [expr {$spine_top - $strip}]
        set y1 $spine_top
    } else {
        set y0 $spine_bottom
        set y1 [expr {$spine_bottom + $strip}]
    }
    spine_region $link_prefix$bank [expr {max([$box xMin], $apb_east)}] $y0 [$box xMax] $y1 \
        [list "$link_prefix$bank.*"]
}

# The control engine's registers stand just north of the band at the middle
# of the die, half way to the links at both ends.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set half [ord::microns_to_dbu [expr {$control_region_size / 2}]]
spine_region control [expr {$middle - $half}] $spine_top [expr {$middle + $half}] \
    [expr {$spine_top + 2 * $half}] $control_patterns

# ----------------------------------------------------------------------------
# Partition reset
# ----------------------------------------------------------------------------
# The synchronized core reset reaches every register and the eight
# partitions, the farthest 450 um from the synchronizer at the middle. The
# partitions' pins get a net of their own behind a kept buffer, so that repair
# buffers it along the spine apart from the register loads.
set reset_pins [get_pins u_bank*/rst_n]
if {[llength $reset_pins] != 8} { flow_fail "partition reset: [llength $reset_pins] partition rst_n pins" }
set buffer [insert_buffer -buffer_cell $partition_reset_buffer -load_pins $reset_pins \
    -location [list [ord::dbu_to_microns $middle] [ord::dbu_to_microns [expr {($spine_bottom + $spine_top) / 2}]]] \
    -buffer_name partition_reset -net_name partition_reset]
set_dont_touch $buffer

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

# A partition's bins count only at the target density, so global placement
# can leave cells deep inside one, where legal placement then takes them to
# the nearest row, often far from their nets. Such cells go to the spine
# edge of their partition, for legal placement to spread them there.
if {$pull_cells_to_spine} {
    set pulled 0
    foreach name [lmap i {0 1 2 3 4 5 6 7} { string cat u_bank $i }] row $bank_rows {
        set box [bank_box $name]
        set edge [expr {$row eq "north" ? $spine_top : $spine_bottom}]
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                $inst setLocation $x [expr {$row eq "north" ? $edge - [[$inst getMaster] getHeight] : $edge}]
                incr pulled
            }
        }
    }
    puts "placement: $pulled cells pulled out of the partitions to the spine"

    # The partitions' reset buffer goes back to the middle of the spine, from
    # which global placement drew it 70 um north on the compact die.
    [$block findInst [get_full_name $buffer]] setLocation $middle [expr {($spine_bottom + $spine_top) / 2}]
}

# Endpoints are judged once the chains are stitched: until then every SI pin
# is open and untimed.
estimate_parasitics -placement
check_macros
check_supplies floorplan
report_figures global_place
save_checkpoint 5_global_place

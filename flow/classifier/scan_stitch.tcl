# ============================================================================
# scan_stitch.tcl -- classifier scan chains by location and clock domain
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/classifier/settings.tcl

load_checkpoint 5_global_place
read_checked_constraints [flow_setting FLOW_SDC]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
proc domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$::block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SI] getNet] ne "NULL"} { flow_fail "scan: [$inst getName] is already stitched" }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    return $flops
}

set core_flops [domain_flops clk]
set apb_flops  [domain_flops pclk]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {[llength $core_flops] + [llength $apb_flops] != $scan_flops} {
    flow_fail "scan: [llength $core_flops] core and [llength $apb_flops] APB flops of $scan_flops"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The scan pins sit on the west edge, and in the functional mode the paths
# from scan_in and to scan_out keep the port budgets. Every chain therefore
# starts and ends on the west-most flops of its domain that belong to no
# synchronizer. In between it runs east through the upper half of its band
# of flops and back west through the lower half.
proc end_flops {flops count} {
    set ends {}
    foreach flop [lsort -integer -index 0 $flops] {
        if {[llength $ends] == $count} break
        if {[string match $::chain_end_exclude [[lindex $flop 2] getName]]} continue
        lappend ends $flop
    }
    if {[llength $ends] < $count} { flow_fail "scan: too few flops for the chain ends" }
    return $ends
}

proc out_and_back {band} {
    set band [lsort -integer -index 1 $band]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 0 [lrange $band $half end]]
    return [concat $upper $lower]
}

proc stitch {chain order} {
    set net [port_net "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN]]
    }
    set bterm [$::block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} { flow_fail "scan: no port scan_out\[$chain\]" }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_ties $old
    }
    $bterm connect $net
    return [llength $order]
}

proc stitch_domain {flops chains} {
    set count [llength $chains]
    set ends [end_flops $flops [expr {2 * $count}]]
    set inner [lsort -integer -index 1 [lmap flop $flops {
        if {$flop in $ends} continue
        set flop
    }]]
    set total [llength $inner]
    set lengths {}
    foreach chain $chains index [lsearch -all $chains *] {
        set band [lrange $inner [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set order [concat [list [lindex $ends [expr {2 * $index}]]] [out_and_back $band] \
                          [list [lindex $ends [expr {2 * $index + 1}]]]]
        lappend lengths [stitch $chain $order]
    }
    return $lengths
}

set core_lengths [stitch_domain $core_flops $core_chains]
set apb_lengths  [stitch_domain $apb_flops [list $apb_chain]]
puts "scan: core chains of [join $core_lengths {, }] flops, APB chain of $apb_lengths flops"
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    flow_fail "scan: core chains of $core_lengths flops are not balanced"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
check_macros
check_supplies floorplan

save_checkpoint 6_scan_stitch
write_verilog -remove_cells [list $tap_master] $flow_build/6_scan_stitch.v

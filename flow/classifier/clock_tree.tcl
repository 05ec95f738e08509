# ============================================================================
# clock_tree.tcl -- classifier clock trees with the SRAMs on their leaves
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl
source flow/common/regions.tcl

load_checkpoint 7_placed
read_checked_constraints [flow_setting FLOW_SDC]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a tree of their own with the
# partitions, balanced apart from the registers. Their clock pins leave the
# clock net while the trees are built and join the register tree after.
# The partitions stay on it, and the builder allows for the latency that
# their views give.
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_clock_pins $master]} continue
    set pins {}
    foreach name [dict get $sram_clock_pins $master] {
        set pin [$inst findITerm $name]
        if {[$pin getNet] ne $clock_net} { flow_fail "clock tree: [$inst getName]/$name is not on clk" }
        $pin disconnect
        lappend pins $pin
    }
    lappend srams $inst $pins
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size {*}[tool_options clock_tree_synthesis]

# Leaf nets are those that a tree buffer drives into register clock pins.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            if {[string match BUF* [$master getName]]} { set driver [$iterm getInst] }
        } elseif {[$master isSequential] && ![$master isBlock]} {
            incr registers
        }
    }
    if {$driver ne "" && $registers} { lappend leaves [list $net $driver] }
}
if {![llength $leaves]} { flow_fail "clock tree: no leaf nets found" }

# The trie SRAMs' clock pins lie in pin channels that hold few registers, up
# to 115 um from the nearest leaf buffer, and that much of a leaf's wire
# clocked them 50 to 175 ps late. Each SRAM therefore gets a buffer of its
# own beside its pins, fed from the net that feeds the nearest leaf buffer.
# Only buffers of the free-running tree qualify: a leaf behind a clock gate
# once clocked the hit store, which changed its function.
set free [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set free [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}

set count 0
foreach {inst pins} $srams {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net driver
        if {![dict exists $free [[[$driver findITerm A] getNet] getName]]} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    puts [format "clock tree: %s on %s, fed from %s, %.1f um from its leaf buffer" [$inst getName] \
        [$buffer getName] [$feed getName] [ord::dbu_to_microns $best_distance]]
    incr count
}
global_connect

# ----------------------------------------------------------------------------
# Early reset flop
# ----------------------------------------------------------------------------
# The last flop of the core reset synchronizer drives every register and,
# through the partitions' own reset net, partitions up to 450 um away. Its
# clock pin moves a few levels up the tree, so that the reset leaves it
# about 100 ps earlier. Hold from the flop before it is repaired with the rest.
foreach name $early_clock_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { flow_fail "clock tree: no register $name" }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    for {set level 0} {$level < $early_clock_levels} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    $pin disconnect
    $pin connect $net
    puts "clock tree: $name clocked from [$net getName], $level levels up"
}

# ----------------------------------------------------------------------------
# Scan order by leaf
# ----------------------------------------------------------------------------
# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often hang on different leaves, and the shift mode's
# hold took a buffer for nearly every flop. Each chain keeps its flops and its
# two ends, and visits the others leaf by leaf, the leaves in the order in
# which the first stitch met them.
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Repair may have put buffers or pairs of inverters between a flop and the
# next one's SI, so the walk passes both and keeps count of the inversions.
proc chain_flops {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set next ""
        set queue [list $net 0]
        while {[llength $queue] && $next eq ""} {
            lassign $queue current inverted
            set queue [lrange $queue 2 end]
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
                    set next $inst
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend queue [[$inst findITerm Y] getNet] $inverted
                } elseif {[regexp {^(CK)?INV} $master]} {
                    lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
                }
            }
        }
        if {$next eq ""} { return $flops }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
}

proc release_dead_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [scan_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

foreach chain [concat $core_chains [list $apb_chain]] {
    set flops [chain_flops $chain]
    set inner [lrange $flops 1 end-1]
    set leaves [dict create]
    foreach inst $inner {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [list [lindex $flops 0]]
    dict for {leaf members} $leaves { lappend order {*}$members }
    lappend order [lindex $flops end]
    if {[llength $order] != [llength $flops]} { flow_fail "scan: chain $chain lost flops in ordering" }

    foreach inst [lrange $order 1 end] {
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        $pin disconnect
        release_dead_buffers $old
    }
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    puts "scan: chain $chain of [llength $order] flops over [dict size $leaves] leaves"
}

# ----------------------------------------------------------------------------
# Legal placement and reports
# ----------------------------------------------------------------------------
regions_to_registers
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_checked_constraints [flow_setting FLOW_SDC]
estimate_parasitics -placement
report_clock_skew > $flow_reports/clock_skew.txt
report_clock_skew -hold >> $flow_reports/clock_skew.txt
report_clock_latency -include_internal_latency > $flow_reports/clock_latency.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    > $flow_reports/clock_tree_paths.txt
check_macros
check_supplies
report_figures clock_tree
save_checkpoint 8_clock_tree

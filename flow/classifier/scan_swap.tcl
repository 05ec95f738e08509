# ============================================================================
# scan_swap.tcl -- classifier flops to scan flops
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/classifier/settings.tcl

load_checkpoint 3_power_grid

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The first stage of each reset synchronizer has an asynchronous clear and no
# scan twin, so it stays out of the chains. Every other flop becomes its scan
# twin under the same name, with the scan enable on SE.
set block [ord::get_db_block]
set enable [port_net scan_en]
lassign $scan_flop_map pattern replacement
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} continue
    if {[regexp $async_flop_pattern $name]} {
        lappend kept [$inst getName]
        continue
    }
    if {![regexp $pattern $name]} {
        if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} { flow_fail "scan: flop [$inst getName] ($name) has no scan twin" }
        continue
    }
    set scan [[ord::get_db] findMaster [regsub $pattern $name $replacement]]
    if {$scan eq "NULL"} { flow_fail "scan: no view of [regsub $pattern $name $replacement]" }

    set old [$inst getName]
    set new [odb::dbInst_create $block $scan "${old}_scan_swap"]
    $new setOrient [$inst getOrient]
    $new setLocation {*}[$inst getLocation]
    $new setPlacementStatus [$inst getPlacementStatus]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
    }
    [$new findITerm SE] connect $enable
    odb::dbInst_destroy $inst
    $new rename $old
    incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] kept: [join $kept {, }]"
if {[llength $kept] != $async_flops} {
    flow_fail "scan: expected $async_flops flops with an asynchronous clear, found [llength $kept]"
}

global_connect
check_supplies

save_checkpoint 4_scan_swap

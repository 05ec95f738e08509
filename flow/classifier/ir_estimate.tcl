# ============================================================================
# ir_estimate.tcl -- static drop of the top grid at the bump array
# ============================================================================
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/classifier/settings.tcl

load_checkpoint 7_placed
read_checked_constraints [flow_setting FLOW_SDC]
estimate_parasitics -placement

# The kit's resistances, a square of each metal and a cut of each via, as
# sign-off takes them. The platform gives M8 and M9 none, and far lower
# values than these to the layers below.
foreach {layer ohms} $sheet_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Current sources
# ----------------------------------------------------------------------------
# Every macro draws its stated power; standard cells draw what the timer
# gives them at its default activity.
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_power_mw $master]} continue
    set power [dict get $macro_power_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set macro_total [expr {$macro_total + $power}]
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set columns [expr {max(1, round($die_width / $bump_pitch))}]
set rows    [expr {max(1, round($die_height / $bump_pitch))}]

proc write_bumps {file parity} {
    set out [open $file w]
    set count 0
    for {set column 0} {$column < $::columns} {incr column} {
        for {set row 0} {$row < $::rows} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set x [expr {($column + 0.5) * $::die_width / $::columns}]
            set y [expr {($row + 0.5) * $::die_height / $::rows}]
            puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $::bump_size $::supply_volts]
            incr count
        }
    }
    close $out
    return $count
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set summary [open $flow_reports/ir_estimate.txt w]
puts $summary [format "macros %.1f mW, bumps %d by %d at %.1f by %.1f um, %.1f um wide" $macro_total \
    $columns $rows [expr {$die_width / $columns}] [expr {$die_height / $rows}] $bump_size]
set worst 0.0
foreach net {VDD VSS} parity {0 1} {
    set sources $flow_reports/bumps_$net.src
    set bumps [write_bumps $sources $parity]
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]

    set log $flow_reports/ir_$net.log
    log_begin $log
    analyze_power_grid -net $net -vsrc $sources -voltage_file $flow_reports/ir_$net.csv
    log_end
    set in [open $log]
    set text [read $in]
    close $in
    if {![regexp {Total power\s*:\s*(\S+)} $text -> total] ||
        ![regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> drop]} {
        flow_fail "ir: no result for $net"
    }
    set percent [expr {100.0 * $drop / $supply_volts}]
    set worst [expr {max($worst, $percent)}]
    set line [format "%-4s bumps %3d  power %7.1f mW  worst drop %6.2f mV  %5.2f%%" \
        $net $bumps [expr {$total * 1e3}] [expr {$drop * 1e3}] $percent]
    puts $summary $line
    puts "IR $line"
}
close $summary

if {$worst > $ir_limit_pct} {
    flow_fail [format "ir: worst drop %.2f%% over the %.1f%% share of the top" $worst $ir_limit_pct]
}

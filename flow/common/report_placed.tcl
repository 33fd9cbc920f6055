# ----------------------------------------------------------------------------
# report_placed.tcl    Placed timing, Vt mix and utilization
# ----------------------------------------------------------------------------
# Reads 3_place.odb with the project's SDC (5% derates and the uncertainty
# included) and placement parasitics. Clocks are still ideal.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt

# Worst paths of the core clock in full, then the worst endpoints of every
# group, at the slow corner
report_checks -scenes slow -path_delay max -path_group clk -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 > $report
report_checks -scenes slow -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 10 -sort_by_slack -format end \
    -digits 1 >> $report

# Cells by kind and flavour
set block  [ord::get_db_block]
set counts [dict create logic 0 SL 0 L 0 R 0 flops 0 scan 0 taps 0 macros 0]
set cells  0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macros [expr {$macros + $area}]
        continue
    }
    set cells [expr {$cells + $area}]
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts logic
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr counts $flavour
    if {[string match SDF* $name]} { dict incr counts scan }
    if {[string match DFF* $name]} { dict incr counts flops }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set die [$block getDieArea]

set out [open $report a]
set lines [list \
    [format "setup WNS (slow)   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "setup TNS          %8.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "hold WNS (ideal)   %8.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    [format "die                %8.3f x %.3f um" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]] \
    [format "core               %8.3f x %.3f um" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]] \
    [format "utilization        %8.1f %% (cells %.1f um2, macros %.1f um2)" \
        [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros] \
    [format "cells              %8d (%d scan flops, %d plain flops, %d taps, %d macros)" \
        [dict get $counts logic] [dict get $counts scan] [dict get $counts flops] \
        [dict get $counts taps] [dict get $counts macros]] \
    [format "Vt mix             LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" \
        [expr {100.0 * [dict get $counts L] / [dict get $counts logic]}] \
        [expr {100.0 * [dict get $counts R] / [dict get $counts logic]}] \
        [expr {100.0 * [dict get $counts SL] / [dict get $counts logic]}]]]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out

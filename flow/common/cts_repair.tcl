# ----------------------------------------------------------------------------
# cts_repair.tcl    Memory clock pins, port budgets and repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Memory clock pins onto the register tree
# ============================================================================

# Each memory gets a buffer of its own beside its clock pin. It is driven
# from the net two levels above the nearest ungated leaf, because a memory
# pin hung lower was clocked 50 to 70 ps after the mean of the flops.
# Clock gates are not passed through.
set leaves {}
foreach root [lsort -unique [lmap pin $::memory_clock_pins {lindex $pin 1}]] {
    set pending [list [$block findNet $root]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set flops {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        set driver [$net getFirstOutput]
        if {[llength $flops] && $driver ne "NULL"} {
            set x 0.0
            set y 0.0
            foreach inst $flops {
                lassign [$inst getLocation] fx fy
                set x [expr {$x + $fx}]
                set y [expr {$y + $fy}]
            }
            set count [llength $flops]
            dict set leaves $root [$net getName] \
                [list [expr {$x / $count}] [expr {$y / $count}] [$driver getInst]]
        }
    }
}

foreach pin $::memory_clock_pins {
    lassign $pin name root
    if {![dict exists $leaves $root]} {
        error "cts_repair: no register leaf under $root for $name"
    }
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found px py
    set best ""
    set nearest 1e18
    dict for {leaf place} [dict get $leaves $root] {
        lassign $place lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $leaf
        }
    }

    # Same cell as the leaf buffer, in the pocket west of the pin
    set leaf_buffer [lindex [dict get $leaves $root $best] 2]
    set master      [$leaf_buffer getMaster]
    set parent      ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }
    set upper [[$parent getFirstOutput] getInst]
    foreach input [$upper getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }
    set buffer [odb::dbInst_create $block $master clkbuf_memory_$name]
    set net    [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($px) - 2000}] [expr {int($py) - 135}]
    $buffer setPlacementStatus PLACED
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $parent
        } elseif {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    $iterm connect $net
    puts [format "cts_repair: %s beside %s, from %s" $name [$leaf_buffer getName] [$parent getName]]
}
detailed_placement
global_connect

# ============================================================================
# Port budgets from the built tree
# ============================================================================

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Setup and hold repair at both corners
# ============================================================================

set report [open $::env(REPORTS_DIR)/4_clocked.rpt w]
proc ::cts_summary {report label} {
    foreach scene {slow fast} {
        set handle [sta::find_scene $scene]
        set line [format "%-12s %-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" \
            $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
        puts $line
        puts $report $line
    }
}
::cts_summary $report "before repair"

repair_timing_helper
detailed_placement
foreach blockage $::channel_blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose
global_connect
estimate_parasitics -placement

::cts_summary $report "after repair"
close $report

# Insertion delay and skew at each corner
foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $::env(REPORTS_DIR)/4_clocked.rpt
    report_clock_skew -setup -scenes $scene -digits 1 >> $::env(REPORTS_DIR)/4_clocked.rpt
}
report_checks -scenes slow -path_delay max -group_path_count 5 -format end -digits 1 \
    >> $::env(REPORTS_DIR)/4_clocked.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format end -digits 1 \
    >> $::env(REPORTS_DIR)/4_clocked.rpt

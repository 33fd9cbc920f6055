# ----------------------------------------------------------------------------
# cts_repair.tcl    Memory clock pins, port budgets and repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Memory clock pins onto the register tree
# ============================================================================

# Each macro (a memory, or at the top a partition) gets a clock buffer of
# its own, from which a two-pin net runs to its clock pin: in a partition
# at the foot of the channel on the memory's pin side, below the array, so
# that only that net climbs the channel; at the top beside the pin
# (MACRO_CLOCK_BUFFER_AT). The buffer is driven from the register tree
# above the leaf nearest to it, and moved up or down the tree until the
# macro's own registers are clocked within a window before the mean of the
# flops: the clock pin's arrival plus the macro's insertion delay from its
# slow view (a partition; none for a memory). An early memory clock eases
# the memories' input hold and their read paths. Clock gates are not
# passed through.
set_propagated_clock [all_clocks]
# Windows against the flop mean, in ps: memories early, partitions centred.
# A level may narrow the memories' window (MEMORY_CLOCK_WINDOW).
set memory_window    {-65.0 -15.0}
if {[info exists ::env(MEMORY_CLOCK_WINDOW)]} {
    set memory_window $::env(MEMORY_CLOCK_WINDOW)
}
# A top may move its partitions' window (PARTITION_CLOCK_WINDOW).
set partition_window {-25.0 15.0}
if {[info exists ::env(PARTITION_CLOCK_WINDOW)]} {
    set partition_window $::env(PARTITION_CLOCK_WINDOW)
}

# Leaf nets of the ungated tree, with the centroid of their flops
set leaves {}
set ::tree_flops {}
set ::all_flops {}

# Every flop under a root, behind clock gates too
proc ::flops_under {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
                lappend found [$inst getName]
            } elseif {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
foreach root [lsort -unique [lmap pin $::memory_clock_pins {lindex $pin 1}]] {
    lappend ::all_flops {*}[::flops_under [$block findNet $root]]
}
puts "cts_repair: [llength $::all_flops] flops under the macros' clock roots"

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
        if {[llength $flops] && [$net getFirstOutput] ne "NULL"} {
            set x 0.0
            set y 0.0
            foreach inst $flops {
                lassign [$inst getLocation] fx fy
                set x [expr {$x + $fx}]
                set y [expr {$y + $fy}]
            }
            set count [llength $flops]
            dict set leaves $root [$net getName] [list [expr {$x / $count}] [expr {$y / $count}]]
            foreach inst $flops {
                lappend ::tree_flops [$inst getName]
            }
        }
    }
}

# The net that drives the driver of a net, or the net itself at the root
proc ::net_above {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        return $net
    }
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            return [$input getNet]
        }
    }
    return $net
}

# The chain of nets from a leaf up to the root
proc ::nets_up {net} {
    set chain [list $net]
    while {1} {
        set above [::net_above $net]
        if {$above eq $net} {
            return $chain
        }
        lappend chain $above
        set net $above
    }
}

# Insertion delay of a macro's registers, midway between the earliest and
# the latest, from its slow timing view; zero without one
proc ::macro_insertion {master} {
    foreach file $::env(SLOW_LIB_FILES) {
        if {[string match *.gz $file]} {
            continue
        }
        set handle [open $file]
        set text [read $handle]
        close $handle
        set cell_pattern [string map [list NAME $master] {cell \("?NAME"?\)}]
        if {![regexp $cell_pattern $text]} {
            continue
        }
        set times {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set pattern [string map [list KIND $kind] \
                {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}]
            if {[regexp $pattern $text -> value]} {
                lappend times $value
            }
        }
        if {[llength $times] == 2} {
            return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
        }
        if {[llength $times]} {
            error "cts_repair: $file gives only one clock tree path for $master"
        }
    }
    return 0.0
}

# Feet of the channels: below the array, in the middle of the channel
set array_bottom 1e18
foreach pin $::memory_clock_pins {
    set box [[$block findInst [lindex $pin 0]] getBBox]
    set array_bottom [expr {min($array_bottom, [$box yMin])}]
}
set chain_of {}
set level_of {}
set buffer_of {}
set insertion_of {}
foreach pin $::memory_clock_pins {
    lassign $pin name root
    if {![dict exists $leaves $root]} {
        error "cts_repair: no register leaf under $root for $name"
    }
    set memory [$block findInst $name]
    dict set insertion_of $name [::macro_insertion [[$memory getMaster] getName]]
    if {$::env(MACRO_CLOCK_BUFFER_AT) eq "foot"} {
        # Middle of the channel between the column and the one west of it,
        # or the core's edge
        set west   [[$memory getBBox] xMin]
        set edge   [[$block getCoreArea] xMin]
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock] && [[$other getBBox] xMax] <= $west} {
                set edge [expr {max($edge, [[$other getBBox] xMax])}]
            }
        }
        set foot_x [expr {($west + $edge) / 2}]
        set foot_y [expr {$array_bottom - 2160}]
    } else {
        # 2 um out from the edge that holds the pin
        set box [$memory getBBox]
        lassign [[$memory findITerm clk] getAvgXY] found px py
        set gaps [list [expr {$px - [$box xMin]}] [expr {[$box xMax] - $px}] \
                       [expr {$py - [$box yMin]}] [expr {[$box yMax] - $py}]]
        set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
        set foot_x [expr {int($px) + [lindex {-2000 2000 0 0} $side]}]
        set foot_y [expr {int($py) + [lindex {0 0 -2000 2000} $side]}]
    }
    set best ""
    set nearest 1e18
    dict for {leaf place} [dict get $leaves $root] {
        lassign $place lx ly
        set distance [expr {abs($lx - $foot_x) + abs($ly - $foot_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $leaf
        }
    }
    dict set chain_of $name [::nets_up [$block findNet $best]]
    dict set level_of $name [expr {min(4, [llength [dict get $chain_of $name]] - 1)}]

    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set buffer [odb::dbInst_create $block $master clkbuf_memory_$name]
    set net    [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$core xMin], $foot_x - [$master getWidth] / 2), [$core xMax] - [$master getWidth])}] \
        [expr {min(max([$core yMin], $foot_y), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    foreach term [$buffer getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    [$memory findITerm clk] connect $net
    dict set buffer_of $name $buffer
}

# The macros' buffers are fed through taps: one buffer beside the driver of
# each chosen tree net, so that the tree net itself carries only one more
# short input. Hung straight on a net near the root, the long wires to the
# channel feet made the ungated flops 40 ps later than the gated ones, and
# the imbalance drew 1,700 hold buffers. Taps are rebuilt in every round.
set ::tap_cells {}
proc ::hang_macros {block buffer_of chain_of level_of} {
    foreach tap $::tap_cells {
        foreach term [$tap getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set net [$term getNet]
                foreach load [$net getITerms] {
                    $load disconnect
                }
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $tap
    }
    set ::tap_cells {}
    set groups {}
    dict for {name buffer} $buffer_of {
        set net [lindex [dict get $chain_of $name] [dict get $level_of $name]]
        dict lappend groups [$net getName] $buffer
    }
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    set index 0
    dict for {net_name buffers} $groups {
        set net    [$block findNet $net_name]
        set driver [$net getFirstOutput]
        set tap    [odb::dbInst_create $block $master clkbuf_macro_tap_$index]
        set output [odb::dbNet_create $block clknet_macro_tap_$index]
        $output setSigType CLOCK
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
        } else {
            # The port net: beside the first pin of the port
            set bterm [lindex [$net getBTerms] 0]
            lassign [$bterm getFirstPinLocation] found x y
        }
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        foreach term [$tap getITerms] {
            if {[$term isInputSignal]} {
                $term connect $net
            } elseif {[$term isOutputSignal]} {
                $term connect $output
            }
        }
        foreach buffer $buffers {
            foreach term [$buffer getITerms] {
                if {[$term isInputSignal]} {
                    if {[$term getNet] ne "NULL"} {
                        $term disconnect
                    }
                    $term connect $output
                }
            }
        }
        lappend ::tap_cells $tap
        incr index
    }
}

# Mean clock arrival of all flops, gated or not, slow corner
proc ::mean_flop_arrival {} {
    set total 0.0
    set count 0
    foreach name $::all_flops {
        set arrival [get_property [get_pins -of_objects [get_cells $name] -filter "is_clock"] arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        error "cts_repair: no clock arrival at the flops of the tree"
    }
    return [expr {$total / $count}]
}

for {set round 1} {$round <= 10} {incr round} {
    ::hang_macros $block $buffer_of $chain_of $level_of
    detailed_placement
    global_connect
    estimate_parasitics -placement
    set mean [::mean_flop_arrival]
    set moved 0
    dict for {name buffer} $buffer_of {
        set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set arrival [expr {$pin_arrival + [dict get $insertion_of $name]}]
        set level   [dict get $level_of $name]
        set chain   [dict get $chain_of $name]
        set state   "kept"
        if {[dict get $insertion_of $name] > 0} {
            lassign $partition_window early late
        } else {
            lassign $memory_window early late
        }
        if {$arrival > $mean + $late && $level < [llength $chain] - 1} {
            dict set level_of $name [expr {$level + 1}]
            set state "up"
            incr moved
        } elseif {$arrival < $mean + $early && $level > 0} {
            dict set level_of $name [expr {$level - 1}]
            set state "down"
            incr moved
        }
        puts [format "cts_repair: round %d %s level %d of %d, clock %.1f ps (pin %.1f) against flop mean %.1f ps, %s" \
            $round $name $level [expr {[llength $chain] - 1}] $arrival $pin_arrival $mean $state]
    }
    if {!$moved} {
        break
    }
}
if {$moved} {
    ::hang_macros $block $buffer_of $chain_of $level_of
    detailed_placement
    global_connect
}

# ============================================================================
# Scan chains by leaf
# ============================================================================

source $::env(FLOW_DIR)/common/scan_leaves.tcl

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

# Hold endpoints and buffers by class (REPORTS_DIR/4_hold_classes.rpt)
source $::env(FLOW_DIR)/common/hold_classes.tcl
::hold_classes before
repair_timing_helper
::hold_classes after
detailed_placement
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

# ----------------------------------------------------------------------------
# eco_leaves.tcl    Far registers onto a nearer leaf, then reroute
# ----------------------------------------------------------------------------
# The tree builder can give one leaf registers at both ends of a long row,
# and the leaf's buffer then stands at their centre, far from each end.
# In the build of commit 80fa4ff the dispatch's gated request clock had a
# leaf with nine registers at x = 53 to 60 um and four at x = 138 to 142 um,
# its buffer at x = 82 um; those four saw 63.0 ps of clock slew at TT in
# sign-off (limit 60), where a faster flavour of the buffer gave under 2 ps,
# since the wire dominates. A leaf buffer of the same gated clock stood
# beside them. So each register more than ECO_LEAF_REACH um from its leaf's
# buffer moves to the nearest buffer of the same clock root within that
# reach, and only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_LEAF_REACH) * $dbu}]
set report [open $::env(REPORTS_DIR)/6_eco_leaves.rpt a]

proc note {text} {
    puts "eco_leaves: $text"
    puts $::report $text
}

# ============================================================================
# Leaf buffers by clock root
# ============================================================================

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc input_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return [$term getNet]
        }
    }
    return "NULL"
}

# The first driver above a buffer chain that is no buffer (a clock gate, or
# the port's net when none)
proc clock_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return [$net getName]
        }
        set net [input_net [$driver getInst]]
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# Leaf buffers: buffers on clock nets that drive registers
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        continue
    }
    set registers 0
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [is_register [$term getInst]]} {
            incr registers
        }
    }
    if {$registers} {
        set inst [$driver getInst]
        dict set leaves [$inst getName] [list $inst $net [clock_root [input_net $inst]] [centre_of $inst]]
    }
}
note "[dict size $leaves] leaf buffers"

# ============================================================================
# Far registers onto the nearest leaf of the same root
# ============================================================================

set candidates {}
dict for {name leaf} $leaves {
    lassign $leaf inst net root place
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || ![is_register [$term getInst]]} {
            continue
        }
        set register [$term getInst]
        set here [centre_of $register]
        set far [distance $here $place]
        if {$far <= $reach} {
            continue
        }
        set best ""
        set nearest $far
        dict for {other candidate} $leaves {
            lassign $candidate other_inst other_net other_root other_place
            if {$other eq $name || $other_root ne $root} {
                continue
            }
            set gap [distance $here $other_place]
            if {$gap <= $reach && $gap < $nearest} {
                set best $other
                set nearest $gap
            }
        }
        if {$best eq ""} {
            note [format "%s: %.1f um from %s, no leaf of %s within reach" \
                [$register getName] [expr {$far / $dbu}] $name $root]
            continue
        }
        set target [lindex [dict get $leaves $best] 1]
        lappend candidates [list $term $net $target [format "%s: from %s (%.1f um) to %s (%.1f um)" \
            [$register getName] $name [expr {$far / $dbu}] $best [expr {$nearest / $dbu}]]]
    }
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

# The stock detailed route sweeps the whole die in every pass (about 18
# min a pass on 8 threads for the 19 nets of 12 moved registers in the
# build of commit 44eb5ab), so the moves are routed in a window
# (eco_window.tcl). A second windowed route in the same session stopped
# on DRT-0406 at the first window's edge, so a session makes only the
# moves whose leaf nets lie within ECO_LEAF_MARGIN um of the first one's,
# and the final stage runs this script again while moves are left.
proc net_box {net} {
    set box {}
    foreach term [$net getITerms] {
        set bbox [[$term getInst] getBBox]
        if {![llength $box]} {
            set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
                          [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
        }
    }
    return $box
}

proc boxes_meet {first second gap} {
    lassign $first a0 b0 a1 b1
    lassign $second c0 d0 c1 d1
    return [expr {$a0 <= $c1 + $gap && $c0 <= $a1 + $gap && $b0 <= $d1 + $gap && $d0 <= $b1 + $gap}]
}

proc merge_boxes {first second} {
    lassign $first a0 b0 a1 b1
    lassign $second c0 d0 c1 d1
    return [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
}

# Moves of this session
set margin $::env(ECO_LEAF_MARGIN)
set gap [expr {round($margin * $dbu)}]
set touched {}
set moves 0
set left 0
if {[llength $candidates]} {
    lassign [lindex $candidates 0] term net target
    set box [merge_boxes [net_box $net] [net_box $target]]
    set chosen {}
    set grown 1
    while {$grown} {
        set grown 0
        foreach candidate $candidates {
            if {[lsearch -exact $chosen $candidate] >= 0} {
                continue
            }
            lassign $candidate term net target
            set reach_box [merge_boxes [net_box $net] [net_box $target]]
            if {[boxes_meet $box $reach_box $gap]} {
                lappend chosen $candidate
                set box [merge_boxes $box $reach_box]
                set grown 1
            }
        }
    }
    foreach candidate $chosen {
        lassign $candidate term net target text
        $term disconnect
        $term connect $target
        foreach moved [list $net $target] {
            if {[lsearch -exact $touched $moved] < 0} {
                lappend touched $moved
            }
        }
        incr moves
        note $text
    }
    set left [expr {[llength $candidates] - $moves}]
}
note "$moves registers moved, [llength $touched] nets to route again, $left moves left for another session"
close $report

if {$moves} {
    if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
        source $::env(FASTROUTE_TCL)
    } else {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
    source $::env(FLOW_DIR)/common/eco_window.tcl
    set_thread_count $::env(NUM_CORES)
    set_propagated_clock [all_clocks]
    set start [clock seconds]
    global_route -start_incremental
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    eco_window_open $margin
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_leaves_drc.rpt -or_seed 1 -verbose 1
    eco_window_close
    if {![design_is_routed]} {
        error "eco_leaves: unrouted nets after the ECO's route"
    }
    set report [open $::env(REPORTS_DIR)/6_eco_leaves.rpt a]
    note [format "%d nets routed in %.1f min on %d threads" [llength $touched] \
        [expr {([clock seconds] - $start) / 60.0}] $::env(NUM_CORES)]
    close $report
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

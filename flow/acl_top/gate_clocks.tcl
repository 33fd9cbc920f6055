# ----------------------------------------------------------------------------
# gate_clocks.tcl    Clock gates' clock pins by their registers' arrival
# ----------------------------------------------------------------------------
# The tree builder treats each clock gate's clock pin as a sink and builds
# the gate's own tree below it. Its latency balancer then pads the gates'
# branch with delay buffers, from its own estimate of the gated trees. In
# the build of commit 1efa434 the registers of some reorder entries' gates
# stood 77 ps after the mean of the core clock's registers in the flat
# timing of both levels (u_reorder.g_entry[51].result[8], 444.0 ps at SS),
# behind four delay buffers that the other gates of the reorder buffer did
# not have, and the core clock's skew across both levels came to 116 ps
# (limit 100). Registers behind a gate cannot be made earlier at the leaves
# without a second buffer level under the gate, which cost the router twice
# its first pass in the build of commit 8997260.
#
# The placement estimate right after the tree (the slow corner, clock wires
# on M5) read those registers at +77.3 ps against the mean, as the
# extraction did (+76.7 ps); over all the top's registers the two agree
# with a correlation of 0.92, the estimate reading up to 28 ps late on the
# ungated registers at the west end of long tree wires.
#
# So, right after the tree, in rounds on the placement estimate against the
# mean of all registers under the same clock root:
#   - a delay buffer of the balancer (delaybuf*) whose registers, gated or
#     not, all stand more than GATE_CLOCK_LATE ps after the mean is
#     bypassed: its loads go to its input net, and the buffer and its net
#     are removed; one buffer of a chain a round, the uppermost;
#   - a clock gate whose registers' mean stands more than GATE_CLOCK_EARLY
#     ps before the mean gets a buffer of the tree's cell beside it, in
#     front of its clock pin.
# Moving a late gate's clock pin up the tree instead was tried on the tree
# of commit 285d77c: it took the leaf buffer beside the gate away and left a
# long wire from the upper buffer, and the gates' registers came out up to
# 6 ps later after a round, not earlier. On that tree this step bypassed 4
# delay buffers and put 23 buffers in front of early gates, and the
# estimated span of the core clock's registers at the top fell from 133.5 ps
# (362.0 to 495.5 ps) to 106.3 ps (389.2 to 495.5 ps), the latest being
# the ingress port registers that the estimate reads late. Sourced by
# cts_hold.tcl after the leaves are split and before the common hook, which
# legalizes the new buffers and hangs the memories and partitions against
# the registers' mean that this step leaves.

proc ::gate_clock_arrival {name} {
    set pin [get_pins -of_objects [get_cells $name] -filter "is_clock"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        error "gate_clocks: no clock arrival at $name"
    }
    return $arrival
}

# Registers under a net, through buffers, inverters and clock gates; with
# the clock gates met on the way
proc ::gate_clock_walk {net} {
    set flops {}
    set gates {}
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
            set cell   [$master getName]
            if {[string match ICG* $cell]} {
                lappend gates $inst
            }
            if {[$master isSequential] && ![string match ICG* $cell] && ![$master isBlock]} {
                lappend flops [$inst getName]
            } elseif {[regexp {^(BUF|INV|ICG)} $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $flops $gates]
}

proc ::gate_clock_mean {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [::gate_clock_arrival $name]}]
    }
    return [expr {$total / [llength $names]}]
}

set ::gate_clock_late $::env(GATE_CLOCK_LATE)
set ::gate_clock_early $::env(GATE_CLOCK_EARLY)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set roots {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [$block findNet [get_full_name $source]]
        if {$net eq "NULL"} {
            error "gate_clocks: no net for the clock source [get_full_name $source]"
        }
        lappend roots $net
    }
}

# The input and output nets of a buffer
proc ::gate_clock_nets {inst} {
    set input  "NULL"
    set output "NULL"
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL"} {
            continue
        }
        if {[$term isInputSignal]} {
            set input [$term getNet]
        } elseif {[$term isOutputSignal]} {
            set output [$term getNet]
        }
    }
    return [list $input $output]
}

# Delay buffers under a root, each with the buffers above it
proc ::gate_clock_delays {root} {
    set found {}
    set pending [list [list $root {}]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net above
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $cell]} {
                continue
            }
            set chain $above
            if {[string match BUF* $cell] && [string match delaybuf* [$inst getName]]} {
                lappend found [list $inst $above]
                lappend chain [$inst getName]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $chain]
                }
            }
        }
    }
    return $found
}

proc ::gate_clock_summary {root label} {
    lassign [::gate_clock_walk $root] flops gates
    if {![llength $flops]} {
        return
    }
    set mean [::gate_clock_mean $flops]
    set latest -1e9
    set earliest 1e9
    foreach name $flops {
        set arrival [::gate_clock_arrival $name]
        set latest   [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    puts [format "gate_clocks: %s %s: %d registers, mean %.1f ps, from %.1f to %.1f ps (%.1f before, %.1f after the mean)" \
        $label [$root getName] [llength $flops] $mean $earliest $latest \
        [expr {$mean - $earliest}] [expr {$latest - $mean}]]
}

estimate_parasitics -placement
foreach root $roots {
    ::gate_clock_summary $root "before"
}
set bypassed 0
set added 0
set ::gate_clock_index 0
for {set round 1} {$round <= 8} {incr round} {
    set chosen {}
    foreach root $roots {
        lassign [::gate_clock_walk $root] flops
        if {![llength $flops]} {
            continue
        }
        set mean [::gate_clock_mean $flops]
        set names {}
        foreach candidate [::gate_clock_delays $root] {
            lassign $candidate inst above
            lassign [::gate_clock_nets $inst] input output
            lassign [::gate_clock_walk $output] under
            if {![llength $under] || $input eq "NULL"} {
                continue
            }
            set earliest 1e9
            foreach name $under {
                set earliest [expr {min($earliest, [::gate_clock_arrival $name])}]
            }
            set late [expr {$earliest - $mean}]
            if {$late <= $::gate_clock_late} {
                continue
            }
            # One delay buffer of a chain in a round: the uppermost
            set nested 0
            foreach name $above {
                if {[lsearch -exact $names $name] >= 0} {
                    set nested 1
                }
            }
            if {$nested} {
                continue
            }
            lappend names [$inst getName]
            lappend chosen $inst
            puts [format "gate_clocks: round %d %s: %d registers, the earliest %.1f ps after the mean of %s (%.1f ps)" \
                $round [$inst getName] [llength $under] $late [$root getName] $mean]
        }
    }
    # Clock gates whose registers stand early: a buffer beside the gate, in
    # front of its clock pin
    set delayed {}
    foreach root $roots {
        lassign [::gate_clock_walk $root] flops gates
        if {![llength $flops]} {
            continue
        }
        set mean [::gate_clock_mean $flops]
        foreach gate $gates {
            lassign [::gate_clock_walk [[$gate findITerm GCLK] getNet]] gated
            if {![llength $gated]} {
                continue
            }
            set early [expr {$mean - [::gate_clock_mean $gated]}]
            if {$early <= $::gate_clock_early} {
                continue
            }
            lappend delayed $gate
            puts [format "gate_clocks: round %d %s: %d registers, %.1f ps before the mean of %s (%.1f ps), one buffer more" \
                $round [$gate getName] [llength $gated] $early [$root getName] $mean]
        }
    }
    if {![llength $chosen] && ![llength $delayed]} {
        break
    }
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    foreach gate $delayed {
        set clock_pin [$gate findITerm CLK]
        set net    [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $master clkbuf_gate_delay_$::gate_clock_index]
        set output [odb::dbNet_create $block clknet_gate_delay_$::gate_clock_index]
        incr ::gate_clock_index
        $output setSigType CLOCK
        lassign [$gate getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal]} {
                $term connect $net
            } elseif {[$term isOutputSignal]} {
                $term connect $output
            }
        }
        $clock_pin disconnect
        $clock_pin connect $output
        incr added
    }
    foreach inst $chosen {
        lassign [::gate_clock_nets $inst] input output
        set loads {}
        foreach term [$output getITerms] {
            if {![$term isOutputSignal]} {
                lappend loads $term
            }
        }
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                $term disconnect
            }
        }
        foreach term $loads {
            $term disconnect
            $term connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr bypassed
    }
    estimate_parasitics -placement
}
puts "gate_clocks: $bypassed delay buffers bypassed, $added buffers added in front of clock gates"
foreach root $roots {
    ::gate_clock_summary $root "after"
}

# ----------------------------------------------------------------------------
# clock_leaves.tcl    Split clock leaves whose registers lie far apart
# ----------------------------------------------------------------------------
# The tree builder gave a leaf of the dispatch's gated request clock 13
# registers from x = 25 to 142 um: the request registers of a west and an
# east partition, with the empty south-west partition between them. At
# sign-off the far registers' clock slew was 63.6 ps at TT (limit 60), and
# 71.1 ps at SS in the flow's extraction; the placement estimate right after
# the tree already read 74.6 ps. A faster flavour of the leaf's buffer gave
# only 67.7 ps at SS, since the wire dominates. So, right after the tree,
# each leaf whose estimated clock slew at a register passes CLOCK_LEAF_SLEW
# (slow corner, in ps) is split where its registers lie furthest apart along
# the longer side of their spread: the group further from the leaf's buffer
# gets a buffer of its own, of the same cell and driven from the same net, at
# the group's centre. The leaf stays at its tree level, so its registers'
# latency moves only by the new input wire. Sourced by cts_hold.tcl before
# the common hook, which balances the macros and legalizes.

# Before that, a leaf buffer that stands more than CLOCK_LEAF_REACH um from
# the centre of its registers moves to that centre, with the tree builder's
# dummy loads on its net (clkload*). In the layout of commit 0848448, 52
# leaves of the gated entry and result clocks had their buffer over 10 um
# from their registers' centre, beside the clock gate, up to 40.7 um; the
# leaf of g_entry[5]'s result clock stood 24 um west of its registers and
# gave them 70.4 ps of clock slew at TT in sign-off (limit 60), on wire that
# the placement estimate, on M5's resistance, read well under 55 ps.
proc ::centre_clock_leaves {reach} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set limit [expr {int($reach * $dbu)}]
    set moved 0
    set leaves 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set inst [$driver getInst]
        set registers {}
        set dummies {}
        set other 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set sink   [$term getInst]
            set master [$sink getMaster]
            if {[string match clkload* [$sink getName]]} {
                lappend dummies $sink
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend registers $sink
            } else {
                set other 1
            }
        }
        if {$other || ![llength $registers]} {
            continue
        }
        incr leaves
        set sx 0
        set sy 0
        foreach sink $registers {
            lassign [$sink getLocation] x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $registers]}]
        set cy [expr {$sy / [llength $registers]}]
        lassign [$inst getLocation] bx by
        set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
        if {$distance <= $limit} {
            continue
        }
        foreach cell [concat [list $inst] $dummies] {
            set master [$cell getMaster]
            $cell setLocation [expr {min(max([$core xMin], $cx), [$core xMax] - [$master getWidth])}] \
                [expr {min(max([$core yMin], $cy), [$core yMax] - [$master getHeight])}]
            $cell setPlacementStatus PLACED
        }
        puts [format "clock_leaves: %s moved %.1f um to its %d registers' centre (%.1f, %.1f) um" \
            [$inst getName] [expr {double($distance) / $dbu}] [llength $registers] \
            [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
        incr moved
    }
    puts "clock_leaves: $moved of $leaves leaf buffers moved to their registers' centre"
    return $moved
}

proc ::split_clock_leaf {name count} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "clock_leaves: no net $name in the database"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        puts "clock_leaves: $name has no driving cell, left as it is"
        return 0
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set input  ""
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            lappend input $term
        }
    }
    if {[llength $input] != 1 || ![string match BUF* [$master getName]]} {
        puts "clock_leaves: $name is driven by [$inst getName] ([$master getName]), not a buffer; left as it is"
        return 0
    }
    set above [[lindex $input 0] getNet]

    # Sinks by place, along the longer side of their spread
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lassign [[$term getInst] getLocation] x y
            lappend sinks [list $x $y $term]
        }
    }
    if {[llength $sinks] < 2} {
        return 0
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sinks]} {incr i} {
        set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    # Evenly spread registers have no gap to speak of: halve them instead
    if {$widest < 5000} {
        set cut [expr {[llength $sinks] / 2}]
    }
    set first  [lrange $sinks 0 [expr {$cut - 1}]]
    set second [lrange $sinks $cut end]

    # The group further from the leaf's buffer moves
    lassign [$inst getLocation] bx by
    proc ::group_centre {group} {
        set n [llength $group]
        set sx 0
        set sy 0
        foreach sink $group {
            incr sx [lindex $sink 0]
            incr sy [lindex $sink 1]
        }
        return [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    lassign [::group_centre $first] fx fy
    lassign [::group_centre $second] sx sy
    if {abs($fx - $bx) + abs($fy - $by) > abs($sx - $bx) + abs($sy - $by)} {
        set moved $first
        lassign [list $fx $fy] cx cy
    } else {
        set moved $second
        lassign [list $sx $sy] cx cy
    }

    set buffer [odb::dbInst_create $block $master clkbuf_leaf_split_$count]
    set output [odb::dbNet_create $block clknet_leaf_split_$count]
    $output setSigType CLOCK
    set core [$block getCoreArea]
    $buffer setLocation [expr {min(max([$core xMin], $cx), [$core xMax] - [$master getWidth])}] \
        [expr {min(max([$core yMin], $cy), [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            $term connect $above
        } elseif {[$term isOutputSignal]} {
            $term connect $output
        }
    }
    foreach sink $moved {
        set term [lindex $sink 2]
        $term disconnect
        $term connect $output
    }
    puts [format "clock_leaves: %s split, %d of %d registers moved to %s at (%.1f, %.1f) um, gap %.1f um" \
        $name [llength $moved] [llength $sinks] [$buffer getName] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] \
        [expr {$widest / 1000.0}]]
    return 1
}

proc ::spread_clock_leaves {reach} {
    set block [ord::get_db_block]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [[$driver getInst] getLocation] bx by
        set far 0
        set other 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set sink   [$term getInst]
            set master [$sink getMaster]
            if {[string match clkload* [$sink getName]]} {
                continue
            }
            if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
                set other 1
                break
            }
            lassign [$sink getLocation] x y
            set far [expr {max($far, abs($x - $bx) + abs($y - $by))}]
        }
        if {!$other && $far > $reach} {
            lappend found [$net getName]
        }
    }
    return $found
}

proc ::split_clock_leaves {limit} {
    set block [ord::get_db_block]
    set_propagated_clock [all_clocks]
    if {[::centre_clock_leaves $::env(CLOCK_LEAF_REACH)]} {
        detailed_placement
    }
    estimate_parasitics -placement

    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $limit} {
            continue
        }
        # The database's name, whose brackets are escaped
        set name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        if {[lsearch -exact $leaves $name] < 0} {
            lappend leaves $name
            puts [format "clock_leaves: %s at %.1f ps on %s" [get_full_name $pin] $slew $name]
        }
    }

    set count 0
    foreach name $leaves {
        incr count [::split_clock_leaf $name $count]
    }
    puts "clock_leaves: $count of [llength $leaves] leaves over $limit ps split"

    # Leaves whose registers lie further than CLOCK_LEAF_SPREAD um from their
    # buffer are split too, by place alone, until none is left. The slew
    # estimate read under 55 ps for a leaf whose registers stood 80 um apart,
    # and the final stage then had to move them to nearer leaves and route
    # the whole top again.
    set reach [expr {int($::env(CLOCK_LEAF_SPREAD) * [$block getDbUnitsPerMicron])}]
    for {set round 1} {$round <= 4} {incr round} {
        if {[::centre_clock_leaves $::env(CLOCK_LEAF_REACH)]} {
            detailed_placement
        }
        set spread [::spread_clock_leaves $reach]
        if {![llength $spread]} {
            break
        }
        set before $count
        foreach name $spread {
            incr count [::split_clock_leaf $name $count]
        }
        puts "clock_leaves: round $round, [expr {$count - $before}] of [llength $spread] leaves with registers over $::env(CLOCK_LEAF_SPREAD) um from their buffer split"
    }
    if {[llength [::spread_clock_leaves $reach]]} {
        puts "clock_leaves: leaves with registers over $::env(CLOCK_LEAF_SPREAD) um from their buffer remain after four rounds, for the final stage's leaf ECO"
    }
    # The session's own estimate of the split nets is not refreshed here (it
    # still read 74.6 ps after the split); read from the written tree on the
    # first end-to-end layout's placement, the worst register clock slew
    # was 52.9 ps.
    if {$count} {
        detailed_placement
        global_connect
    }
}

::split_clock_leaves $::env(CLOCK_LEAF_SLEW)

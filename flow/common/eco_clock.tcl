# ----------------------------------------------------------------------------
# eco_clock.tcl    Clock arrivals on the routed layout by threshold swaps
# ----------------------------------------------------------------------------
# Runs on 6_1_fill.odb at the slow corner alone (CORNERS=slow), as sign-off
# judges clock arrivals one corner at a time, before the hold ECO. With the
# router's parasitics it mends three kinds of arrival that the tree builder
# and cts_repair.tcl set from estimates:
#   - a memory clocked outside its window before the flops' mean
#     (ECO_MEMORY_WINDOW, in ps; the tree's MEMORY_CLOCK_WINDOW may be
#     wider, since it is judged on estimates): the buffers that clock
#     memories alone, from the memory's pin up, go to the next slower
#     flavour (early memory) or faster one (late memory), one at a time,
#     while the memory stays outside its window, and a swap that would
#     carry it past the window's other edge is undone;
#   - registers clocked more than ECO_CLOCK_LATE ps after the flops' mean:
#     each leaf buffer whose registers all stand over that mark goes to the
#     next faster flavour, in rounds, while any is still over;
#   - registers clocked more than ECO_CLOCK_EARLY ps before the mean: each
#     leaf buffer whose registers all stand under that mark goes to the next
#     slower flavour, in rounds, while any is still under;
#   - port registers clocked more than ECO_PORT_LATE ps after the mean: the
#     buffers above each, from its leaf up, go to faster flavours.
# The flavours share their layout, so no wire moves. The swaps are written
# to 6_eco_clock_swaps.txt and made by eco_apply.tcl in a session without
# extraction. Hold is mended after this by eco_hold.tcl at both corners.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set window $::env(ECO_MEMORY_WINDOW)
lassign $window window_early window_late
set late_mark $::env(ECO_CLOCK_LATE)
set early_mark $::env(ECO_CLOCK_EARLY)
set report [open $::env(REPORTS_DIR)/6_eco_clock.rpt w]

proc note {text} {
    puts "eco_clock: $text"
    puts $::report $text
}

set spef $::env(RESULTS_DIR)/6_eco_clock.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# ============================================================================
# Clock pins of clk: flops, memories; partitions are left out
# ============================================================================

proc mean_arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e6 || abs($early) > 1e6} {
        error "eco_clock: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}

set flops    {}
set memories {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
        lappend memories $pin
    } elseif {![string match acl_part* $master]} {
        lappend flops $pin
    }
}
if {![llength $flops] || ![llength $memories]} {
    error "eco_clock: [llength $flops] flop and [llength $memories] memory clock pins under clk"
}

proc flop_mean {} {
    set total 0.0
    foreach pin $::flops {
        set total [expr {$total + [mean_arrival $pin]}]
    }
    return [expr {$total / [llength $::flops]}]
}

proc faster {master} {
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} { return $twin }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} { return $twin }
    return ""
}
proc slower {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} { return $twin }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} { return $twin }
    return ""
}

# Driver instance of the net on a pin, or "" for a port
proc driver_of {pin} {
    set net [get_nets -of_objects $pin]
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $candidate]
    }
    return ""
}

# Every register clock pin a buffer's output reaches through buffers
proc sinks_below {inst} {
    set found {}
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set out [get_pins -of_objects $current -filter "direction == output"]
        foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $load is_register_clock]} {
                lappend found $load
            } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                lappend pending $cell
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

set swaps {}
proc swap {inst twin why} {
    set master [get_property $inst ref_name]
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    lappend ::swaps [list [[sta::sta_to_db_inst $inst] getName] $master $twin]
    note [format "%-44s %-22s -> %-22s %s" [get_full_name $inst] $master $twin $why]
}

set mean [flop_mean]
note [format "before: flop mean %.1f ps over %d flops, %d memories" $mean [llength $flops] [llength $memories]]
foreach pin $memories {
    note [format "before: %-28s %7.1f ps (%+.1f)" [get_full_name $pin] [mean_arrival $pin] \
        [expr {[mean_arrival $pin] - $mean}]]
}

# ============================================================================
# Memories outside their window: other flavours on their own buffers
# ============================================================================

foreach pin $memories {
    set name [get_full_name $pin]
    set chain {}
    set driver [driver_of $pin]
    while {$driver ne ""} {
        # A buffer is the memories' own while every clock pin below it is a
        # memory's
        set own 1
        foreach sink [sinks_below $driver] {
            if {![string match fakeram* [get_property [get_cells -of_objects $sink] ref_name]]} {
                set own 0
                break
            }
        }
        if {!$own || ![get_property [get_lib_cells -of_objects $driver] is_buffer]} {
            break
        }
        lappend chain $driver
        set driver [driver_of [get_pins -of_objects $driver -filter "direction == input"]]
    }
    foreach buffer $chain {
        while 1 {
            set offset [expr {[mean_arrival $pin] - [flop_mean]}]
            set master [get_property $buffer ref_name]
            set is_early [expr {$offset < $window_early}]
            if {$is_early} {
                set twin [slower $master]
            } elseif {$offset > $window_late} {
                set twin [faster $master]
            } else {
                break
            }
            if {$twin eq ""} {
                break
            }
            swap $buffer $twin [format "memory %s at %+.1f ps" $name $offset]
            set moved [expr {[mean_arrival $pin] - [flop_mean]}]
            if {($is_early && $moved > $window_late) || (!$is_early && $moved < $window_early)} {
                replace_cell $buffer [lindex [get_lib_cells */$master] 0]
                set ::swaps [lrange $::swaps 0 end-1]
                note "  undone: $name would pass the window's other edge ([format %+.1f $moved] ps)"
                break
            }
        }
    }
}

# ============================================================================
# Late registers: faster flavours on their leaf buffers
# ============================================================================

for {set round 1} {$round <= 3} {incr round} {
    set mean [flop_mean]
    set late_leaves {}
    foreach pin $flops {
        if {[mean_arrival $pin] - $mean > $late_mark} {
            set leaf [driver_of $pin]
            if {$leaf ne "" && [lsearch -exact $late_leaves $leaf] < 0} {
                lappend late_leaves $leaf
            }
        }
    }
    if {![llength $late_leaves]} {
        break
    }
    set swapped 0
    foreach leaf $late_leaves {
        if {![get_property [get_lib_cells -of_objects $leaf] is_buffer]} {
            continue
        }
        set all_late 1
        foreach sink [sinks_below $leaf] {
            if {[mean_arrival $sink] - $mean <= $late_mark / 2.0} {
                set all_late 0
                break
            }
        }
        set twin [faster [get_property $leaf ref_name]]
        if {!$all_late || $twin eq ""} {
            continue
        }
        swap $leaf $twin [format "round %d, registers late by up to %.1f ps" $round \
            [tcl::mathfunc::max {*}[lmap sink [sinks_below $leaf] {expr {[mean_arrival $sink] - $mean}}]]]
        incr swapped
    }
    if {!$swapped} {
        break
    }
}

# ============================================================================
# Early registers: slower flavours on their leaf buffers
# ============================================================================

# The mirror of the above for leaves whose registers all stand more than
# ECO_CLOCK_EARLY ps before the mean; a leaf buffer that is already the
# slowest flavour passes the swap to the buffer above it, while every
# register below that one is early too. Flat timing of the layout of commit
# 0848448 had the top's earliest registers, a reorder entry's result
# registers on a gated leaf, 59.6 ps before the top's mean at SS, the end of
# the 117.3 ps skew across both levels.
for {set round 1} {$round <= 3} {incr round} {
    set mean [flop_mean]
    set early_leaves {}
    foreach pin $flops {
        if {$mean - [mean_arrival $pin] > $early_mark} {
            set leaf [driver_of $pin]
            if {$leaf ne "" && [lsearch -exact $early_leaves $leaf] < 0} {
                lappend early_leaves $leaf
            }
        }
    }
    if {![llength $early_leaves]} {
        break
    }
    set swapped 0
    set tried {}
    foreach leaf $early_leaves {
        # The leaf's buffer, or the first buffer above it with a slower
        # flavour left, while every register below it stays early
        set twin ""
        while {$leaf ne "" && [get_property [get_lib_cells -of_objects $leaf] is_buffer]} {
            set all_early 1
            foreach sink [sinks_below $leaf] {
                # The tree builder's dummy loads don't count
                if {[string match clkload* [get_full_name [get_cells -of_objects $sink]]]} {
                    continue
                }
                if {![get_property $sink is_register_clock] || $mean - [mean_arrival $sink] <= $early_mark / 2.0} {
                    set all_early 0
                    break
                }
            }
            if {!$all_early} {
                set twin ""
                break
            }
            set twin [slower [get_property $leaf ref_name]]
            if {$twin ne ""} {
                break
            }
            set leaf [driver_of [get_pins -of_objects $leaf -filter "direction == input"]]
        }
        if {$twin eq "" || [lsearch -exact $tried [get_full_name $leaf]] >= 0} {
            continue
        }
        lappend tried [get_full_name $leaf]
        set master [get_property $leaf ref_name]
        set registers [lmap sink [sinks_below $leaf] {
            expr {[get_property $sink is_register_clock] ? $sink : [continue]}}]
        swap $leaf $twin [format "round %d, registers early by up to %.1f ps" $round \
            [tcl::mathfunc::max {*}[lmap sink $registers {expr {$mean - [mean_arrival $sink]}}]]]
        set latest [tcl::mathfunc::max {*}[lmap sink $registers {expr {[mean_arrival $sink] - $mean}}]]
        if {$latest > $late_mark} {
            replace_cell $leaf [lindex [get_lib_cells */$master] 0]
            set ::swaps [lrange $::swaps 0 end-1]
            note [format "  undone: a register below would be clocked %+.1f ps from the mean" $latest]
            continue
        }
        incr swapped
    }
    if {!$swapped} {
        break
    }
}

# ============================================================================
# Late port registers: faster flavours from their leaves up
# ============================================================================

# Port skew counts each port register against the flops' mean. A port
# register over ECO_PORT_LATE ps takes the next faster flavour on the
# buffers above it, from its leaf up, while it stays over. A buffer that
# also clocks a memory or a partition is left alone, and a swap is undone
# when it brings a register below it more than ECO_PORT_LATE ps ahead of
# the mean.
set port_late $::env(ECO_PORT_LATE)
set port_pins {}
# Scan and test ports are static in the func mode, where port skew counts
foreach port [get_ports -filter "direction == input"] {
    if {[llength [get_clocks -quiet [get_name $port]]] || [string match scan_* [get_name $port]]
        || [get_name $port] eq "test_mode"} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        lappend port_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    }
}
foreach port [get_ports -filter "direction == output"] {
    if {[string match scan_* [get_name $port]]} {
        continue
    }
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        lappend port_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
    }
}
set flop_names {}
foreach pin $flops {
    dict set flop_names [get_full_name $pin] 1
}
set port_pins [lmap name [lsort -unique [lmap pin $port_pins {get_full_name $pin}]] {
    expr {[dict exists $flop_names $name] ? $name : [continue]}}]
if {![llength $port_pins]} {
    error "eco_clock: no port register under clk"
}
note [format "port registers: %d" [llength $port_pins]]

set mean [flop_mean]
foreach name $port_pins {
    set pin [get_pins $name]
    set driver [driver_of $pin]
    while {$driver ne "" && [mean_arrival $pin] - $mean > $port_late} {
        if {![get_property [get_lib_cells -of_objects $driver] is_buffer]} {
            break
        }
        set below {}
        set macros 0
        foreach sink [sinks_below $driver] {
            if {[dict exists $flop_names [get_full_name $sink]]} {
                lappend below $sink
            } elseif {[regexp {^(fakeram|acl_part)} [get_property [get_cells -of_objects $sink] ref_name]]} {
                incr macros
            }
        }
        if {$macros} {
            break
        }
        set master [get_property $driver ref_name]
        set twin [faster $master]
        if {$twin eq ""} {
            set driver [driver_of [get_pins -of_objects $driver -filter "direction == input"]]
            continue
        }
        swap $driver $twin [format "port register %s at %+.1f ps" $name [expr {[mean_arrival $pin] - $mean}]]
        set mean [flop_mean]
        set earliest [tcl::mathfunc::min {*}[lmap sink $below {expr {[mean_arrival $sink] - $mean}}]]
        if {$earliest < -$port_late} {
            replace_cell $driver [lindex [get_lib_cells */$master] 0]
            set ::swaps [lrange $::swaps 0 end-1]
            note [format "  undone: a register below would be clocked %+.1f ps from the mean" $earliest]
            set mean [flop_mean]
            set driver [driver_of [get_pins -of_objects $driver -filter "direction == input"]]
        }
    }
}

set port_latest -1e9
set port_latest_pin ""
set mean [flop_mean]
foreach name $port_pins {
    set offset [expr {[mean_arrival [get_pins $name]] - $mean}]
    if {$offset > $port_latest} {
        set port_latest $offset
        set port_latest_pin $name
    }
}
note [format "after: latest port register %s at %+.1f ps" $port_latest_pin $port_latest]

set mean [flop_mean]
set latest -1e9
set latest_pin ""
foreach pin $flops {
    set offset [expr {[mean_arrival $pin] - $mean}]
    if {$offset > $latest} {
        set latest $offset
        set latest_pin [get_full_name $pin]
    }
}
set earliest 1e9
set earliest_pin ""
foreach pin $flops {
    set offset [expr {[mean_arrival $pin] - $mean}]
    if {$offset < $earliest} {
        set earliest $offset
        set earliest_pin [get_full_name $pin]
    }
}
note [format "after: flop mean %.1f ps, latest flop %s at %+.1f ps, earliest %s at %+.1f ps" \
    $mean $latest_pin $latest $earliest_pin $earliest]
foreach pin $memories {
    note [format "after: %-28s %7.1f ps (%+.1f)" [get_full_name $pin] [mean_arrival $pin] \
        [expr {[mean_arrival $pin] - $mean}]]
}
note "[llength $swaps] cells swapped"
close $report

set list [open $::env(RESULTS_DIR)/6_eco_clock_swaps.txt w]
foreach swap $swaps {
    puts $list [join $swap " "]
}
close $list

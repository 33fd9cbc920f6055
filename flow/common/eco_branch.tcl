# ----------------------------------------------------------------------------
# eco_branch.tcl    A clock branch re-hung on a sibling net, then rerouted
# ----------------------------------------------------------------------------
# Runs on 6_1_fill.odb after the leaf ECO and before the clock ECO. Each
# entry of ECO_BRANCH_MOVES is BUFFER:DRIVER: the clock buffer BUFFER takes
# its input from the output net of the clock buffer DRIVER in place of its
# own net, and only the two nets whose pins changed are routed again, in a
# window (eco_window.tcl). Both must be buffers on clock nets of one clock
# root, and DRIVER's net may not lie below BUFFER, or the tree would loop.
#
# A branch buffer whose input net also runs a long way to another load
# sees that net's slew and wire delay; hung on a short sibling net of the
# same level it comes earlier, with every register below it. The buffers
# are named, not found: the figure that asks for a move is sign-off's port
# skew at FF, which no session of the top's flow reads, and the Makefile
# names the build whose sign-off named each buffer.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_eco_branch.rpt w]

proc note {text} {
    puts "eco_branch: $text"
    puts $::report $text
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc input_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            return $term
        }
    }
    error "eco_branch: [$inst getName] has no connected input"
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    error "eco_branch: [$inst getName] has no connected output"
}

# The nets from an instance's input up to the first driver that is no
# buffer (the clock root)
proc nets_above {inst} {
    set nets {}
    set net [[input_term $inst] getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            break
        }
        set net [[input_term [$driver getInst]] getNet]
    }
    return $nets
}

proc clock_buffer {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_branch: no instance $name"
    }
    if {![is_buffer $inst] || [[output_net $inst] getSigType] ne "CLOCK"} {
        error "eco_branch: $name is no clock buffer"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set touched {}
foreach move $::env(ECO_BRANCH_MOVES) {
    lassign [split $move :] buffer_name driver_name
    set buffer [clock_buffer $buffer_name]
    set driver [clock_buffer $driver_name]
    set term   [input_term $buffer]
    set old    [$term getNet]
    set new    [output_net $driver]
    if {$old eq $new} {
        error "eco_branch: $buffer_name already hangs on [$new getName]"
    }
    if {[$old getSigType] ne "CLOCK"} {
        error "eco_branch: $buffer_name's input net [$old getName] is no clock net"
    }
    set old_root [lindex [nets_above $buffer] end]
    set above    [nets_above $driver]
    if {[lindex $above end] ne $old_root} {
        error "eco_branch: $driver_name and $buffer_name have different clock roots"
    }
    if {[lsearch -exact $above [output_net $buffer]] >= 0} {
        error "eco_branch: $driver_name lies below $buffer_name"
    }
    $term disconnect
    $term connect $new
    foreach net [list $old $new] {
        if {[lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
    note "$buffer_name [centre $buffer]: from [$old getName] to [$new getName], driven by $driver_name [centre $driver]"
}
if {![llength $touched]} {
    error "eco_branch: ECO_BRANCH_MOVES names no move"
}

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
eco_window_open $::env(ECO_BRANCH_MARGIN)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_branch_drc.rpt -or_seed 1 -verbose 1
eco_window_close
if {![design_is_routed]} {
    error "eco_branch: unrouted nets after the ECO's route"
}
note [format "%d nets routed in %.1f min on %d threads" [llength $touched] \
    [expr {([clock seconds] - $start) / 60.0}] $::env(NUM_CORES)]
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

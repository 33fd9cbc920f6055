# ----------------------------------------------------------------------------
# eco_route.tcl    Routes the nets that an ECO touched
# ----------------------------------------------------------------------------
# Runs in the ECO's ORFS work folder after flow/common/eco_place.py, on
# 6_eco_placed.odb, 6_eco.sdc and 6_eco_touched.txt, and writes
# 6_1_fill.odb. A later ECO on the top calls it with the top's ORFS
# settings, here with release 1.1's values:
#   $(acl_top_ORFS) WORK_HOME=$(CURDIR)/build/acl_top_eco2/flow RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl \
#     ECO_ROUTE_MARGIN=6 ECO_ROUTE_END_ITER=12 ECO_FILLER_PREFIX=ECO2_FILLER_ RUN_LOG_NAME_STEM=6_eco_route run
# ECO_ROUTE_MARGIN is the window's margin in um around the touched nets.
# ECO_ROUTE_END_ITER ends each detailed route after that pass: the passes
# after the 12th, the router's stubborn-tile passes, left the same 9 M2
# violations for over 15 passes in a trial of release 1.1, and a second
# round with those nets taken up mended them instead.

foreach name {ECO_ROUTE_MARGIN ECO_ROUTE_END_ITER ECO_FILLER_PREFIX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_route: $name is not set"
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco.sdc

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_eco_route.rpt w]

proc note {text} {
    puts "eco_route: $text"
    puts $::report $text
}

# Touched nets
set touched {}
set list [open $::env(RESULTS_DIR)/6_eco_touched.txt]
foreach name [split [string trim [read $list]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    lappend touched $net
}
close $list
note "[llength $touched] nets touched"

# Global route of those nets only
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
write_def $::env(RESULTS_DIR)/6_eco_before.def
set destroyed 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "$destroyed released wires taken up"

# Guides for every net, since the global router's incremental mode writes
# none for nets made outside its session. Only the touched nets use them.
global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

# Detailed route in the touched nets' window
# The stock call sweeps the whole die in each pass (48 min on 8 threads for
# the 8 nets of the release 1.0 leaf ECO).
source $::env(FLOW_DIR)/common/eco_window.tcl
set_thread_count $::env(NUM_CORES)

proc route_round {round} {
    set start [clock seconds]
    set drc $::env(REPORTS_DIR)/6_eco_route_drc_$round.rpt
    eco_window_open $::env(ECO_ROUTE_MARGIN)
    detailed_route -output_drc $drc -or_seed 1 -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITER)
    eco_window_close
    note [format "round %d: detailed route %.1f min on %d threads" $round \
        [expr {([clock seconds] - $start) / 60.0}] $::env(NUM_CORES)]
    if {![design_is_routed]} {
        error "eco_route: unrouted nets after round $round"
    }
    set nets {}
    set markers 0
    set stream [open $drc]
    foreach line [split [read $stream] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            if {[lsearch -exact $nets $name] < 0} {
                lappend nets $name
            }
        }
    }
    close $stream
    note "round $round: $markers violations left on [llength $nets] nets"
    return $nets
}

# Touched nets at violations that the router could not mend are taken up
# and routed again in a window of their own, at most twice. Released nets
# are left as they are: a second round that took up two long nets of the
# action memory's write data grew its window over the partitions and
# stopped on their pins (DRT-0406).
set marked [route_round 1]
for {set round 2} {$round <= 3} {incr round} {
    set again {}
    foreach name $marked {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] >= 0} {
            lappend again $net
        }
    }
    if {![llength $again]} {
        break
    }
    foreach net $again {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set marked [route_round $round]
}
if {[llength $marked]} {
    note "violations left after round [expr {$round - 1}]"
}
set list [open $::env(RESULTS_DIR)/6_eco_rerouted.txt w]
foreach net $touched {
    puts $list [$net getName]
}
close $list

# Untouched nets keep their wires
write_def $::env(RESULTS_DIR)/6_eco_after.def
set changes [exec python3 $::env(FLOW_DIR)/common/wire_changes.py $::env(RESULTS_DIR)/6_eco_before.def \
    $::env(RESULTS_DIR)/6_eco_after.def $::env(RESULTS_DIR)/6_eco_rerouted.txt]
note $changes

# Fill again
filler_placement -prefix $::env(ECO_FILLER_PREFIX) $::env(FILL_CELLS)
global_connect
check_placement
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

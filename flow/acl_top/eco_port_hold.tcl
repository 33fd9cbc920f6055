# ----------------------------------------------------------------------------
# eco_port_hold.tcl    Surplus hold buffers off the key inputs
# ----------------------------------------------------------------------------
# The tree stage repairs hold on its placement estimate, which reads the
# ingress port registers' clock 5 to 45 ps later than extraction at FF, since
# it gives the wide trunk wires to the west edge the resistance of plain M5.
# In release 2.0 each key input took three HB4xp67, sign-off read their hold
# at 27 to 63 ps at FF and their setup at 22.7 ps at SS, the worst of the
# top. So on the routed layout, extracted, each key input under
# ECO_PORT_SETUP ps of setup at SS loses the hold buffer with the largest
# delay on its path whose removal still leaves ECO_PORT_HOLD ps of hold at
# FF, and the merged nets are routed again in a window (eco_window.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set setup_target $::env(ECO_PORT_SETUP)
set hold_margin  $::env(ECO_PORT_HOLD)
set report       [open $::env(REPORTS_DIR)/6_eco_port_hold.rpt w]

proc note {text} {
    puts "eco_port_hold: $text"
    puts $::report $text
}

set spef $::env(RESULTS_DIR)/6_eco_port_hold.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}

# ============================================================================
# Buffers to remove
# ============================================================================

set block [ord::get_db_block]
set chosen {}
set ports [get_ports {key_valid key_data*}]
if {![llength $ports]} {
    error "eco_port_hold: no key input port"
}
foreach port $ports {
    set name  [get_full_name $port]
    # A search frees the paths of the one before
    set setup [find_timing_paths -from $port -path_delay max -scenes slow -group_path_count 1]
    if {![llength $setup]} {
        error "eco_port_hold: $name has no timed setup path"
    }
    set setup_slack [get_property [lindex $setup 0] slack]
    if {$setup_slack >= $setup_target} {
        continue
    }
    set hold [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 1]
    if {![llength $hold]} {
        error "eco_port_hold: $name has no timed hold path"
    }
    set hold_slack [get_property [lindex $hold 0] slack]

    # Each hold buffer's share of the path at FF, from the pin before it
    set best ""
    set best_share 0
    set shares {}
    set previous ""
    foreach point [get_property [lindex $hold 0] points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [get_property $pin direction] eq "output" &&
            [string match HB* [get_property [get_lib_cells -of_objects $cell] name]] && $previous ne ""} {
            set share [expr {$arrival - $previous}]
            lappend shares [format %.1f $share]
            if {$hold_slack - $share >= $hold_margin && $share > $best_share} {
                set best [get_full_name $cell]
                set best_share $share
            }
        }
        if {[get_property $pin direction] eq "output" || [$pin is_top_level_port]} {
            set previous $arrival
        }
    }
    if {$best eq ""} {
        note [format "%s: setup %.1f ps, hold %.1f ps, no buffer can go (%s ps at FF)" $name $setup_slack \
            $hold_slack [join $shares ", "]]
        continue
    }
    lappend chosen $best
    note [format "%s: setup %.1f ps, hold %.1f ps, %s removed (%.1f ps at FF)" \
        $name $setup_slack $hold_slack $best $best_share]
}
note "[llength $chosen] hold buffers to remove"

# ============================================================================
# Removal and routing
# ============================================================================

if {[llength $chosen]} {
    if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
        source $::env(FASTROUTE_TCL)
    } else {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
    source $::env(FLOW_DIR)/common/eco_window.tcl
    set_thread_count $::env(NUM_CORES)
    set start [clock seconds]
    global_route -start_incremental
    set touched {}
    foreach name $chosen {
        set inst [$block findInst $name]
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]]} {
            error "eco_port_hold: $name drives a port"
        }
        foreach term [$output getITerms] {
            if {[$term getInst] ne $inst} {
                $term disconnect
                $term connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        if {[set wire [$input getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $input
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    global_route -end_incremental
    eco_window_open 5
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_port_hold_drc.rpt -or_seed 1 -verbose 1
    eco_window_close
    if {![design_is_routed]} {
        error "eco_port_hold: unrouted nets after the ECO's route"
    }
    note [format "%d nets routed in %.1f min on %d threads" [llength $touched] \
        [expr {([clock seconds] - $start) / 60.0}] $::env(NUM_CORES)]
}
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

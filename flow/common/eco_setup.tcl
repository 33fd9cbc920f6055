# ----------------------------------------------------------------------------
# eco_setup.tcl    Setup repair on the routed layout by threshold swaps
# ----------------------------------------------------------------------------
# Runs on 6_1_fill.odb with the slow and the fast corner loaded, after the
# clock ECO and before the hold ECO, and writes the swaps it chose to
# 6_eco_setup_swaps.txt for eco_apply.tcl. Each setup endpoint under
# ECO_SETUP_MARGIN ps at SS, extracted, takes the next faster flavour on
# every cell of its worst path that has one, the launching register
# included, one step a round; a swap that leaves a path through the cell
# under ECO_HOLD_MARGIN ps of hold at FF is undone. After each round the
# extraction is read again, since a swapped cell's nets lose their
# parasitics in the session. The top of commit 0848448 missed setup by
# 15.0 ps at SS from u_reorder.response_slot[21] to the action memory's
# addr_in[9], through nine cells of LVT and RVT, in the flow's extraction as
# in sign-off.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set margin      $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set scenes      {slow fast}
set report      [open $::env(REPORTS_DIR)/6_eco_setup.rpt w]

proc note {text} {
    puts "eco_setup: $text"
    puts $::report $text
}

set spef $::env(RESULTS_DIR)/6_eco_setup.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
proc read_parasitics {} {
    foreach scene $::scenes {
        read_spef -corner $scene $::spef
    }
}
read_parasitics

proc summary {label} {
    foreach scene $::scenes {
        set handle [sta::find_scene $scene]
        note [format "%-7s %-4s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps" $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $handle min]]]
    }
}
summary before

# The next faster flavour: RVT to LVT, LVT to SLVT
proc faster {master} {
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} { return $twin }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} { return $twin }
    return ""
}

# Worst hold slack through any output of an instance, at FF
proc hold_through {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set paths [find_timing_paths -through $pin -path_delay min -scenes fast -group_path_count 1]
        if {[llength $paths]} {
            set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
        }
    }
    return $worst
}

set swaps {}
for {set round 1} {$round <= 6} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack]
    if {![llength $ends]} {
        break
    }
    # Path ends die with the first swap, so every path is read first. A
    # path's pins run from its endpoint back to the launching register's
    # clock pin, or to an input port.
    set cells {}
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        set endpoint [get_full_name [$end pin]]
        foreach pin [[$end path] pins] {
            if {[get_property $pin is_hierarchical]} {
                continue
            }
            if {[get_property $pin direction] eq "output" || [get_property $pin is_register_clock]} {
                set name [get_full_name [get_cells -of_objects $pin]]
                if {![dict exists $cells $name]} {
                    dict set cells $name [list $slack $endpoint]
                }
            }
            if {[get_property $pin is_register_clock]} {
                break
            }
        }
    }
    note [format "round %d: %d endpoints under %.1f ps, %d cells on their worst paths" $round \
        [llength $ends] $margin [dict size $cells]]

    set swapped 0
    dict for {name found} $cells {
        lassign $found slack endpoint
        set inst   [get_cells $name]
        set master [get_property $inst ref_name]
        set twin   [faster $master]
        if {$twin eq "" || ![llength [get_lib_cells -quiet */$twin]]} {
            continue
        }
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        set hold [hold_through $inst]
        if {$hold < $hold_margin} {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            note [format "round %d  %-52s %-24s -> %-24s undone: hold %.1f ps at FF" $round $name $master $twin $hold]
            continue
        }
        lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $master $twin]
        note [format "round %d  %-52s %-24s -> %-24s slack %6.1f ps at %s, hold %.1f ps at FF" $round \
            $name $master $twin $slack $endpoint $hold]
        incr swapped
    }
    read_parasitics
    if {!$swapped} {
        break
    }
}
summary after
set left [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $margin -sort_by_slack]
foreach end $left {
    note [format "left under the margin: %s %.1f ps" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
}
note "[llength $swaps] swaps"
close $report

# Steps on one cell in several rounds are written as one swap, from its
# first master to its last
set merged {}
foreach swap $swaps {
    lassign $swap name before after
    if {[dict exists $merged $name]} {
        dict set merged $name [list [lindex [dict get $merged $name] 0] $after]
    } else {
        dict set merged $name [list $before $after]
    }
}
set list [open $::env(RESULTS_DIR)/6_eco_setup_swaps.txt w]
dict for {name masters} $merged {
    puts $list [join [list $name {*}$masters] " "]
}
close $list

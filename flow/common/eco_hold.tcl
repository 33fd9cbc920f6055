# ----------------------------------------------------------------------------
# eco_hold.tcl    Hold repair on the routed layout by threshold swaps
# ----------------------------------------------------------------------------
# Runs on 6_1_fill.odb, before the final report and the GDS, and writes the
# swaps it chose to 6_eco_swaps.txt; flow/common/eco_apply.tcl then makes
# them on a fresh read of the database. A database written from a session
# that has extracted parasitics lost the router's patches (Min_Area and
# enclosure shapes) on the top's fifth attempt, so this session writes none.
# The kit's three threshold flavours of a cell share one layout apart from
# the implant layers, so a swap to a slower flavour adds delay without
# touching a wire. Buffer insertion would need the detailed router, which on
# a loaded database starts again on every region of the die.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set margin      $::env(ECO_HOLD_MARGIN)
set setup_floor $::env(ECO_SETUP_FLOOR)
set scenes      {slow fast}
set report      [open $::env(REPORTS_DIR)/6_eco.rpt w]

proc note {text} {
    puts "eco_hold: $text"
    puts $::report $text
}

# ============================================================================
# Extracted parasitics, one read per corner
# ============================================================================

set spef $::env(RESULTS_DIR)/6_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach scene $scenes {
    read_spef -corner $scene $spef
}

proc summary {label} {
    foreach scene $::scenes {
        set handle [sta::find_scene $scene]
        note [format "%-7s %-4s setup WNS %7.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $label $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
    }
}
summary before

# ============================================================================
# Swaps
# ============================================================================

# The next slower flavour: SLVT to LVT, LVT to RVT
proc slower {master} {
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
        return $twin
    }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
        return $twin
    }
    return ""
}

# Worst setup slack over every output of an instance, at every corner
proc setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set swapped  0
set unmended {}
set swaps    {}
for {set round 1} {$round <= 12} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack]
    if {![llength $ends]} {
        break
    }
    # Path ends die with the first swap, so every path is read first. A
    # path's pins run from its endpoint back through the launch clock's
    # tree, so each is cut at the launching register's clock pin.
    set paths {}
    foreach end $ends {
        set endpoint [get_full_name [$end pin]]
        if {[dict exists $paths $endpoint]} {
            continue
        }
        set data {}
        foreach pin [[$end path] pins] {
            if {[get_property $pin is_register_clock]} {
                break
            }
            lappend data [get_full_name $pin]
        }
        dict set paths $endpoint [list [sta::time_sta_ui [$end slack]] $data]
    }

    # Nearest driver to the endpoint with a slower flavour and setup to spare
    set unmended {}
    set mended 0
    dict for {endpoint found} $paths {
        lassign $found slack data
        set chosen ""
        foreach name $data {
            set pin [get_pins -quiet $name]
            if {$pin eq "" || [get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            set twin [slower $master]
            if {$twin eq "" || ![llength [get_lib_cells -quiet */$twin]]} {
                continue
            }
            if {[setup_slack $inst] < $setup_floor} {
                continue
            }
            set chosen [list $inst $master $twin]
            break
        }
        if {$chosen eq ""} {
            lappend unmended [format "%s %.1f ps" $endpoint $slack]
            continue
        }
        lassign $chosen inst master twin
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $master $twin]
        note [format "round %d  %-56s %-24s -> %-24s slack %6.1f ps at %s" $round \
            [get_full_name $inst] $master $twin $slack $endpoint]
        incr swapped
        incr mended
    }
    if {!$mended} {
        break
    }
}
note "$swapped cells swapped to a slower flavour"
foreach line $unmended {
    note "no swap left for $line"
}
# A swap leaves the cell's nets without parasitics in this session, so the
# extraction is read again before the summary: the wires are the same
foreach scene $scenes {
    read_spef -corner $scene $spef
}
summary after
close $report

# One line a swap: instance, master before, master after
set list [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
foreach swap $swaps {
    puts $list [join $swap " "]
}
close $list

# ----------------------------------------------------------------------------
# model_figures.tcl    Derated port figures of one level at one corner
# ----------------------------------------------------------------------------
# Run once per corner, with CORNERS naming that corner alone. The figures
# that flow/handoff/model_derate.py sets into the written model go to
# HANDOFF_CHECK_DIR, the clock arrivals to HANDOFF_DIR. A session apart from
# timing_model.tcl, because after write_timing_model the timer kept the
# output drivers' delays as timed without the external load, even with the
# parasitics read again (13 ps short at the partition).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef

# Constraints without drivers and without the flow's margins at the
# partitions (ABSTRACT_VIEW). The parasitics are read again after the SDC,
# since a load set after them is timed wrongly until then.
set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
foreach name {HANDOFF_CHECK_DIR HANDOFF_DIR} {
    file mkdir $::env($name)
}

# ============================================================================
# Drivers at the pins
# ============================================================================

# Delay of each wire from an input port to its loads, {min max} in s. The
# timer puts a driving cell's delay on these wires, so their delay with the
# driver less that without it is the driver's own.
proc wire_delays {} {
    set found {}
    foreach port [all_inputs] {
        set pin [sta::get_port_pin_error port $port]
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                foreach arc [$edge timing_arcs] {
                    dict set found [get_full_name $port] [get_full_name [$edge to_pin]] \
                        [$arc to_edge_name] [$edge arc_delays $arc]
                }
            }
            $edges finish
        }
    }
    return $found
}
set bare [wire_delays]

# The driver that both levels' constraints set outside the abstract views.
# Sign-off times every input, clocks included, behind it.
set driver BUFx2_ASAP7_75t_L
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
read_spef $spef
set driven [wire_delays]

# The driver's own delay at a port, without the derates: the mean over the
# port's loads, since the wires alone differ a little with the driver
proc driver_delay {port edge side} {
    if {![dict exists $::driven $port]} {
        return 0.0
    }
    set index [expr {$side eq "max" ? 1 : 0}]
    set total 0.0
    set loads [dict keys [dict get $::driven $port]]
    foreach load $loads {
        set total [expr {$total + [lindex [dict get $::driven $port $load $edge] $index]
                         - [lindex [dict get $::bare $port $load $edge] $index]}]
    }
    return [expr {$total / [llength $loads]}]
}

# Arrival of a clock's rising edge at a pin, early (min) or late (max), in s
proc clock_at {pin clock side} {
    set times [lmap {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
        if {[lindex $key 0] ne $clock || [lindex $key 2] ne "rise"} continue
        set time
    }]
    if {![llength $times]} {
        error "model_figures: no $side arrival of $clock at [get_full_name $pin]"
    }
    return [tcl::mathfunc::$side {*}$times]
}

proc ps {seconds} {
    return [format %.4f [sta::time_sta_ui $seconds]]
}

# ============================================================================
# Figures with and without the derates
# ============================================================================

# Each input's driver delay, early (min) and late (max), with the derate
# that the timer puts on the wires of the first clock
proc drivers {} {
    set clock [lindex [all_clocks] 0]
    set port [get_full_name [lindex [$clock sources] 0]]
    set load [lindex [dict keys [dict get $::driven $port]] 0]
    foreach side {min max} index {0 1} {
        set scale($side) [expr {[clock_at [get_pins $load] [get_name $clock] $side]
                                / [lindex [dict get $::driven $port $load rise] $index]}]
    }
    set found {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach side {min max} {
                dict set found $name $edge $side [expr {$scale($side) * [driver_delay $name $edge $side]}]
            }
        }
    }
    foreach clock [all_clocks] {
        set port [get_full_name [lindex [$clock sources] 0]]
        dict set found "clock [get_name $clock]" [dict get $found $port rise]
    }
    return $found
}

# Worst margin of each input at each clock edge, in the form of
# write_timing_model: data delay less capture latency plus setup time, and
# capture latency less data delay plus hold time. Both leave out the
# drivers at the input and at the clock pin. A bound set by set_max_delay
# -ignore_clock_latency counts no latency.
proc input_margins {drivers} {
    set found {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach side {max min} check {setup hold} {
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                                 -group_path_count 1000000 -endpoint_path_count 1] {
                    if {[$end is_output_delay]} {
                        error "model_figures: $name reaches output [get_full_name [get_property $end endpoint]], which the model has no arc for"
                    }
                    if {![$end is_check] && ![$end is_path_delay]} continue
                    set start [lindex [get_property $end points] 0]
                    set data [expr {[$end data_arrival_time] - [$start arrival]
                                    - [dict get $drivers $name $edge $side]}]
                    set capture [$end target_clk_edge]
                    set clock [get_name [$capture clock]]
                    if {[$end is_path_delay]} {
                        set latency 0.0
                    } elseif {$check eq "setup"} {
                        set latency [expr {[$end target_clk_delay] - [dict get $drivers "clock $clock" min]}]
                    } else {
                        set latency [expr {[$end target_clk_delay] - [dict get $drivers "clock $clock" max]}]
                    }
                    if {$check eq "setup"} {
                        set margin [expr {$data - $latency + [$end margin]}]
                    } else {
                        set margin [expr {$latency - $data + [$end margin]}]
                    }
                    set clock_edge [expr {[$capture transition] eq "^" ? "rise" : "fall"}]
                    set key [list $check $name $clock $clock_edge $edge]
                    if {![dict exists $found $key] || $margin > [dict get $found $key]} {
                        dict set found $key $margin
                    }
                }
            }
        }
    }
    return $found
}

# Latest and earliest arrival of each output's edges after the launching
# clock's pin
proc output_arrivals {drivers} {
    set found {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach side {max min} kind {output_late output_early} {
                foreach end [find_timing_paths -${edge}_to $port -path_delay $side \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    set clock [get_name [get_property $end startpoint_clock]]
                    dict set found [list $kind $name $clock rise $edge] \
                        [expr {[$end data_arrival_time] - [dict get $drivers "clock $clock" $side]}]
                }
            }
        }
    }
    return $found
}

# The register at the mean clock arrival that sign-off counts the port
# budgets from, and the mean itself, both after the clock pin
proc clock_figures {drivers} {
    set found {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set early [dict get $drivers "clock $name" min]
        set late [dict get $drivers "clock $name" max]
        set pin [dict get $::references $name]
        dict set found [list reference [get_full_name $pin] $name rise rise] \
            [list [expr {[clock_at $pin $name max] - $late}] [expr {[clock_at $pin $name min] - $early}]]
        set sums {0.0 0.0}
        lassign [::clock_arrival::measure $name] - pins
        foreach register [dict keys $pins] {
            lset sums 0 [expr {[lindex $sums 0] + [clock_at $register $name max] - $late}]
            lset sums 1 [expr {[lindex $sums 1] + [clock_at $register $name min] - $early}]
        }
        dict set found [list mean - $name rise rise] [lmap sum $sums {expr {$sum / [dict size $pins]}}]
        dict set found [list source - $name rise rise] [list $late $early]
    }
    return $found
}

proc figures {} {
    sta::worst_slack_cmd max
    set drivers [drivers]
    set found [clock_figures $drivers]
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            dict set found [list drive $name - - $edge] \
                [list [dict get $drivers $name $edge max] [dict get $drivers $name $edge min]]
        }
    }
    dict for {key margin} [input_margins $drivers] {
        dict set found $key [list $margin $margin]
    }
    dict for {key arrival} [output_arrivals $drivers] {
        dict set found $key [list $arrival $arrival]
    }
    return $found
}

# Sign-off picks its register with the derates in force
set references {}
foreach clock [all_clocks] {
    dict set references [get_name $clock] [lindex [at_mean_arrival [get_name $clock]] end]
}

set derated [figures]
unset_timing_derate
set underated [figures]

# ============================================================================
# Tables
# ============================================================================

# The outputs' figures hold at the load that the constraints set, beside
# the block's own load at the pin
set header "# Generated by flow/handoff/model_figures.tcl from $design 6_final, corner $corner, driver $driver"
set table [open $::env(HANDOFF_CHECK_DIR)/${design}_${corner}_figures.tsv w]
puts $table $header
puts $table "kind\tpin\tclock\tclock_edge\tedge\tlate_ps\tearly_ps\tunderated_late_ps\tunderated_early_ps\tload_ff"
dict for {key values} $derated {
    if {![dict exists $underated $key]} {
        error "model_figures: [join $key { }] has no figure without the derates"
    }
    set load -
    if {[string match output_* [lindex $key 0]]} {
        set port [get_ports [lindex $key 1]]
        set load [format %.4f [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max]
                                                              + [sta::port_ext_wire_cap $port max]}]]]
    }
    puts $table [join [concat $key [lmap value [concat $values [dict get $underated $key]] {ps $value}] $load] \t]
}
close $table

set arrivals [open $::env(HANDOFF_DIR)/${design}_${corner}_clocks.tsv w]
puts $arrivals $header
puts $arrivals "clock\tmean_arrival_ps\tearly_arrival_ps\tlate_arrival_ps"
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [dict get $derated [list mean - $name rise rise]] late early
    puts $arrivals [format "%s\t%.1f\t%.1f\t%.1f" $name \
        [sta::time_sta_ui [expr {($late + $early) / 2}]] [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
}
close $arrivals

# ----------------------------------------------------------------------------
# clock_arrivals.tcl    Clock arrival at every register of clk, one model
# ----------------------------------------------------------------------------
# Probe of the run record top-clock-model-2026-12-26.rst, run by ORFS's
# 'make run' (RUN_SCRIPT) with the top's configuration. It writes, for each
# register of clk but the spares, its early clock arrival at FF and its late
# arrival at SS, under the clock wire model PROBE_RC (set_wire_rc -clock
# arguments) on a placed database, or, with PROBE_RC=spef, under sign-off's
# extracted parasitics (PROBE_SPEF_DIR/FF.spef and SS.spef).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set rc $::env(PROBE_RC)
if {$rc eq "spef"} {
    set folder $::env(PROBE_SPEF_DIR)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $folder/FF.spef] 1]
    read_spef -corner fast $folder/FF.spef
    read_spef -corner slow $folder/SS.spef
    sta::set_path_divider /
} else {
    set_wire_rc -clock {*}$rc
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {$rc ne "spef"} {
    estimate_parasitics -placement
}
set out [open $::env(PROBE_OUT) w]
foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[string match spare_* $name]} {
        continue
    }
    set master [get_property [get_lib_cells -of_objects $inst] name]
    if {![string match *DF* $master]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} {
        continue
    }
    puts $out "$name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}
close $out

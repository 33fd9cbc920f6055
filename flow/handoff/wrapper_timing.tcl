# ----------------------------------------------------------------------------
# wrapper_timing.tcl    Port slack of a timing model in a wrapper
# ----------------------------------------------------------------------------
# Run by OpenSTA from flow/handoff/port_check.py, with WRAPPER_MODEL,
# WRAPPER_NETLIST, WRAPPER_SDC, WRAPPER_CHECKS and WRAPPER_SLACKS set.

foreach name {WRAPPER_MODEL WRAPPER_NETLIST WRAPPER_SDC WRAPPER_CHECKS WRAPPER_SLACKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "wrapper_timing: $name is not set"
    }
}

read_liberty $::env(WRAPPER_MODEL)
read_verilog $::env(WRAPPER_NETLIST)
link_design wrapper
read_sdc $::env(WRAPPER_SDC)

# Each endpoint of the model is one port's pin, and each output one port
set table [open $::env(WRAPPER_SLACKS) w]
puts $table "port\tcheck\tslack_ps"
foreach check $::env(WRAPPER_CHECKS) {
    set side [dict get {setup max hold min} $check]
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        puts $table [format "%s\t%s\t%.4f" [get_full_name [get_property $end startpoint]] $check \
            [get_property $end slack]]
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay $side \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        puts $table [format "%s\t%s\t%.4f" [get_full_name [get_property $end endpoint]] $check \
            [get_property $end slack]]
    }
    report_checks -path_delay $side -group_path_count 3 -format end
    report_checks -path_delay $side -format full_clock_expanded
}
close $table

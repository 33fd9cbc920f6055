# ----------------------------------------------------------------------------
# acl_top.sdc    Top-level constraints for the func and shift modes
# ----------------------------------------------------------------------------
# Units are ps and fF (ASAP7 Liberty).

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "func"} {
    set core_period 941
} else {
    set core_period 10000
}
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000        [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The descriptor and action memories have one typical view for every
# corner, so they are derated by 10% each way in its place.
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_2048x39}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories

# ============================================================================
# Test control
# ============================================================================

# scan_en and test_mode are static within a mode, 0 in func and 1 in shift,
# and change only between modes. No run times their change, so they have no
# budget (integration notes, sections 5 and 9). Sign-off holds them in each
# mode. The flow leaves them free, so that shift paths through the scan
# flops' SI pins are timed and get hold repair beside the functional paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set test_level [expr {$mode eq "func" ? 0 : 1}]
    set_case_analysis $test_level [get_ports scan_en]
    set_case_analysis $test_level [get_ports test_mode]
} else {
    # The flow cuts their setup paths, which no run judges, so that repair
    # does not size their trees for a change within a cycle that never
    # happens. The same holds for the timing views and models written from
    # this file: they carry no setup arc for these pins.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ============================================================================
# Drivers and loads
# ============================================================================

# Timing models are written without drivers, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ============================================================================
# Core clock ports
# ============================================================================

# Budgets                        max (func)  max (shift)
# Kept global, since the flow sources this file inside a procedure
set ::port_budget [dict create \
    key_in      [list  470  5000] \
    key_credit  [list  470  4500] \
    res_out     [list  420  4500] \
    scan_in     [list  471  4000] \
    scan_out    [list  424  4000]]
set ::port_column [expr {$mode eq "func" ? 0 : 1}]
proc budget {name} {
    return [lindex [dict get $::port_budget $name] $::port_column]
}

# West: keys in, credits out
set_input_delay  {*}$core -max [budget key_in]     [get_ports {key_valid key_data*}]
set_input_delay  {*}$core -min 0                   [get_ports {key_valid key_data*}]
set_output_delay {*}$core -max [budget key_credit] [get_ports key_credit]
set_output_delay {*}$core -min 0                   [get_ports key_credit]

# East: results out
set_output_delay {*}$core -max [budget res_out]    [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0                   [get_ports {res_valid res_data*}]

# South: test control and scan chains. scan_en and test_mode have no budget
# (see Test control). Their arrivals only complete their constraint: the
# flow times their hold from the earliest, and nothing reads the latest.
set test_latest [expr {$mode eq "func" ? 471 : 5000}]
set_input_delay  {*}$core -max $test_latest        [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0                   [get_ports {scan_en test_mode}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 1} {$chain < 20} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max [budget scan_in]    $core_scan_in
set_input_delay  {*}$core -min 0                   $core_scan_in
set_output_delay {*}$core -max [budget scan_out]   $core_scan_out
set_output_delay {*}$core -min 0                   $core_scan_out

# ============================================================================
# Ring clock ports
# ============================================================================

# South: scan chain 0, which holds the ring domain alone. In func it takes
# the default shares of the ring period, in shift 4 ns like the other chains.
set ring_scan [expr {$mode eq "func" ? {5000 4500} : {4000 4000}}]
set_input_delay  {*}$ring -max [lindex $ring_scan 0] [get_ports {scan_in[0]}]
set_input_delay  {*}$ring -min 0                     [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max [lindex $ring_scan 1] [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0                     [get_ports {scan_out[0]}]

# North: register ring, 4 ns of its 10 ns in both modes
set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_data* ring_in_frame}]
# The flow alone repairs the ring inputs' hold against 60 ps more. Their
# registers hang on the ring tree's register branch, behind the tree
# builder's delay buffers, which balance it against the shadow's gated
# branch on the placement estimate. In the build of commit 1efa434 the
# estimate had them 20 ps before the ring's flop mean; extracted at SS they
# were 75 ps after it, global route's estimate of +11.8 ps hold became
# -24.6 ps after the route, and sign-off read -10.5 ps at ring_in_data[5]
# (SS) and -7.5 ps (FF) on 13 inputs.
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::env(ABSTRACT_VIEW)]} {
    set_input_delay {*}$ring -min -60 [get_ports {ring_in_data* ring_in_frame}]
}
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_data* ring_out_frame}]

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# Resets are asynchronous at the pins and enter through acl_reset_sync, so
# they get a bound of one core period instead of a clocked budget.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Reset synchronizers have no hold relation with the pins
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core clocks are asynchronous. Requests and acknowledgements pass
# through two-flop synchronizers and the held data is qualified by them, so
# every crossing path is bounded by one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound from the core to the ring side (acknowledgements, snapshot)
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same for the paths from the core to the ring side
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ============================================================================
# Partition budgets (flow only)
# ============================================================================
# The flow alone adds these margins at the partitions' pins for its repair.
# Sign-off, flat timing and the timing models set SIGNOFF_MODE or
# ABSTRACT_VIEW and leave them out (runs/top-partition-margins-2026-12-26.rst).
if {![info exists ::env(SIGNOFF_MODE)] && ![info exists ::env(ABSTRACT_VIEW)]} {
    set partitions [get_cells -quiet {u_part*}]
    if {[llength $partitions]} {
        set partition_clocks [get_pins {u_part*/clk}]
        set_clock_uncertainty -setup [expr {28 + 20}] $partition_clocks
        set_clock_uncertainty -hold  [expr {8 + 47}]  $partition_clocks
        set_timing_derate -early -cell_delay 0.50 $partitions
        foreach partition $partitions {
            set name [get_full_name $partition]
            set inputs {}
            foreach pin [get_pins $name/*] {
                set port [get_property $pin lib_pin_name]
                if {[get_property $pin direction] ne "input" || $port in {clk VDD VSS}} {
                    continue
                }
                if {![string match scan_* $port]} {
                    lappend inputs $pin
                }
            }
            if {![llength $inputs]} {
                error "acl_top.sdc: $name lacks inputs for the budget's data check"
            }
            foreach pin $inputs {
                set_data_check -rise_from [get_pins $name/clk] -to $pin -setup -805
            }
        }
    }
}

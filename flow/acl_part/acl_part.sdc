# ----------------------------------------------------------------------------
# acl_part.sdc    Partition constraints for the func and shift modes
# ----------------------------------------------------------------------------
# Units are ps and fF (ASAP7 Liberty).

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Core clock
# ============================================================================

if {$mode eq "func"} {
    set period 941
} else {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The code memories have one typical view for every corner, so they are
# derated by 10% each way in its place.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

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
# Ports
# ============================================================================

set data_inputs  [get_ports {req_* cfg_* rst_n}]
set test_inputs  [get_ports {scan_en test_mode}]
set data_outputs [get_ports {rsp_*}]
set scan_inputs  [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Drivers and loads
# Abstract views are written without drivers, because write_timing_model
# would add the clock driver's delay to every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Partition budgets, shared out from flat timing (datasheet, section 11)
#                                     max     min
set budget [dict create \
    func  [dict create data_in  {550   30}  data_out {550   10}  scan {550  10}] \
    shift [dict create data_in  {5000  30}  data_out {4500  30}  scan {4500 30}]]
set limits [dict get $budget $mode]

lassign [dict get $limits data_in] latest earliest
set_input_delay  {*}$outside -max $latest   $data_inputs
set_input_delay  {*}$outside -min $earliest $data_inputs

# scan_en and test_mode have no budget (see Test control). They take the
# data inputs' arrivals only to complete their constraint: the flow times
# their hold from the earliest, and nothing reads the latest.
set_input_delay  {*}$outside -max $latest   $test_inputs
set_input_delay  {*}$outside -min $earliest $test_inputs

lassign [dict get $limits data_out] latest earliest
set_output_delay {*}$outside -max $latest   $data_outputs
set_output_delay {*}$outside -min $earliest $data_outputs

lassign [dict get $limits scan] latest earliest
set_input_delay  {*}$outside -max $latest   $scan_inputs
set_input_delay  {*}$outside -min $earliest $scan_inputs
set_output_delay {*}$outside -max $latest   $scan_outputs
set_output_delay {*}$outside -min $earliest $scan_outputs

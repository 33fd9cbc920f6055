# ----------------------------------------------------------------------------
# cts_hold.tcl    The top's clock tree hook: hold repair without a buffer cap
# ----------------------------------------------------------------------------
# The top's scan chains and status counters run register to register with
# little logic, and about 3,000 endpoints lie within the 15 ps hold margin
# after the tree. Repair stopped at the default cap of buffers (20% of the
# instances, RSZ-0060) with most of them mended, so the cap is raised here
# for the top alone; then the common hook runs unchanged.

rename repair_timing_helper ::orfs_repair_timing_helper
proc repair_timing_helper {args} {
    ::orfs_repair_timing_helper {*}$args -max_buffer_percent 60
}
source [file join [file dirname [file normalize [info script]]] hold_cells.tcl]
source [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]
source [file join [file dirname [file normalize [info script]]] gate_clocks.tcl]
source [file join [file dirname [file normalize [info script]]] .. common cts_repair.tcl]
source [file join [file dirname [file normalize [info script]]] clock_ndr.tcl]

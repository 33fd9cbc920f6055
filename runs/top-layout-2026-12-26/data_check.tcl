# Probe: the flow-only setup data check at partition inputs, at SS, with the flow's SDC
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
read_sdc $::env(PROJECT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)]} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(PROBE_SPEF) }
} else {
    estimate_parasitics -placement
}
foreach inst {u_part0 u_part1 u_part2 u_part3} {
    report_arrival [get_pins $inst/clk] -scene slow -digits 1
}
foreach pin {u_part0/req_valid u_part2/cfg_valid} {
    report_checks -scenes slow -path_delay max -to [get_pins $pin] -format full_clock_expanded -digits 1
}

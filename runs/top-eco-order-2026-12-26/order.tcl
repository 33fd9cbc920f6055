# Probe (runs/top-eco-order-2026-12-26.rst): key_data[43] at SS and FF with the SDC read before or after the extracted parasitics, both corners loaded as in the final stage's ECO sessions
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
if {$::env(PROBE_ORDER) eq "sdc_first"} {
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  foreach s {slow fast} { read_spef -corner $s $::env(PROBE_SPEF) }
} else {
  foreach s {slow fast} { read_spef -corner $s $::env(PROBE_SPEF) }
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
}
puts "ORDER $::env(PROBE_ORDER)"
report_checks -path_delay max -scenes slow -to [get_pins {u_ingress.port_key[43]$_DFF_P_/D}] -format full_clock_expanded -digits 4
report_checks -path_delay min -scenes fast -to [get_pins {u_ingress.port_key[43]$_DFF_P_/D}] -format full_clock_expanded -digits 4

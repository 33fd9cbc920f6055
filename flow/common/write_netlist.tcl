# ----------------------------------------------------------------------------
# write_netlist.tcl    Placed netlist for the scan shift simulation
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/3_place.odb
write_verilog $::env(RESULTS_DIR)/3_place.v

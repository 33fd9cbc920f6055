# ----------------------------------------------------------------------------
# eco_constraints.tcl    A level's constraints for the final stage's timing ECOs
# ----------------------------------------------------------------------------
# The slew, setup and hold ECOs (flow/common/eco_slew.tcl, eco_setup.tcl,
# eco_hold.tcl) source PROJECT_SDC before they extract the routed
# database's parasitics. The SDC's port budgets count from the registers'
# mean clock arrival (at_mean_arrival), which picks its reference pin from
# the arrivals that it sees, and without wires it picks a pin that the
# extracted layout clocks elsewhere: in the build of commit 28ad713 such a
# session read key_data[43]'s setup at SS 29 ps above a session that had
# read the parasitics first, and its hold at FF 26 ps below, where the
# second read both within 3 ps of sign-off (runs/top-eco-order-2026-12-26.rst).
# So the top's final stage names this file as PROJECT_SDC for those three
# sessions, and its own SDC as ECO_BASE_SDC: this file extracts the
# parasitics, reads them at each loaded corner, as sign-off does, and then
# reads ECO_BASE_SDC. The ECO scripts then extract and read their own
# parasitics as before. The partition's final stage reads its SDC as
# before.

set eco_constraints_spef $::env(RESULTS_DIR)/6_eco_constraints.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_constraints_spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_constraints_spef
}
source $::env(ECO_BASE_SDC)

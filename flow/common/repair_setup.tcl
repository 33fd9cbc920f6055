# ----------------------------------------------------------------------------
# repair_setup.tcl    Setup repair after global placement
# ----------------------------------------------------------------------------

# The stock flow repairs only slew, capacitance and fanout before the tree.
# Setup is repaired here too, with the placed wires, so that detailed
# placement legalizes the result and the placed report shows it.
estimate_parasitics -placement
repair_timing_helper -setup
global_connect

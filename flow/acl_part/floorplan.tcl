# ----------------------------------------------------------------------------
# floorplan.tcl    Partition hook after the floorplan is initialized
# ----------------------------------------------------------------------------

source $::env(SCAN_SWAP_TCL)

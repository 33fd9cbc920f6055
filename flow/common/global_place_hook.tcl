# ----------------------------------------------------------------------------
# global_place_hook.tcl    Scan stitching and supplies after global placement
# ----------------------------------------------------------------------------

source $::env(SCAN_STITCH_TCL)
source $::env(FLOW_DIR)/common/connect_supplies.tcl

# ----------------------------------------------------------------------------
# global_place_hook.tcl    Scan stitching, spares and supplies after placement
# ----------------------------------------------------------------------------

source $::env(SCAN_STITCH_TCL)
source $::env(FLOW_DIR)/common/spare_cells.tcl
source $::env(FLOW_DIR)/common/connect_supplies.tcl

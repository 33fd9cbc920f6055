# ----------------------------------------------------------------------------
# stages.mk    ORFS settings shared by both levels
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis
# ============================================================================

export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 941
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/common/canonicalize.tcl
export CLOCK_GATE_MAP         = $(FLOW_DIR)/common/clock_gate_map.v

# The stock adder map (FAx1, HAxp5) is slow at this period, so adders are
# left to ABC, and Yosys's own ABC pass is skipped.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# ============================================================================
# Floorplan
# ============================================================================

export SCAN_SWAP_TCL          = $(FLOW_DIR)/common/scan_swap.tcl


# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/common/global_place_hook.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/common/repair_setup.tcl
export SETUP_SLACK_MARGIN     = 0

# Chains are stitched after global placement rather than at the skip-io
# hook, because every pin is placed by the footprint and that step then
# leaves the cells unplaced.
export SCAN_STITCH_TCL        = $(FLOW_DIR)/common/scan_stitch.tcl

# ============================================================================
# Clock tree and after
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export SKIP_REPORT_METRICS    = 1

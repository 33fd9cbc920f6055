# ----------------------------------------------------------------------------
# config.mk    ORFS settings of the partition
# ----------------------------------------------------------------------------

export PROJECT_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR        = $(PROJECT_ROOT)/flow
export DESIGN_NAME     = acl_part
export DESIGN_NICKNAME = acl_part
export PLATFORM        = asap7

# ============================================================================
# Sources and libraries
# ============================================================================

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, \
    $(shell python3 $(FLOW_DIR)/common/design_files.py $(PROJECT_ROOT)/designs/acl_part.json))
export SDC_FILE       = $(FLOW_DIR)/acl_part/acl_part.sdc
export PROJECT_SDC    = $(SDC_FILE)

# LVT comes first, so flops, clock buffers and ties are LVT
export ASAP7_USE_VT   = LVT RVT SLVT

export MEMORY_NAMES   = fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Repair works on the slow and the fast corner together
export CORNERS           ?= slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Views for the top, written from the placed database for now
export ABSTRACT_SOURCE    = 3_place
export VIEWS_DIR          = $(WORK_HOME)/views

include $(FLOW_DIR)/common/stages.mk

# ============================================================================
# Floorplan
# ============================================================================

# Core size from the synthesized area (build/acl_part/outline.mk)
export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT             = 1.3
export CORE_MIN_WIDTH          = 96
export CORE_MARGIN_UM          = 1.08
export OUTLINE_FILE            = $(WORK_HOME)/outline.mk
-include $(OUTLINE_FILE)

export FOOTPRINT_TCL      = $(FLOW_DIR)/acl_part/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/acl_part/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/acl_part/macros.tcl
export PDN_TCL            = $(FLOW_DIR)/acl_part/pdn.tcl
# Pins again once the grid is built, so that they keep clear of the
# straps that the database holds
export POST_PDN_TCL       = $(FLOW_DIR)/acl_part/pins.tcl

# Rows are cut across each channel beside the memories and 1 um below them,
# so that the channels carry wires alone
export MACRO_ROWS_HALO_X  = 9.3
export MACRO_ROWS_HALO_Y  = 1.0

# ============================================================================
# Placement
# ============================================================================

# Four chains over all scan flops (scan_stitch.tcl)
export SCAN_CHAINS        = clk:0,1,2,3

# Spare groups within 17 um of every logic cell at global placement,
# 3 um inside the 20 um that the final layout must keep
# (flow/common/spare_cells.tcl)
export SPARE_RADIUS       = 17
export SPARE_BIN          = 4
export SPARE_MIN_GROUPS   = 12

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ============================================================================
# Clock tree
# ============================================================================

# BUFx12 on M5 wires, with the code memories hung on the register tree
export CTS_BUF_LIST       = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL        = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/common/cts_repair.tcl

# ============================================================================
# Routing stages
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/grt_prepare.tcl

# ----------------------------------------------------------------------------
# config.mk    ORFS settings of the top level
# ----------------------------------------------------------------------------

export PROJECT_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR        = $(PROJECT_ROOT)/flow
export DESIGN_NAME     = acl_top
export DESIGN_NICKNAME = acl_top
export PLATFORM        = asap7

# ============================================================================
# Sources and libraries
# ============================================================================

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, \
    $(shell python3 $(FLOW_DIR)/common/design_files.py $(PROJECT_ROOT)/designs/acl_top.json))
export SDC_FILE       = $(FLOW_DIR)/acl_top/acl_top.sdc
export PROJECT_SDC    = $(SDC_FILE)

# The partition is synthesized as a black box and placed from its views
export SYNTH_BLACKBOXES = acl_part
export PART_VIEWS       = $(PROJECT_ROOT)/build/acl_part/views

export ASAP7_USE_VT    = LVT RVT SLVT

export MEMORY_NAMES    = fakeram7_256x32 fakeram7_2048x39
export ADDITIONAL_LEFS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
                         $(PART_VIEWS)/acl_part.lef
export MEMORY_LIBS     = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The partition's layout goes into the top's GDS
export ADDITIONAL_GDS  = $(PROJECT_ROOT)/build/acl_part/results/asap7/acl_part/base/6_final.gds

# Synthesis reads the partition's code memory too, only so that the
# frontend knows the cell inside the black box's RTL
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PART_VIEWS)/acl_part_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PART_VIEWS)/acl_part_fast.lib

include $(FLOW_DIR)/common/stages.mk

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the partition's size (build/acl_top/outline.mk)
export OUTLINE_FILE       = $(WORK_HOME)/outline.mk
-include $(OUTLINE_FILE)

export FOOTPRINT_TCL       = $(FLOW_DIR)/acl_top/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/acl_top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/acl_top/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/acl_top/pdn.tcl
# Pins again once the grid is built, so that they keep clear of the
# straps that the database holds
export POST_PDN_TCL        = $(FLOW_DIR)/acl_top/pins.tcl

export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0

# ============================================================================
# Placement
# ============================================================================

# Chain 0 holds the ring domain alone, and the partitions' chains 4 to 19
# pass through the top's ports
export SCAN_CHAINS         = ring_clk:0 clk:1,2,3

# The logic gathers in the spine beside the partitions' pins. At the
# platform's density of 0.60, repair, the tree and about 5,600 hold buffers
# filled parts of it to 94% of their area. At 0.45 with 3,284 hold buffers
# after the tree, the east half of the spine and the channel mouths beside
# it still held the logic so tightly that the first pass of the detailed
# router left 9,229 violations there (3,396 M2 end-of-line keep-outs), with
# global routing at 9% of its capacity. The top therefore spreads its logic
# further, and keeps a free site either side of each cell for pin access on
# M2. Hold repair may use the kit's hold buffers (flow/acl_top/hold_cells.tcl).
# Its margin is 12 ps: the last run lost 16 ps of hold from its global-route
# estimate to the extracted route at FF.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/acl_top/place_hook.tcl

# Units without a one-cycle path to the partitions' pins or the dispatch
# are held north of the spine during global placement
# (flow/acl_top/regions.tcl): the status counters with their snapshot and
# the ring's shadow in the west column above the descriptor memories, and
# the rest of the ring stop with its synchronizers in the channel between
# the north partitions. The status block's event registers stay in the
# spine's west half with the configuration block.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/acl_top/regions.tcl
export NORTH_WEST_UNITS      = u_status.* u_ring.shadow* u_ring.u_shadow_gate*
export CHANNEL_UNITS         = u_ring.* u_ring_reset_sync.*
export SPINE_WEST_UNITS      = u_config.* u_status.event_*

# Spare groups within 27 um of every logic cell at global placement,
# 3 um inside the 30 um that the final layout must keep
# (flow/common/spare_cells.tcl)
export SPARE_RADIUS          = 27
export SPARE_BIN             = 6
export SPARE_MIN_GROUPS      = 24
export PLACE_DENSITY       = 0.40
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export HOLD_SLACK_MARGIN   = 12

# Setup repair removed the buffers of three scan input ports (RSZ-0059),
# and the shortest scan path then missed hold by 9 ps at sign-off. Repair
# keeps every buffer. Slew is repaired to 80% of the limit, since the
# extracted route put 22 pins up to 10% over what repair had estimated.
export SKIP_BUFFER_REMOVAL = 1
export SLEW_MARGIN         = 20

# Repair buffers long wires along their straight line, over the partitions
# too, where the scan chains hop from the west column to the east one. The
# legalizer's default reach (500 sites, 100 rows) left a buffer 30 um inside
# u_part3 unplaced (DPL-0036); this reach, in sites and rows, covers the
# middle of a partition. The tree and global-route stages legalize with it
# too (flow/acl_top/hold_cells.tcl).
export LEGALIZER_REACH       = 1100 260
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LEGALIZER_REACH)}

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/acl_top/hold_cells.tcl
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Clock tree
# ============================================================================

# BUFx12 on M5 wires. The memories' and the partitions' clock pins are
# taken off the net before the tree is built and hung on the register tree
# after it, each through a buffer beside its pin, a partition early by its
# own insertion delay (flow/common/cts_repair.tcl).
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL           = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL          = $(FLOW_DIR)/acl_top/cts_hold.tcl
# Leaves whose registers' clock slew passes 55 ps at SS on the placement
# estimate right after the tree are split (flow/acl_top/clock_leaves.tcl);
# 74.6 ps there came out as 63.6 ps at TT at sign-off (limit 60)
export CLOCK_LEAF_SLEW       = 55
# Leaf buffers further than this from their registers' centre move to it
# first (in um; flow/acl_top/clock_leaves.tcl)
export CLOCK_LEAF_REACH      = 10
# Leaves with registers further than this from their buffer are split by
# place (in um, Manhattan; flow/acl_top/clock_leaves.tcl). The final stage
# moves registers left over 25.5 um from their leaf's buffer to a nearer
# leaf (ECO_LEAF_REACH in the Makefile).
export CLOCK_LEAF_SPREAD     = 30
# Delay buffers of the tree builder's latency balancing whose registers all
# stand more than this after the registers' mean (in ps, slow corner,
# placement estimate) are bypassed (flow/acl_top/gate_clocks.tcl)
export GATE_CLOCK_LATE       = 20
# Clock gates whose registers' mean stands more than this before the
# registers' mean (in ps, as above) get a buffer in front of their clock pin
export GATE_CLOCK_EARLY      = 35
export MACRO_CLOCK_BUFFER_AT = pin
# Memories from 35 ps before the flop mean to 10 ps after it, as the tree
# builder estimates them. With -65 to -15, a descriptor memory was clocked
# 75 ps before the top's flop mean and the flat skew across both levels
# reached 126 ps. With -35 to -5, the action memory, whose tree levels lie
# 56 ps apart there, was left at -55 ps, and came out at -83 ps once
# extracted (runs/top-fifth-ecos-2026-12-23.rst). The final stage's clock
# ECO then brings each memory to -35 to -5 ps by threshold swaps.
export MEMORY_CLOCK_WINDOW   = -35.0 10.0
# Partitions' registers from 40 to 10 ps before the top's flop mean, as the
# tree builder estimates them. With -25 to 15 the tree stage put them 10 ps
# after it, and flat timing of the routed layout of commit 0848448 found
# them 41 ps after it at SS (partitions' means 418.4 to 420.8 ps, the top's
# 378.6 ps), which made the skew across both levels 117.3 ps (limit 100)
# and left the partitions' inputs changing 5 ps before their registers'
# mean at the earliest (budget 30 ps after it). The partitions' own memory
# clocks stand some 50 ps before their mean and count in that skew, so the
# partitions are not put further ahead: on that placement -55 to -15 took
# two of them one tree level further, to 44 ps before the mean.
export PARTITION_CLOCK_WINDOW = -40.0 -10.0

# ============================================================================
# Finish
# ============================================================================

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/acl_top/final_rc.tcl

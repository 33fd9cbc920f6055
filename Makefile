# ----------------------------------------------------------------------------
# Makefile    Implementation flow of both levels
# ----------------------------------------------------------------------------
# Each stage runs through flow/common/stage.py, which redoes it only when the
# content of its inputs, its command or an upstream stage has changed. All
# results go under build/LEVEL/.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
PYTHON    := python3
STAGE      = $(PYTHON) flow/common/stage.py

DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
# Synthesis maps no scan flops and no SLVT cells. Scan comes from the swap
# after the floorplan, and SLVT only from repair on critical paths.
SYNTH_DONT_USE  := $(DONT_USE_COMMON) SDF* *_ASAP7_75t_SL
PLACE_DONT_USE  := $(DONT_USE_COMMON)

# The top bars the AND-OR and OR-AND cells whose four to seven inputs stand
# on neighbouring M1 columns, where two pin vias one column apart break M2's
# end-of-line rule (runs/top-route-cause-2026-12-24.rst)
acl_top_DONT_USE := AO221x1_ASAP7* AO32x1_ASAP7* OA22x2_ASAP7* OA211x2_ASAP7* OA222x2_ASAP7* AO33x2_ASAP7* \
                    OA33x2_ASAP7*

PART_RTL ?= $(shell $(PYTHON) flow/common/design_files.py designs/acl_part.json)
TOP_RTL  ?= $(shell $(PYTHON) flow/common/design_files.py designs/acl_top.json)

.PHONY: all ci function-top function-part synth-part floorplan-part gpl-part place-part abstract-part \
        synth-top floorplan-top gpl-top place-top early early-part early-top ci-flow
all: place-part place-top
FORCE:

# ============================================================================
# ORFS commands of each level
# ============================================================================

# $(1) level, $(2) RTL files
define orfs
$(1)_WORK    := $(CURDIR)/build/$(1)
$(1)_RESULTS := $(CURDIR)/build/$(1)/results/asap7/$(1)/base
$(1)_REPORTS := $(CURDIR)/build/$(1)/reports/asap7/$(1)/base
$(1)_SCRIPTS := flow/$(1)/config.mk flow/$(1)/$(1).sdc flow/common/stages.mk
$(1)_MAKE     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
                NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(abspath $(2))"
$(1)_SYNTH    = $$($(1)_MAKE) DONT_USE_CELLS="$$(strip $(SYNTH_DONT_USE) $$($(1)_DONT_USE))"
$(1)_ORFS     = $$($(1)_MAKE) DONT_USE_CELLS="$$(strip $(PLACE_DONT_USE) $$($(1)_DONT_USE))"
$(1)_RUN      = $$($(1)_ORFS) RUN_SCRIPT=$(CURDIR)/flow/common
endef
$(eval $(call orfs,acl_part,$(PART_RTL)))
$(eval $(call orfs,acl_top,$(TOP_RTL)))

# ============================================================================
# Stages after the floorplan, alike at both levels
# ============================================================================

# $(1) level
define placement
build/$(1)/stamps/gpl.sha: build/$(1)/stamps/floorplan.sha FORCE
	$$(STAGE) $$@ --outputs $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_RESULTS)/scan_chains.txt \
	  $$($(1)_RESULTS)/spare_sites/sites.txt \
	  --inputs $$< $$($(1)_SCRIPTS) flow/common/connect_supplies.tcl flow/common/global_place_hook.tcl \
	  $$(wildcard flow/$(1)/place_hook.tcl flow/$(1)/regions.tcl) \
	  flow/common/scan_stitch.tcl flow/common/spare_cells.tcl flow/common/spare_sites.py \
	  -- $$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The CI gate fails on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply
build/$(1)/stamps/check.sha: build/$(1)/stamps/gpl.sha FORCE
	$$(STAGE) $$@ --inputs $$< $$($(1)_SCRIPTS) flow/common/check_placed.tcl flow/common/check_reports.py \
	  -- sh -c '$$($(1)_RUN)/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check run && \
	            $(PYTHON) flow/common/check_reports.py $$($(1)_REPORTS)/checks'

build/$(1)/stamps/place.sha: build/$(1)/stamps/gpl.sha FORCE
	$$(STAGE) $$@ --outputs $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.v \
	  --inputs $$< $$($(1)_SCRIPTS) flow/common/repair_setup.tcl flow/common/report_placed.tcl \
	  flow/common/write_netlist.tcl \
	  -- sh -c '$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	            $$($(1)_RUN)/report_placed.tcl RUN_LOG_NAME_STEM=3_6_report run && \
	            $$($(1)_RUN)/write_netlist.tcl RUN_LOG_NAME_STEM=3_7_netlist run'
endef
$(eval $(call placement,acl_part))
$(eval $(call placement,acl_top))

# ============================================================================
# Partition
# ============================================================================

build/acl_part/stamps/synth.sha: FORCE
	$(STAGE) $@ --outputs $(acl_part_RESULTS)/1_synth.odb build/acl_part/outline.mk \
	  --inputs $(PART_RTL) designs/acl_part.json $(acl_part_SCRIPTS) flow/common/canonicalize.tcl \
	  flow/common/clock_gate_map.v flow/common/design_files.py flow/common/outline.tcl \
	  -- sh -c '$(acl_part_SYNTH) do-yosys-canonicalize do-yosys do-1_synth && \
	            rm -f build/acl_part/outline.mk && \
	            $(acl_part_RUN)/outline.tcl RUN_LOG_NAME_STEM=1_3_outline run'

build/acl_part/stamps/floorplan.sha: build/acl_part/stamps/synth.sha FORCE
	$(STAGE) $@ --outputs $(acl_part_RESULTS)/2_floorplan.odb \
	  --inputs $< build/acl_part/outline.mk $(acl_part_SCRIPTS) $(wildcard flow/acl_part/*.tcl) \
	  flow/common/scan_swap.tcl flow/common/pin_rows.tcl \
	  -- $(acl_part_ORFS) do-floorplan

# Views for the top from the routed partition, in one session a corner,
# since with several corners loaded the fast view would get the slow delays.
# The LEF's supply straps are also given in pieces of the top's M6 pitch,
# so that the top's IR analysis feeds the partition along them, and the
# views' inputs take the kit's slew limit of 320 ps.
acl_part_ABSTRACT = $(acl_part_RUN)/abstract.tcl ABSTRACT_SOURCE=6_final
build/acl_part/stamps/abstract.sha: build/acl_part/stamps/final.sha FORCE
	$(STAGE) $@ --outputs $(addprefix build/acl_part/views/acl_part,.lef _slow.lib _typical.lib _fast.lib) \
	  --inputs $< flow/common/abstract.tcl flow/common/supply_segments.py flow/common/pin_limits.py \
	  -- sh -c '$(acl_part_ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=6_abstract_slow run && \
	            $(PYTHON) flow/common/supply_segments.py build/acl_part/views/acl_part.lef 5.4 && \
	            $(acl_part_ABSTRACT) CORNERS=typical RUN_LOG_NAME_STEM=6_abstract_typical run && \
	            $(acl_part_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=6_abstract_fast run && \
	            $(PYTHON) flow/common/pin_limits.py 320 $(addprefix build/acl_part/views/acl_part,_slow.lib _typical.lib _fast.lib)'

synth-part:     build/acl_part/stamps/synth.sha
floorplan-part: build/acl_part/stamps/floorplan.sha
gpl-part:       build/acl_part/stamps/check.sha
place-part:     build/acl_part/stamps/place.sha
abstract-part:  build/acl_part/stamps/abstract.sha

# ----------------------------------------------------------------------------
# Clock tree, routing and finish of the partition
# ----------------------------------------------------------------------------

# These stages run on fewer cores than placement, so that sign-off of the
# other level can run beside them.
ROUTE_CORES := 6
acl_part_LATE = $(acl_part_ORFS) NUM_CORES=$(ROUTE_CORES)

# Each memory's clock buffer stands at the foot of its channel
# (flow/common/cts_repair.tcl)
build/acl_part/stamps/cts.sha: build/acl_part/stamps/place.sha FORCE
	$(STAGE) $@ --outputs $(acl_part_RESULTS)/4_cts.odb $(acl_part_RESULTS)/4_cts.sdc \
	  --inputs $< $(acl_part_SCRIPTS) flow/common/cts_prepare.tcl flow/common/cts_repair.tcl flow/common/scan_leaves.tcl \
	  flow/common/hold_classes.tcl \
	  -- $(acl_part_LATE) MACRO_CLOCK_BUFFER_AT=foot do-4_1_cts do-4_cts

# Global route stops on any overflow, so a congested layout never reaches
# the detailed router. The stock repair of slew, setup and hold follows it.
build/acl_part/stamps/grt.sha: build/acl_part/stamps/cts.sha FORCE
	$(STAGE) $@ --outputs $(acl_part_RESULTS)/5_1_grt.odb \
	  --inputs $< $(acl_part_SCRIPTS) flow/common/grt_prepare.tcl \
	  -- $(acl_part_LATE) do-5_1_grt

build/acl_part/stamps/route.sha: build/acl_part/stamps/grt.sha FORCE
	$(STAGE) $@ --outputs $(acl_part_RESULTS)/5_route.odb $(acl_part_RESULTS)/5_route.sdc \
	  --inputs $< $(acl_part_SCRIPTS) \
	  -- $(acl_part_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# A slew ECO and then a setup ECO by threshold swaps on the routed database
# (flow/common/eco_slew.tcl, flow/common/eco_setup.tcl: endpoints under
# 20 ps at SS), each made by flow/common/eco_apply.tcl
build/acl_part/stamps/final.sha: build/acl_part/stamps/route.sha FORCE
	$(STAGE) $@ --outputs $(acl_part_RESULTS)/6_final.odb $(acl_part_RESULTS)/6_final.gds \
	  --inputs $< $(acl_part_SCRIPTS) flow/common/report_final.tcl flow/common/eco_slew.tcl flow/common/eco_apply.tcl \
	  flow/common/eco_setup.tcl \
	  -- sh -c '$(acl_part_LATE) do-6_1_fill do-6_1_fill.sdc && \
	            $(acl_part_RUN)/eco_slew.tcl ECO_SLEW_LIMIT=305 ECO_HOLD_MARGIN=6 RUN_LOG_NAME_STEM=6_eco_slew run && \
	            $(acl_part_RUN)/eco_apply.tcl ECO_SWAPS=6_eco_slew_swaps.txt RUN_LOG_NAME_STEM=6_eco_slew_apply run && \
	            $(acl_part_RUN)/eco_setup.tcl ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=6 RUN_LOG_NAME_STEM=6_eco_setup run && \
	            $(acl_part_RUN)/eco_apply.tcl ECO_SWAPS=6_eco_setup_swaps.txt RUN_LOG_NAME_STEM=6_eco_setup_apply run && \
	            $(acl_part_LATE) do-6_final.sdc do-6_report && \
	            $(acl_part_RUN)/report_final.tcl NUM_CORES=$(ROUTE_CORES) RUN_LOG_NAME_STEM=6_timing run && \
	            $(acl_part_LATE) do-gds'

cts-part:     build/acl_part/stamps/cts.sha
grt-part:     build/acl_part/stamps/grt.sha
route-part:   build/acl_part/stamps/route.sha
final-part:   build/acl_part/stamps/final.sha
gds-part:     final-part

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a full run
SIGNOFF_ARGS  ?=
SIGNOFF_CORES ?= $(ROUTE_CORES)
signoff-part: final-part
	signoff run signoff/acl_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/acl_part

.PHONY: cts-part grt-part route-part final-part gds-part signoff-part

# ============================================================================
# Top
# ============================================================================

# Yosys alone, since the partition is a black box until its views exist
build/acl_top/stamps/synth.sha: FORCE
	$(STAGE) $@ --outputs $(acl_top_RESULTS)/1_2_yosys.v \
	  --inputs $(TOP_RTL) designs/acl_top.json $(acl_top_SCRIPTS) flow/common/canonicalize.tcl \
	  flow/common/clock_gate_map.v flow/common/design_files.py \
	  -- $(acl_top_SYNTH) do-yosys-canonicalize do-yosys

build/acl_top/stamps/floorplan.sha: build/acl_top/stamps/synth.sha build/acl_part/stamps/abstract.sha FORCE
	$(STAGE) $@ --outputs $(acl_top_RESULTS)/2_floorplan.odb \
	  --inputs $(filter %.sha,$^) $(acl_top_SCRIPTS) $(wildcard flow/acl_top/*.tcl) flow/acl_top/outline.py \
	  flow/common/scan_swap.tcl flow/common/pin_rows.tcl \
	  -- sh -c '$(PYTHON) flow/acl_top/outline.py build/acl_part/views/acl_part.lef build/acl_top/outline.mk && \
	            $(acl_top_ORFS) do-1_synth do-floorplan'

# ----------------------------------------------------------------------------
# Clock tree, routing and finish of the top
# ----------------------------------------------------------------------------

# The top's route is most of a full build and runs alone, on 12 cores
TOP_ROUTE_CORES := 12
acl_top_LATE = $(acl_top_ORFS) NUM_CORES=$(TOP_ROUTE_CORES)

build/acl_top/stamps/cts.sha: build/acl_top/stamps/place.sha FORCE
	$(STAGE) $@ --outputs $(acl_top_RESULTS)/4_cts.odb $(acl_top_RESULTS)/4_cts.sdc \
	  --inputs $< $(acl_top_SCRIPTS) flow/common/cts_prepare.tcl flow/common/cts_repair.tcl flow/acl_top/cts_hold.tcl flow/acl_top/hold_cells.tcl flow/acl_top/clock_leaves.tcl flow/acl_top/gate_clocks.tcl flow/acl_top/clock_ndr.tcl flow/common/scan_leaves.tcl \
	  flow/common/hold_classes.tcl \
	  -- $(acl_top_LATE) do-4_1_cts do-4_cts

build/acl_top/stamps/grt.sha: build/acl_top/stamps/cts.sha FORCE
	$(STAGE) $@ --outputs $(acl_top_RESULTS)/5_1_grt.odb \
	  --inputs $< $(acl_top_SCRIPTS) flow/acl_top/hold_cells.tcl \
	  -- $(acl_top_LATE) do-5_1_grt

build/acl_top/stamps/route.sha: build/acl_top/stamps/grt.sha FORCE
	$(STAGE) $@ --outputs $(acl_top_RESULTS)/5_route.odb $(acl_top_RESULTS)/5_route.sdc \
	  --inputs $< $(acl_top_SCRIPTS) \
	  -- $(acl_top_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# First, registers over 25.5 um (Manhattan) from their clock leaf's buffer
# move to a nearer leaf of the same clock, and only those nets are routed
# again, in a window, one group of nearby moves a session
# (flow/common/eco_leaves.tcl). In the build of commit 439aa20 a register
# of a reorder entry's gated result clock stood 26 um from its leaf's
# buffer, 8 um from another leaf of the same gate, and saw 69.1 ps of clock
# slew at TT in sign-off (limit 60), where the tree stage's split by spread
# (30 um) had not reached it; every register nearer its leaf stayed under
# 60 ps. Then a clock branch moves to a sibling net
# (flow/common/eco_branch.tcl): wire3872, the buffer above six leaves of the
# ingress key registers at the west edge, shared its input net with
# clkbuf_leaf_split_2, 110 um away, and in the build of commit 39cddfe
# sign-off read those registers 53.3 ps after the registers' mean clock at
# FF (port skew, limit 47.05 ps), 22 ps after the key registers on the
# leaves of wire3871, its twin beside it, whose input net is short. Hung on
# that net (clkbuf_3_0_0's), and with its two nets routed again on that
# build's final database, the probe of runs/top-branch-2026-12-26 read
# 40.0 ps at FF and 33.8 at SS for the latest port register
# (runs/top-branch-2026-12-26.rst). Then four
# ECOs by threshold swaps, which
# need no new wire. First the clock (flow/common/eco_clock.tcl, slow corner): memories
# clocked outside 35 to 5 ps before the flops' mean get slower or faster
# buffers, leaves whose registers come over 40 ps after the flops' mean
# faster ones, leaves whose registers come over 40 ps before it slower ones,
# and the buffers above port registers over 28 ps after it faster ones too.
# Then slew (flow/common/eco_slew.tcl): drivers over 305 ps at SS, as in
# the partition. Then setup (flow/common/eco_setup.tcl): faster flavours on
# the worst paths of endpoints under 40 ps at SS, where hold at FF keeps
# 6 ps. In the build of commit 1a90528 the final report read key_data[8]
# at -0.2 ps, where the setup ECO's session had read at least +16.7 ps,
# and flat timing read it 9.9 ps lower still, so the margin is wider than
# the partition's. Then hold
# (flow/common/eco_hold.tcl): misses left after the route, to 12 ps above
# the flow's extraction and only where setup keeps 40 ps. At 6 ps the
# build of commit ed82b9d left five result paths at +6.1 ps at FF in
# sign-off. Between the clock and slew ECOs, the clock of u_part3 comes
# earlier (flow/common/eco_partition_clock.tcl): its own clock buffer and
# the one above it, which clocks the four partitions alone, one flavour
# faster. In the build of commit 39cddfe flat timing had u_part3's scan
# inputs change 28.1 ps after its mean register clock in the shift mode at
# FF, against the budget of 30 ps, on a path from scan_in[16] through one
# buffer already of the slowest flavour; with both swaps made by hand on
# that build's netlist, flat timing read 30.4 ps and passed, as it did
# after this stage ran again with the ECO at commit 53e8eb2
# (runs/top-layout-2026-12-26.rst). Each ECO's swaps
# are chosen in one session and made in another that extracts nothing
# (flow/common/eco_apply.tcl), so the router's patches stay.
# The slew, setup and hold ECOs read the parasitics before the top's SDC,
# as sign-off does (flow/common/eco_constraints.tcl). The file is not in
# flow/acl_top/, whose every .tcl is an input of the top's floorplan stage.
acl_top_ECO_SDC = PROJECT_SDC=$(CURDIR)/flow/common/eco_constraints.tcl ECO_BASE_SDC=$(CURDIR)/flow/acl_top/acl_top.sdc
build/acl_top/stamps/final.sha: build/acl_top/stamps/route.sha FORCE
	$(STAGE) $@ --outputs $(acl_top_RESULTS)/6_final.odb $(acl_top_RESULTS)/6_final.gds \
	  --inputs $< $(acl_top_SCRIPTS) flow/common/report_final.tcl flow/acl_top/final_rc.tcl \
	  flow/common/eco_leaves.tcl flow/common/eco_window.tcl flow/common/eco_branch.tcl flow/common/eco_clock.tcl \
	  flow/common/eco_slew.tcl flow/common/eco_setup.tcl flow/common/eco_hold.tcl flow/common/eco_apply.tcl \
	  flow/common/eco_partition_clock.tcl flow/common/eco_constraints.tcl \
	  -- sh -c '$(acl_top_LATE) do-6_1_fill do-6_1_fill.sdc && \
	            rm -f $(CURDIR)/build/acl_top/reports/asap7/acl_top/base/6_eco_leaves.rpt && \
	            for session in 1 2 3 4; do \
	              $(acl_top_RUN)/eco_leaves.tcl ECO_LEAF_REACH=25.5 ECO_LEAF_MARGIN=6 RUN_LOG_NAME_STEM=6_eco_leaves_$$session run || exit 1; \
	              grep "moves left" $(CURDIR)/build/acl_top/reports/asap7/acl_top/base/6_eco_leaves.rpt | tail -n 1 | grep -q " 0 moves left" && break; \
	            done; \
	            $(acl_top_RUN)/eco_branch.tcl ECO_BRANCH_MOVES=wire3872:clkbuf_3_0_0_clk_regs ECO_BRANCH_MARGIN=6 RUN_LOG_NAME_STEM=6_eco_branch run && \
	            $(acl_top_RUN)/eco_clock.tcl CORNERS=slow ECO_MEMORY_WINDOW="-35.0 -5.0" ECO_CLOCK_LATE=40 ECO_CLOCK_EARLY=40 ECO_PORT_LATE=28 RUN_LOG_NAME_STEM=6_eco_clock run && \
	            $(acl_top_RUN)/eco_apply.tcl ECO_SWAPS=6_eco_clock_swaps.txt RUN_LOG_NAME_STEM=6_eco_clock_apply run && \
	            $(acl_top_RUN)/eco_partition_clock.tcl ECO_PARTITION_FASTER=u_part3 RUN_LOG_NAME_STEM=6_eco_partition run && \
	            $(acl_top_RUN)/eco_apply.tcl ECO_SWAPS=6_eco_partition_swaps.txt RUN_LOG_NAME_STEM=6_eco_partition_apply run && \
	            $(acl_top_RUN)/eco_slew.tcl ECO_SLEW_LIMIT=305 ECO_HOLD_MARGIN=6 $(acl_top_ECO_SDC) RUN_LOG_NAME_STEM=6_eco_slew run && \
	            $(acl_top_RUN)/eco_apply.tcl ECO_SWAPS=6_eco_slew_swaps.txt RUN_LOG_NAME_STEM=6_eco_slew_apply run && \
	            $(acl_top_RUN)/eco_setup.tcl ECO_SETUP_MARGIN=40 ECO_HOLD_MARGIN=6 $(acl_top_ECO_SDC) RUN_LOG_NAME_STEM=6_eco_setup run && \
	            $(acl_top_RUN)/eco_apply.tcl ECO_SWAPS=6_eco_setup_swaps.txt RUN_LOG_NAME_STEM=6_eco_setup_apply run && \
	            $(acl_top_RUN)/eco_hold.tcl ECO_HOLD_MARGIN=12 ECO_SETUP_FLOOR=40 $(acl_top_ECO_SDC) RUN_LOG_NAME_STEM=6_eco run && \
	            $(acl_top_RUN)/eco_apply.tcl ECO_SWAPS=6_eco_swaps.txt RUN_LOG_NAME_STEM=6_eco_apply run && \
	            $(acl_top_LATE) do-6_final.sdc do-6_report && \
	            $(acl_top_RUN)/report_final.tcl NUM_CORES=$(TOP_ROUTE_CORES) RUN_LOG_NAME_STEM=6_timing run && \
	            $(acl_top_LATE) do-gds'

cts-top:   build/acl_top/stamps/cts.sha
grt-top:   build/acl_top/stamps/grt.sha
route-top: build/acl_top/stamps/route.sha
final-top: build/acl_top/stamps/final.sha
gds-top:   final-top

signoff-top: final-top
	signoff run signoff/acl_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/acl_top

.PHONY: cts-top grt-top route-top final-top gds-top signoff-top

# ----------------------------------------------------------------------------
# First pass of the top's detailed router
# ----------------------------------------------------------------------------

# The router's first pass alone on the global route (about 45 minutes on 3
# cores, beside other work), then its markers by type, layer, area of the
# floorplan and 10 um bin, drawn over the cells' density, and the density
# alone. The pictures go to FIRST_PASS_PICTURES, named by FIRST_PASS_TAG
# (FIRST_PASS_PICTURES=runs FIRST_PASS_TAG=after gives
# runs/top-first-pass-after.png and runs/top-density-after.png).
# first-pass-markers redoes the counts and pictures from the last report.
FIRST_PASS_CORES    ?= 3
FIRST_PASS_PICTURES ?= build/acl_top
FIRST_PASS_TAG      ?= latest
FIRST_PASS_REPORT   ?= $(acl_top_REPORTS:$(CURDIR)/%=%)/5_2_first_pass_drc.rpt
FIRST_PASS_BINS      = build/acl_top/first_pass_bins.tsv
FIRST_PASS_SUMMARY   = build/acl_top/first_pass_markers.txt

.PHONY: first-pass-top first-pass-markers density-top
first-pass-top: build/acl_top/stamps/grt.sha
	$(acl_top_RUN)/first_pass.tcl NUM_CORES=$(FIRST_PASS_CORES) RUN_LOG_NAME_STEM=5_2_first_pass run
	$(MAKE) --no-print-directory first-pass-markers

first-pass-markers:
	rm -f $(FIRST_PASS_SUMMARY)
	openroad -python -no_init -no_splash -threads 1 -exit scripts/density_bins.py \
	  $(acl_top_RESULTS:$(CURDIR)/%=%)/5_1_grt.odb $(FIRST_PASS_BINS)
	mkdir -p $(FIRST_PASS_PICTURES)
	$(PYTHON_EXE) scripts/route_markers.py markers $(FIRST_PASS_REPORT) $(FIRST_PASS_BINS) \
	  $(FIRST_PASS_PICTURES)/top-first-pass-$(FIRST_PASS_TAG).png > $(FIRST_PASS_SUMMARY).log; \
	  status=$$?; cat $(FIRST_PASS_SUMMARY).log; test $$status -eq 0 && mv $(FIRST_PASS_SUMMARY).log $(FIRST_PASS_SUMMARY)
	$(PYTHON_EXE) scripts/route_markers.py density $(FIRST_PASS_BINS) \
	  $(FIRST_PASS_PICTURES)/top-density-$(FIRST_PASS_TAG).png

# The cells' density alone, of any of the top's databases
DENSITY_ODB     ?= $(acl_top_RESULTS:$(CURDIR)/%=%)/3_place.odb
DENSITY_PICTURE ?= build/acl_top/top-density.png
density-top: $(DENSITY_ODB)
	openroad -python -no_init -no_splash -threads 1 -exit scripts/density_bins.py $< build/acl_top/density_bins.tsv
	$(PYTHON_EXE) scripts/route_markers.py density build/acl_top/density_bins.tsv $(DENSITY_PICTURE)

# ============================================================================
# Sign-off of both levels
# ============================================================================

# Rebuilds both levels to GDS (each stage only where its inputs changed),
# writes the pin order and partition budgets that sign-off compares with
# their committed copies, then runs sign-off and the project's own checks
# side by side. Sign-off of the top follows the partition's, whose power run
# gives each partition instance its power in the top's IR-drop analysis.
# Each own check is a group of its own, since none needs another and a
# failing one must not keep the rest from running. Ends with a line
# `N passed, N failed`.
SIGNOFF_CHECKS := check-scan-part check-slvt-part check-floorplan-part check-part-layout \
                  check-flat check-scan-top check-slvt-top check-floorplan-top check-fourstate check-status-age
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final-part abstract-part final-top
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	CHECK_STAGE=6_final $(PYTHON) scripts/ci_steps.py \
	  --group "signoff-part signoff-top" $(foreach check,$(SIGNOFF_CHECKS),--group $(check))

synth-top:     build/acl_top/stamps/synth.sha
floorplan-top: build/acl_top/stamps/floorplan.sha
gpl-top:       build/acl_top/stamps/check.sha
place-top:     build/acl_top/stamps/place.sha

# ============================================================================
# Continuous integration and sign-off before routing
# ============================================================================

# The test command of the README. Function checks and the flow run side by
# side: sign-off on 4 and 3 cores beside the flow's 8.
CI_TOP      := function-top
CI_PART     := function-part
CI_FLOW     := gpl-part place-part early-part early-top check-floorplan-part check-slvt-part check-fourstate \
               check-literal-low check-reorder-equiv check-reorder-equiv-bad check-status-counters \
               check-status-counters-bad check-ring-unused check-ring-unused-bad check-scan-part check-spef-merge-bad \
               check-spares-bad check-status-age check-status-age-bad

ci:
	$(PYTHON) scripts/ci_steps.py --group "$(CI_TOP)" --group "$(CI_PART)" --group "$(CI_FLOW)"

function-top:
	signoff run signoff/acl_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/acl_top.function

function-part:
	signoff run signoff/acl_part.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/acl_part.function

early: early-part early-top

early-part: place-part
	signoff run signoff/acl_part.toml -j $(NUM_CORES) --out build/signoff/acl_part.early \
	  --early $(acl_part_RESULTS)/3_place.odb

early-top: synth-top
	signoff run signoff/acl_top.toml -j $(NUM_CORES) --out build/signoff/acl_top.early \
	  --early $(acl_top_RESULTS)/1_2_yosys.v

# ============================================================================
# Hand-off to chip integration
# ============================================================================

# Views of both levels for the chip, from the final databases as they stand
# (make signoff brings them up to date), into build/handoff, with a manifest.
# The port check compares both levels' timing models with sign-off's port
# slack, so sign-off of both levels must have run (HANDOFF_SIGNOFF). Each
# job runs on one thread, four at a time.
HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_TOP_RESULTS ?= $(acl_top_RESULTS)
# The top's sessions read the database that HANDOFF_TOP_RESULTS names
HANDOFF_TOP_ORFS     = $(acl_top_ORFS) RESULTS_DIR=$(HANDOFF_TOP_RESULTS)
HANDOFF_TOP_LOGS    := build/acl_top/logs/asap7/acl_top/base
HANDOFF_PART_LOGS   := build/acl_part/logs/asap7/acl_part/base
HANDOFF_TOP_CONFIG  := acl_top
HANDOFF_RESULTS_acl_top  = $(HANDOFF_TOP_RESULTS)
HANDOFF_RESULTS_acl_part = $(acl_part_RESULTS)
HANDOFF_JOBS    := 4
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_TOP     := $(HANDOFF_DIR)/acl_top
HANDOFF_PART    := $(HANDOFF_DIR)/acl_part
HANDOFF_RUN      = NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/handoff
# The top's flow has no typical corner of its own
HANDOFF_TYPICAL  = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(MEMORY_LIBS) $$(PART_VIEWS)/acl_part_typical.lib'
HANDOFF_EMPTY   := fakeram_256x64 fakeram7_256x32 fakeram7_2048x39
# Sign-off's derates on cells and nets, early and late
HANDOFF_DERATES := --early 0.95 --late 1.05

# Pin order and partition budgets, which sign-off's rebuilt check compares
# with their committed copies, so make signoff writes them first
HANDOFF_VIEWS := $(HANDOFF_DIR)/pins/acl_top_pins.tsv $(HANDOFF_DIR)/pins/acl_part_pins.tsv \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/budgets/partition_budgets_$(mode).tsv)
HANDOFF_MODELS := $(foreach level,acl_top acl_part,$(foreach corner,$(HANDOFF_CORNERS), \
                    $(addprefix $(HANDOFF_DIR)/$(level)/$(level)_$(corner),_late.lib _early.lib _clocks.tsv) \
                    $(HANDOFF_DIR)/check/$(level)_$(corner)_figures.tsv))
HANDOFF_FILES := $(HANDOFF_VIEWS) $(HANDOFF_MODELS) \
                 $(foreach level,acl_top acl_part,$(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .v .spef .lef)) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/acl_top_$(mode).sdc) \
                 $(HANDOFF_DIR)/check/gds_check.txt $(HANDOFF_DIR)/check/signoff_match.txt \
                 $(HANDOFF_DIR)/check/port_comparison.tsv \
                 $(foreach level,acl_top acl_part,$(HANDOFF_DIR)/spares/$(level)_spares.tsv)

# The manifest fails on a file of no known kind (seen with a stray file in
# the check folder)
.PHONY: handoff handoff-files handoff-views handoff-docs
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF_DIR) acl_top=$(HANDOFF_TOP_RESULTS:$(CURDIR)/%=%)/6_final.odb \
	  acl_part=$(acl_part_RESULTS:$(CURDIR)/%=%)/6_final.odb
	cat $(HANDOFF_DIR)/check/port_comparison.tsv

handoff-files: $(HANDOFF_FILES)
handoff-views: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Layouts, netlists and parasitics as the final stage wrote them
# ----------------------------------------------------------------------------

# $(1) level
define handoff_copies
$(HANDOFF_DIR)/$(1)/$(1).v: $$(HANDOFF_RESULTS_$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $$(HANDOFF_RESULTS_$(1))/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/pins/$(1)_pins.tsv: $$(HANDOFF_RESULTS_$(1))/6_final.odb flow/handoff/pin_order.py
	openroad -python -no_init -no_splash -threads 1 -exit flow/handoff/pin_order.py $$< $$@

$(HANDOFF_DIR)/spares/$(1)_spares.tsv: $$(HANDOFF_RESULTS_$(1))/6_final.odb flow/handoff/spare_table.py
	@mkdir -p $$(@D)
	openroad -python -no_init -no_splash -threads 1 -exit flow/handoff/spare_table.py $$< $$@
endef
$(eval $(call handoff_copies,acl_top))
$(eval $(call handoff_copies,acl_part))

# The top's GDS and abstract are made from these, which may name an ECO's
# layout in place of the final stage's
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb

$(HANDOFF_PART)/acl_part.gds: $(acl_part_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The flow's merge adds the partition's copy of every cell to the kit's, so
# the top's GDS is written again with each shape once
$(HANDOFF_TOP)/acl_top.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_PART)/acl_part.gds flow/handoff/gds_unique.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/gds_unique.py $(HANDOFF_TOP_GDS) $(HANDOFF_PART)/acl_part.gds $@

# The top's GDS holds the partition's layout in its four instances, no
# repeat, and the merged GDS's distinct shapes. Seen to fail with one shape
# taken out of the partition's own GDS, with three instances expected and no
# empty cell allowed, on the merged GDS of release 1.0 (154 cells with
# repeats), and with one shape moved in a copy of the written GDS.
$(HANDOFF_DIR)/check/gds_check.txt: $(HANDOFF_TOP)/acl_top.gds $(HANDOFF_PART)/acl_part.gds $(HANDOFF_TOP_GDS) \
                                    flow/handoff/gds_check.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/gds_check.py $(filter %.gds,$^) 4 $(HANDOFF_EMPTY) > $@.log; \
	  status=$$?; cat $@.log; test $$status -eq 0 && mv $@.log $@

# Netlists and parasitics are those that sign-off judged. Seen to fail on a
# copy of the top's SPEF with one net's capacitance changed, and on a copy of
# the partition's cut short.
$(HANDOFF_DIR)/check/signoff_match.txt: $(HANDOFF_TOP)/acl_top.v $(HANDOFF_TOP)/acl_top.spef \
                                        $(HANDOFF_PART)/acl_part.v $(HANDOFF_PART)/acl_part.spef flow/handoff/signoff_match.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/signoff_match.py $(HANDOFF_SIGNOFF) $(HANDOFF_DIR) acl_top=$(HANDOFF_TOP_CONFIG) acl_part > $@.log; \
	  status=$$?; cat $@.log; test $$status -eq 0 && mv $@.log $@

# ----------------------------------------------------------------------------
# Abstracts and timing models
# ----------------------------------------------------------------------------

# The partition's abstract, from its abstract stage
$(HANDOFF_PART)/acl_part.lef: build/acl_part/views/acl_part.lef
	@mkdir -p $(@D)
	cp $< $@

# M8 and M9 obstructed between the straps. Seen to fail on a top database
# with one M8 strap taken out, whose gap could hold a wire.
$(HANDOFF_TOP)/acl_top.lef: $(HANDOFF_TOP_ODB) flow/handoff/top_abstract.py
	@mkdir -p $(@D)
	openroad -python -no_init -no_splash -threads 1 -exit flow/handoff/top_abstract.py $< $@

# A late and an early model of each level at each corner. write_timing_model
# leaves the derates out, so a second session takes every port's figures
# with sign-off's derates and drivers, and flow/handoff/model_derate.py sets
# them into the written model (integration notes, section 7.2). One session
# a corner, since with several corners loaded the fast model would get the
# slow delays. The flow's own partition views stay without derates, since
# the top's constraints derate the partition cell again.
# $(1) level, $(2) its ORFS command, $(3) its database, $(4) its logs, $(5) extra settings
define handoff_models
$(HANDOFF_WORK)/$(1)_%.lib: $(3) flow/handoff/timing_model.tcl $$($(1)_SCRIPTS)
	$(2) $(HANDOFF_RUN)/timing_model.tcl $(5) CORNERS=$$* HANDOFF_WORK=$(CURDIR)/$(HANDOFF_WORK) \
	  RUN_LOG_NAME_STEM=handoff_model_$$* run > /dev/null || \
	  { tail -20 $(4)/handoff_model_$$*.log; exit 1; }

$(HANDOFF_DIR)/check/$(1)_%_figures.tsv $(HANDOFF_DIR)/$(1)/$(1)_%_clocks.tsv: $(3) flow/handoff/model_figures.tcl \
                                                                            $$($(1)_SCRIPTS)
	$(2) $(HANDOFF_RUN)/model_figures.tcl $(5) CORNERS=$$* HANDOFF_CHECK_DIR=$(CURDIR)/$(HANDOFF_DIR)/check \
	  HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR)/$(1) RUN_LOG_NAME_STEM=handoff_figures_$$* run > /dev/null || \
	  { tail -20 $(4)/handoff_figures_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1)_%_late.lib $(HANDOFF_DIR)/$(1)/$(1)_%_early.lib: $(HANDOFF_WORK)/$(1)_%.lib \
        $(HANDOFF_DIR)/check/$(1)_%_figures.tsv flow/handoff/model_derate.py flow/common/pin_limits.py
	$(PYTHON) flow/handoff/model_derate.py --model $$< --figures $$(word 2,$$^) $(HANDOFF_DERATES) \
	  --out-late $(HANDOFF_DIR)/$(1)/$(1)_$$*_late.lib --out-early $(HANDOFF_DIR)/$(1)/$(1)_$$*_early.lib
	$(if $(filter acl_part,$(1)),$(PYTHON) flow/common/pin_limits.py 320 \
	  $(HANDOFF_DIR)/$(1)/$(1)_$$*_late.lib $(HANDOFF_DIR)/$(1)/$(1)_$$*_early.lib)
endef
.SECONDARY: $(foreach level,acl_top acl_part,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)_$(corner).lib))
$(eval $(call handoff_models,acl_top,$$(HANDOFF_TOP_ORFS),$$(HANDOFF_TOP_ODB),$$(HANDOFF_TOP_LOGS),$$(HANDOFF_TYPICAL)))
$(eval $(call handoff_models,acl_part,$$(acl_part_ORFS),$$(acl_part_RESULTS)/6_final.odb,$$(HANDOFF_PART_LOGS),))

# ----------------------------------------------------------------------------
# Constraints of each mode, pin order and partition budgets
# ----------------------------------------------------------------------------

$(HANDOFF_TOP)/acl_top_%.sdc: $(HANDOFF_TOP_ODB) flow/handoff/mode_sdc.tcl $(acl_top_SCRIPTS)
	$(HANDOFF_TOP_ORFS) $(HANDOFF_RUN)/mode_sdc.tcl $(HANDOFF_TYPICAL) CORNERS="$(HANDOFF_CORNERS)" SIGNOFF_MODE=$* \
	  HANDOFF_DIR=$(CURDIR)/$(@D) RUN_LOG_NAME_STEM=handoff_sdc_$* run > /dev/null || \
	  { tail -20 $(HANDOFF_TOP_LOGS)/handoff_sdc_$*.log; exit 1; }

$(HANDOFF_DIR)/budgets/partition_budgets_%.tsv: $(acl_part_RESULTS)/6_final.odb flow/handoff/partition_budgets.tcl \
                                                $(acl_part_SCRIPTS)
	$(acl_part_ORFS) $(HANDOFF_RUN)/partition_budgets.tcl CORNERS="$(HANDOFF_CORNERS)" SIGNOFF_MODE=$* \
	  HANDOFF_DIR=$(CURDIR)/$(@D) RUN_LOG_NAME_STEM=handoff_budgets_$* run > /dev/null || \
	  { tail -20 $(HANDOFF_PART_LOGS)/handoff_budgets_$*.log; exit 1; }

# The func mode's SDC read alone, to be compared with sign-off's slack. The
# shift mode is left out: the kit's clock gates pass no rising clock edge
# there to the registers behind them (flow/handoff/mode_sdc.tcl).
$(HANDOFF_DIR)/check/sdc_readback_func.tsv: $(HANDOFF_TOP)/acl_top_func.sdc flow/handoff/sdc_readback.tcl
	$(HANDOFF_TOP_ORFS) $(HANDOFF_RUN)/sdc_readback.tcl CORNERS=slow SIGNOFF_MODE=func \
	  HANDOFF_DIR=$(CURDIR)/$(HANDOFF_TOP) HANDOFF_CHECK_DIR=$(CURDIR)/$(@D) \
	  RUN_LOG_NAME_STEM=handoff_readback_func run > /dev/null || \
	  { tail -20 $(HANDOFF_TOP_LOGS)/handoff_readback_func.log; exit 1; }

# The committed copies, renewed from the last make handoff; sign-off's
# rebuilt check compares the two
HANDOFF_DOCS := doc/handoff
handoff-docs:
	mkdir -p $(HANDOFF_DOCS)
	cp $(HANDOFF_DIR)/pins/*.tsv $(HANDOFF_DIR)/budgets/*.tsv $(HANDOFF_DIR)/budgets/*.sdc $(HANDOFF_DOCS)/

# ----------------------------------------------------------------------------
# Port check of the timing models
# ----------------------------------------------------------------------------

# Every port of both levels, in both modes and at every corner, setup on the
# late model and hold on the early one, at most sign-off's slack. Seen to
# fail on the models of release 1.1 in all 48 rows (integration notes,
# section 7.2), without sign-off's report, and on figures that name another
# register at the mean than sign-off's. The written SDC's read-back is to
# equal sign-off's slack.
$(HANDOFF_DIR)/check/port_comparison.tsv: $(HANDOFF_MODELS) $(HANDOFF_TOP)/acl_top.v $(HANDOFF_PART)/acl_part.v \
        $(HANDOFF_DIR)/check/sdc_readback_func.tsv flow/handoff/port_check.py flow/handoff/wrapper_timing.tcl
	$(PYTHON) flow/handoff/port_check.py --handoff $(HANDOFF_DIR) --figures $(@D) --signoff $(HANDOFF_SIGNOFF) \
	  --out $(@D)/port --level acl_top=$(HANDOFF_TOP_CONFIG) --level acl_part --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) --readback $(@D)/sdc_readback_func.tsv > /dev/null || \
	  { tail -20 $(@D)/port/port_comparison.tsv; exit 1; }
	mv $(@D)/port/port_comparison.tsv $@

# The project's own checks beside sign-off
include checks.mk

# ============================================================================
# Pictures for the README and runs/
# ============================================================================

PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
               $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram7_256x32.lef fakeram7_2048x39.lef) \
               build/acl_part/views/acl_part.lef
PYTHON_EXE  ?= python3
PICTURE_LYP  = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: picture-top
picture-top: place-top
	echo 'read_db $(acl_top_RESULTS)/3_place.odb; write_def build/acl_top/3_place.def' > build/acl_top/picture.tcl
	openroad -no_init -no_splash -exit build/acl_top/picture.tcl
	$(PYTHON_EXE) flow/common/layout_picture.py build/acl_top/3_place.def $(PICTURE_LYP) runs/acl_top_placed.png 600 $(PICTURE_LEFS)

# ----------------------------------------------------------------------------
# Overviews of the routed top and partition
# ----------------------------------------------------------------------------

# runs/acl_top_overview.png is generated by flow/common/overview_picture.py,
# from the shapes that flow/common/overview_shapes.py reads from both levels'
# final databases: partitions, memories and standard cells, without wires
OVERVIEW_TOP  = $(acl_top_RESULTS:$(CURDIR)/%=%)/6_final.odb
OVERVIEW_PART = $(acl_part_RESULTS:$(CURDIR)/%=%)/6_final.odb

.PHONY: picture-overview
picture-overview: $(OVERVIEW_TOP) $(OVERVIEW_PART)
	mkdir -p build/acl_top
	openroad -python -no_init -no_splash -threads 1 -exit flow/common/overview_shapes.py \
	  $(OVERVIEW_TOP) $(OVERVIEW_PART) build/acl_top/overview.tsv
	$(PYTHON_EXE) flow/common/overview_picture.py build/acl_top/overview.tsv runs/acl_top_overview.png 800

# runs/acl_part_routed.png is generated by the same scripts from the
# partition's final database alone: memories, standard cells and signal pins
.PHONY: picture-part
picture-part: $(OVERVIEW_PART)
	mkdir -p build/acl_part
	openroad -python -no_init -no_splash -threads 1 -exit flow/common/overview_shapes.py \
	  $(OVERVIEW_PART) build/acl_part/overview.tsv
	$(PYTHON_EXE) flow/common/overview_picture.py build/acl_part/overview.tsv runs/acl_part_routed.png 700

# ----------------------------------------------------------------------------
# eco.mk    Functional change 1: patched source copy
# ----------------------------------------------------------------------------
# The released rtl/, tb/, model/ and tests/ stay as they are. The change's
# patches in eco/ are applied in order to a copy under
# build/acl_top_eco1/source, which designs/acl_top_eco1.json names.

ECO1_SOURCE  := build/acl_top_eco1/source
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_model.patch) $(wildcard eco/eco1_bench.patch)
ECO1_COPIED  := $(shell find rtl tb model tests -type f -not -name '*.pyc' -not -path '*/__pycache__/*' 2>/dev/null | sort)

build/acl_top_eco1/stamps/source.sha: FORCE
	$(STAGE) $@ --inputs $(ECO1_COPIED) $(ECO1_PATCHES) \
	  -- sh -c 'rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE) && \
	            cp -r rtl tb model tests $(ECO1_SOURCE)/ && \
	            for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; done'

.PHONY: eco1-source
eco1-source: build/acl_top_eco1/stamps/source.sha

# ============================================================================
# Synthesis of the changed RTL
# ============================================================================

# The top's synthesis on the patched copy: sign-off's equivalence check
# compares the ECO's layout with it
ECO1_WORK    := $(CURDIR)/build/acl_top_eco1
ECO1_RTL      = $(addprefix $(ECO1_WORK)/source/,$(shell $(PYTHON) flow/common/design_files.py designs/acl_top.json))
ECO1_SYNTH    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/acl_top/config.mk \
                WORK_HOME=$(ECO1_WORK)/synth NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(ECO1_RTL)" \
                DONT_USE_CELLS="$(SYNTH_DONT_USE)"

build/acl_top_eco1/stamps/synth.sha: build/acl_top_eco1/stamps/source.sha FORCE
	$(STAGE) $@ --outputs build/acl_top_eco1/synth/results/asap7/acl_top/base/1_2_yosys.v \
	  --inputs $< $(acl_top_SCRIPTS) flow/common/canonicalize.tcl flow/common/clock_gate_map.v \
	  -- $(ECO1_SYNTH) do-yosys-canonicalize do-yosys

# ============================================================================
# Added logic, mapped alone
# ============================================================================

ECO1_LIBS = $(sort $(filter-out %FAKE.lib,$(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
              $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT,$(group)_$(vt)_SS_nldm_*.lib*))))))

build/acl_top_eco1/stamps/logic.sha: FORCE
	$(STAGE) $@ --outputs build/acl_top_eco1/logic/eco_logic.json \
	  --inputs flow/acl_top_eco1/eco_logic.v flow/acl_top_eco1/eco_logic.tcl flow/acl_top_eco1/eco_logic.ys \
	  -- sh -c 'mkdir -p build/acl_top_eco1/logic && \
	            FLOW_HOME=$(FLOW_HOME) ECO_LIBS="$(ECO1_LIBS)" ECO_OUT=build/acl_top_eco1/logic/eco_logic.json \
	            yosys -q -s flow/acl_top_eco1/eco_logic.ys -l build/acl_top_eco1/logic/yosys.log > /dev/null'

# ============================================================================
# ECO on the released top's routed database
# ============================================================================

# The ECO's own ORFS work folder, with the top's settings
ECO1_RESULTS := $(ECO1_WORK)/flow/results/asap7/acl_top/base
ECO1_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/acl_top/config.mk \
                WORK_HOME=$(ECO1_WORK)/flow NUM_CORES=$(ECO1_CORES) VERILOG_FILES="$(ECO1_RTL)" \
                DONT_USE_CELLS="$(PLACE_DONT_USE)"
ECO1_RUN      = $(ECO1_ORFS) RUN_SCRIPT=$(CURDIR)/flow
ECO1_CORES   := 12
# The router's passes after the 12th, its stubborn-tile passes, left the
# same 9 M2 violations for over 15 passes in a trial; a second round with
# those nets taken up follows instead
ECO1_ROUTE_END_ITER := 12

# New cells beside their logic and on their leaves, new flops in the scan
# chains (flow/acl_top_eco1/eco_place.py). The released top's results seed
# the ECO's folder: the database, its constraints and its outline.
build/acl_top_eco1/stamps/place.sha: build/acl_top/stamps/final.sha build/acl_top_eco1/stamps/logic.sha FORCE
	$(STAGE) $@ --outputs $(ECO1_RESULTS)/6_eco_placed.odb $(ECO1_RESULTS)/scan_chains.txt \
	  --inputs $(filter %.sha,$^) flow/acl_top_eco1/eco_place.py \
	  -- sh -c 'rm -rf $(ECO1_WORK)/flow && mkdir -p $(ECO1_RESULTS) $(ECO1_WORK)/flow/reports/asap7/acl_top/base && \
	            cp build/acl_top/outline.mk $(ECO1_WORK)/flow/ && \
	            cp $(acl_top_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_eco.sdc && \
	            cp $(acl_top_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc && \
	            cp $(acl_top_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc && \
	            openroad -python -no_init -no_splash -threads 1 -exit flow/acl_top_eco1/eco_place.py \
	              $(acl_top_RESULTS)/6_final.odb build/acl_top_eco1/logic/eco_logic.json $(acl_top_RESULTS)/scan_chains.txt \
	              $(ECO1_RESULTS)/6_eco_placed.odb $(ECO1_RESULTS)/scan_chains.txt \
	              $(ECO1_WORK)/flow/reports/asap7/acl_top/base/6_eco_place.rpt $(ECO1_RESULTS)/6_eco_touched.txt'

# Only the touched nets are routed again, in their window of the die
# (flow/acl_top_eco1/eco_route.tcl, flow/common/eco_window.tcl), and the
# stage fails if an untouched net's wires changed
build/acl_top_eco1/stamps/route.sha: build/acl_top_eco1/stamps/place.sha FORCE
	$(STAGE) $@ --outputs $(ECO1_RESULTS)/6_1_fill.odb \
	  --inputs $< flow/acl_top_eco1/eco_route.tcl flow/common/eco_window.tcl flow/common/wire_changes.py $(acl_top_SCRIPTS) \
	  -- $(ECO1_RUN)/acl_top_eco1/eco_route.tcl ECO_ROUTE_MARGIN=6 ECO_ROUTE_END_ITER=$(ECO1_ROUTE_END_ITER) RUN_LOG_NAME_STEM=6_eco_route run

# Timing repair by the released final stage's swap lists, then its reports
# and GDS
build/acl_top_eco1/stamps/final.sha: build/acl_top_eco1/stamps/route.sha FORCE
	$(STAGE) $@ --outputs $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.gds \
	  --inputs $< $(acl_top_SCRIPTS) flow/common/report_final.tcl flow/acl_top/final_rc.tcl \
	  flow/common/eco_setup.tcl flow/common/eco_hold.tcl flow/common/eco_apply.tcl \
	  -- sh -c '$(ECO1_RUN)/common/eco_setup.tcl ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=6 RUN_LOG_NAME_STEM=6_eco_setup run && \
	            $(ECO1_RUN)/common/eco_apply.tcl ECO_SWAPS=6_eco_setup_swaps.txt RUN_LOG_NAME_STEM=6_eco_setup_apply run && \
	            $(ECO1_RUN)/common/eco_hold.tcl ECO_HOLD_MARGIN=6 ECO_SETUP_FLOOR=40 RUN_LOG_NAME_STEM=6_eco run && \
	            $(ECO1_RUN)/common/eco_apply.tcl ECO_SWAPS=6_eco_swaps.txt RUN_LOG_NAME_STEM=6_eco_apply run && \
	            $(ECO1_ORFS) do-6_final.sdc do-6_report && \
	            $(ECO1_RUN)/common/report_final.tcl NUM_CORES=$(ECO1_CORES) RUN_LOG_NAME_STEM=6_timing run && \
	            $(ECO1_ORFS) do-gds'

.PHONY: eco1-synth eco1-logic eco1-place eco1-route eco1-final
eco1-synth: build/acl_top_eco1/stamps/synth.sha
eco1-logic: build/acl_top_eco1/stamps/logic.sha
eco1-place: build/acl_top_eco1/stamps/place.sha
eco1-route: build/acl_top_eco1/stamps/route.sha
eco1-final: build/acl_top_eco1/stamps/final.sha

# ============================================================================
# Own checks on the changed top, with the released partition
# ============================================================================

# The same checks as for the released top, on the ECO's final database and
# netlist, with their results under build/checks/acl_top_eco1
ECO1_CHECKS = $(MAKE) --no-print-directory CHECKS_TOP=$(ECO1_RESULTS) CHECKS_DIR=build/checks/acl_top_eco1 \
              CHECK_STAGE=6_final CHECK_TOP_PLACED=$(ECO1_RESULTS)/6_final.odb FOURSTATE_DESIGN=designs/acl_top_eco1.json

ECO1_CHECK_NAMES := check-flat check-scan-top check-slvt-top check-floorplan-top check-fourstate
.PHONY: $(addprefix eco1-,$(ECO1_CHECK_NAMES)) signoff-eco1 function-eco1

$(addprefix eco1-,$(filter-out check-fourstate,$(ECO1_CHECK_NAMES))): eco1-%: eco1-final
	$(ECO1_CHECKS) $*

eco1-check-fourstate: eco1-source
	$(ECO1_CHECKS) check-fourstate

signoff-eco1: eco1-final eco1-synth
	signoff run signoff/acl_top_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/acl_top_eco1

function-eco1: eco1-source
	signoff run signoff/acl_top_eco1.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/acl_top_eco1.function

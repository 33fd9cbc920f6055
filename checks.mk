# ----------------------------------------------------------------------------
# checks.mk    The project's own checks beside sign-off
# ----------------------------------------------------------------------------

CHECKS_DIR     ?= build/checks
CHECKS_PART    ?= build/acl_part/results/asap7/acl_part/base
CHECKS_TOP     ?= build/acl_top/results/asap7/acl_top/base
CHECKS_ODB      = openroad -python -no_init -no_splash -exit

.PHONY: check-floorplan-part check-floorplan-top check-slvt-part check-slvt-top check-fourstate \
        check-scan-part check-scan-top

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# Legalized placement, since global placement leaves cells in the halos
CHECK_PART_PLACED ?= $(CHECKS_PART)/3_place.odb
CHECK_TOP_PLACED  ?= $(CHECKS_TOP)/3_place.odb

check-floorplan-part: $(CHECK_PART_PLACED) $(CHECKS_PART)/2_floorplan.odb scripts/check_floorplan.py \
                      flow/acl_part/config.mk
	$(CHECKS_ODB) scripts/check_floorplan.py acl_part $(CHECK_PART_PLACED) $(CHECKS_PART)/2_floorplan.odb

check-floorplan-top: $(CHECK_TOP_PLACED) scripts/check_floorplan.py flow/acl_top/config.mk
	$(CHECKS_ODB) scripts/check_floorplan.py acl_top $(CHECK_TOP_PLACED)

# ============================================================================
# SLVT share
# ============================================================================

SLVT_PART_INPUT ?= $(CHECKS_PART)/3_place.odb
SLVT_TOP_INPUT  ?= $(CHECKS_TOP)/3_place.odb

check-slvt-part: $(SLVT_PART_INPUT) scripts/slvt_share.py
	$(CHECKS_ODB) scripts/slvt_share.py $(SLVT_PART_INPUT)

check-slvt-top: $(SLVT_TOP_INPUT) scripts/slvt_share.py
	$(CHECKS_ODB) scripts/slvt_share.py $(SLVT_TOP_INPUT)

# ============================================================================
# Four-state simulation after reset
# ============================================================================

# Icarus 13 has no concurrent assertions, so -gsupported-assertions leaves
# the RTL's 'assert property' checks out of this run. The bench was seen to
# fail with +from_start, which judges before reset (eight outputs unknown),
# and on a copy of acl_ring.sv without the reset of ring_out_frame.
FOURSTATE_FILES := tests/fourstate/acl_fourstate_tb.sv \
                   $(shell python3 flow/common/design_files.py designs/acl_top.json) \
                   $(wildcard tests/fourstate/models/*.v)
FOURSTATE_DIR    = $(CHECKS_DIR)/fourstate

check-fourstate: $(FOURSTATE_FILES) designs/acl_top.json
	@mkdir -p $(FOURSTATE_DIR)
	@iverilog -g2012 -gsupported-assertions -s acl_fourstate_tb -o $(FOURSTATE_DIR)/acl_fourstate.vvp \
	  $(FOURSTATE_FILES) || { echo "FAIL  compile"; echo "0 passed, 1 failed"; exit 1; }
	@vvp -n $(FOURSTATE_DIR)/acl_fourstate.vvp > $(FOURSTATE_DIR)/acl_fourstate.log 2>&1; \
	  status=$$?; cat $(FOURSTATE_DIR)/acl_fourstate.log; \
	  test $$status -eq 0 && grep -q '^[0-9]* passed, 0 failed$$' $(FOURSTATE_DIR)/acl_fourstate.log

# ============================================================================
# Scan shift through every chain
# ============================================================================

# The placed netlists and the stitch's records. The bench was seen to fail
# on copies of the partition's netlist with one SI tied low, and with the SI
# pins of two flops of a chain exchanged.
SCAN_DIR     = $(CHECKS_DIR)/scan
SCAN_BENCH  := scripts/scan_shift.py tests/scan/scan_shift_tb.sv
SCAN_PART    = $(CHECKS_PART)/3_place.v $(CHECKS_PART)/scan_chains.txt
SCAN_TOP     = $(CHECKS_TOP)/3_place.v $(CHECKS_TOP)/scan_chains.txt

check-scan-part: $(SCAN_PART) $(SCAN_BENCH) tests/fourstate/models/fakeram_256x64.v
	python3 scripts/scan_shift.py $(SCAN_PART) $(SCAN_DIR)/acl_part --top acl_part \
	  --models tests/fourstate/models/fakeram_256x64.v

# The partitions are shift models with the lengths of the partition's record
check-scan-top: $(SCAN_TOP) $(SCAN_PART) $(SCAN_BENCH) $(wildcard tests/fourstate/models/fakeram7_*.v)
	python3 scripts/scan_shift.py $(SCAN_TOP) $(SCAN_DIR)/acl_top --top acl_top \
	  --part-netlist $(CHECKS_PART)/3_place.v --part-chains $(CHECKS_PART)/scan_chains.txt \
	  --models $(wildcard tests/fourstate/models/fakeram7_*.v)

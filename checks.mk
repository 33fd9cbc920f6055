# ----------------------------------------------------------------------------
# checks.mk    The project's own checks beside sign-off
# ----------------------------------------------------------------------------

CHECKS_DIR     ?= build/checks
CHECKS_PART    ?= build/acl_part/results/asap7/acl_part/base
CHECKS_TOP     ?= build/acl_top/results/asap7/acl_top/base
CHECKS_ODB      = openroad -python -no_init -no_splash -exit
# The layout that the scan and SLVT checks read: the placed one in CI, the
# final one under `make signoff`
CHECK_STAGE    ?= 3_place

.PHONY: check-floorplan-part check-floorplan-top check-slvt-part check-slvt-top check-fourstate \
        check-literal-low check-reorder-equiv check-reorder-equiv-bad check-scan-part check-scan-top \
        check-spares-bad

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# Legalized placement, since global placement leaves cells in the halos
CHECK_PART_PLACED ?= $(CHECKS_PART)/3_place.odb
CHECK_TOP_PLACED  ?= $(CHECKS_TOP)/3_place.odb

# Spare groups on the final layout under make signoff, on the placed one in
# CI, against the record of global placement
SPARES_PART ?= $(CHECKS_PART)/$(CHECK_STAGE).odb --sites $(CHECKS_PART)/spare_sites/sites.txt
SPARES_TOP  ?= $(CHECKS_TOP)/$(CHECK_STAGE).odb --sites $(CHECKS_TOP)/spare_sites/sites.txt

check-floorplan-part: $(CHECK_PART_PLACED) $(CHECKS_PART)/2_floorplan.odb scripts/check_floorplan.py \
                      flow/acl_part/config.mk
	$(CHECKS_ODB) scripts/check_floorplan.py acl_part $(CHECK_PART_PLACED) $(CHECKS_PART)/2_floorplan.odb \
	  --spares $(SPARES_PART)

check-floorplan-top: $(CHECK_TOP_PLACED) scripts/check_floorplan.py flow/acl_top/config.mk
	$(CHECKS_ODB) scripts/check_floorplan.py acl_top $(CHECK_TOP_PLACED) --spares $(SPARES_TOP)

# The spare items must fail on a copy of the placed partition without the
# group that leaves a logic cell farthest from the rest, and on one with an
# input off its tie
SPARES_BAD_DIR = $(CHECKS_DIR)/spares_bad

.PHONY: check-spares-bad
check-spares-bad: $(CHECKS_PART)/3_place.odb scripts/doctor_spares.py scripts/check_floorplan.py
	@rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)
	$(CHECKS_ODB) scripts/doctor_spares.py acl_part $< $(SPARES_BAD_DIR)
	@failed=0; \
	for fault in "removed:every recorded group:within 20 um" "untied:every input on its tie:"; do \
	  copy=$${fault%%:*}; rest=$${fault#*:}; first=$${rest%%:*}; second=$${rest#*:}; \
	  log=$(SPARES_BAD_DIR)/$$copy.log; \
	  if $(CHECKS_ODB) scripts/check_floorplan.py acl_part $(SPARES_BAD_DIR)/$$copy.odb --spares-only \
	       --spares $(SPARES_BAD_DIR)/$$copy.odb --sites $(CHECKS_PART)/spare_sites/sites.txt > $$log 2>&1; then \
	    echo "FAIL  $$copy copy passed the spare items"; failed=1; \
	  elif ! grep -q "^FAIL  spares: .*$$first" $$log || { [ -n "$$second" ] && ! grep -q "^FAIL  spares: .*$$second" $$log; }; then \
	    echo "FAIL  $$copy copy failed for another reason"; cat $$log; failed=1; \
	  else \
	    echo "PASS  $$copy copy fails the spare items"; sed -n "s/^FAIL  /        as expected: /p" $$log; \
	  fi; \
	done; \
	test $$failed -eq 0

# ============================================================================
# SLVT share
# ============================================================================

SLVT_PART_INPUT ?= $(CHECKS_PART)/$(CHECK_STAGE).odb
SLVT_TOP_INPUT  ?= $(CHECKS_TOP)/$(CHECK_STAGE).odb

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
FOURSTATE_DESIGN ?= designs/acl_top.json
FOURSTATE_FILES := tests/fourstate/acl_fourstate_tb.sv \
                   $(shell python3 flow/common/design_files.py $(FOURSTATE_DESIGN)) \
                   $(wildcard tests/fourstate/models/*.v)
FOURSTATE_DIR    = $(CHECKS_DIR)/fourstate

check-fourstate: $(FOURSTATE_FILES) $(FOURSTATE_DESIGN)
	@mkdir -p $(FOURSTATE_DIR)
	@iverilog -g2012 -gsupported-assertions -s acl_fourstate_tb -o $(FOURSTATE_DIR)/acl_fourstate.vvp \
	  $(FOURSTATE_FILES) || { echo "FAIL  compile"; echo "0 passed, 1 failed"; exit 1; }
	@vvp -n $(FOURSTATE_DIR)/acl_fourstate.vvp > $(FOURSTATE_DIR)/acl_fourstate.log 2>&1; \
	  status=$$?; cat $(FOURSTATE_DIR)/acl_fourstate.log; \
	  test $$status -eq 0 && grep -q '^[0-9]* passed, 0 failed$$' $(FOURSTATE_DIR)/acl_fourstate.log

# ============================================================================
# Age of the status copy after long read frames
# ============================================================================

# Reads of counter 5 after a read with 0 to 150 extra words, and after two
# long reads, each judged against the bound of 24 ring cycles on the copy's
# age (datasheet, section 4.3). The bad run builds the bench on a copy of
# acl_ring.sv whose read frame holds the shadow to its last word, as the
# ring stop did before release 2.2, and must fail on the read 1 low word
# after a minimal read that follows a read with 20 extra words.
STATUS_AGE_DESIGN ?= designs/acl_top.json
STATUS_AGE_RTL    := $(shell python3 flow/common/design_files.py $(STATUS_AGE_DESIGN))
STATUS_AGE_FILES  := tests/status/acl_status_age_tb.sv $(STATUS_AGE_RTL) $(wildcard tests/fourstate/models/*.v)
STATUS_AGE_DIR     = $(CHECKS_DIR)/status_age
STATUS_AGE_HOLD   := assign reading     = (frame_read \&\& in_frame \&\& position <= 3'"'"'d3) || read_start;
STATUS_AGE_OLD    := assign reading     = (frame_read \& in_frame) | read_start;

.PHONY: check-status-age check-status-age-bad
check-status-age: $(STATUS_AGE_FILES)
	@mkdir -p $(STATUS_AGE_DIR)
	@iverilog -g2012 -gsupported-assertions -s acl_status_age_tb -o $(STATUS_AGE_DIR)/acl_status_age.vvp \
	  $(STATUS_AGE_FILES) || { echo "FAIL  compile"; echo "0 passed, 1 failed"; exit 1; }
	@vvp -n $(STATUS_AGE_DIR)/acl_status_age.vvp > $(STATUS_AGE_DIR)/acl_status_age.log 2>&1; \
	  status=$$?; cat $(STATUS_AGE_DIR)/acl_status_age.log; \
	  test $$status -eq 0 && grep -q '^[0-9]* passed, 0 failed$$' $(STATUS_AGE_DIR)/acl_status_age.log

check-status-age-bad: $(STATUS_AGE_FILES)
	@mkdir -p $(STATUS_AGE_DIR)
	@sed 's/$(STATUS_AGE_HOLD)/$(STATUS_AGE_OLD)/' rtl/acl_ring.sv > $(STATUS_AGE_DIR)/acl_ring_frame_hold.sv
	@if cmp -s rtl/acl_ring.sv $(STATUS_AGE_DIR)/acl_ring_frame_hold.sv; then \
	  echo "FAIL  the copy of acl_ring.sv is unchanged"; exit 1; \
	fi
	@iverilog -g2012 -gsupported-assertions -s acl_status_age_tb -o $(STATUS_AGE_DIR)/acl_status_age_bad.vvp \
	  tests/status/acl_status_age_tb.sv $(filter-out rtl/acl_ring.sv,$(STATUS_AGE_RTL)) \
	  $(STATUS_AGE_DIR)/acl_ring_frame_hold.sv $(wildcard tests/fourstate/models/*.v) \
	  || { echo "FAIL  compile"; exit 1; }
	@log=$(STATUS_AGE_DIR)/acl_status_age_bad.log; \
	vvp -n $(STATUS_AGE_DIR)/acl_status_age_bad.vvp > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  R 1 low words after M, L of 20 extra words ' $$log; then \
	  echo "PASS  shadow held to the frame's end: $$(grep -c '^FAIL' $$log) reads too old, the read after a minimal one among them"; \
	else \
	  echo "FAIL  shadow held to the frame's end: exit $$status, expected the read after a minimal one to fail"; \
	  tail -3 $$log; exit 1; \
	fi

# ============================================================================
# Literal low bounds
# ============================================================================

# A literal's low bound decides no merge result as long as it stays within
# its group and at or below its lowest set bit: below that bit, only a
# literal of the same group can end, and the AND of the two masks is empty.
# The top's mutant draw leaves a survivor there (code bit 32 stuck at 1 in
# field 3's lowest_of_4), which the bench's decode and random2 cases reach
# in every partition without a change at the outputs; this proof answers it.
# The proof was seen to fail with the bound lowered into the group below,
# and with it raised above the lowest set bit.
LITERAL_LOW_FILES := tests/formal/literal_low.ys tests/formal/acl_literal_low_miter.sv \
                     tests/formal/acl_clock_gate_open.sv rtl/acl_part_pkg.sv rtl/acl_part_decoder.sv \
                     rtl/acl_part_sparse_match.sv rtl/acl_part_decode.sv rtl/acl_part_merge.sv
LITERAL_LOW_DIR    = $(CHECKS_DIR)/formal

check-literal-low: $(LITERAL_LOW_FILES)
	@mkdir -p $(LITERAL_LOW_DIR)
	@yosys -q -l $(LITERAL_LOW_DIR)/literal_low.log -s tests/formal/literal_low.ys > /dev/null 2>&1; \
	  status=$$?; grep -E 'SAT proof finished|ERROR' $(LITERAL_LOW_DIR)/literal_low.log; \
	  test $$status -eq 0 && grep -q 'no model found: SUCCESS' $(LITERAL_LOW_DIR)/literal_low.log

# ============================================================================
# Reorder buffer against release 1.1
# ============================================================================

# The reorder buffer registers each response's slot predecoded in two
# one-hot groups of eight, which give each entry's write select through an
# AND2, where release 1.1 decoded the select from the registered slot. eqy
# proves the unit sequentially equivalent to release 1.1's, which git
# writes to the build folder. Both read a clock gate model that is open and
# keeps its enable, since the proof clocks every register in every step
# and compares each gate's enable on its own. The proof takes about 20 s on
# four jobs, and an unknown or timed-out partition fails it. Besides the
# crossed copy below, it was seen to fail on a copy whose predecode
# registers were not reset (all 64 entries), on one with a result gate's
# enable changed alone (that entry and the done flags), on one with bits 1
# and 2 of every partition's high group crossed (entries 8 to 23) and on
# one with bits 3 and 4 of partition 1's low group crossed (entries 3 and 4
# of each group of eight).
REORDER_EQUIV_DIR    = $(CHECKS_DIR)/reorder_equiv
REORDER_GOLD_COMMIT := 855a55f31696dabcecc727dc984cd1648db3e595
REORDER_EQUIV_FILES := scripts/reorder_equiv.py rtl/acl_pkg.sv rtl/acl_reorder.sv tests/formal/acl_clock_gate_enable.sv
REORDER_EQUIV        = $(PYTHON) scripts/reorder_equiv.py $(REORDER_EQUIV_DIR)/acl_reorder_gold.sv

$(REORDER_EQUIV_DIR)/acl_reorder_gold.sv: FORCE
	@mkdir -p $(@D)
	@git show $(REORDER_GOLD_COMMIT):rtl/acl_reorder.sv > $@.new && mv $@.new $@

check-reorder-equiv: $(REORDER_EQUIV_FILES) $(REORDER_EQUIV_DIR)/acl_reorder_gold.sv
	$(REORDER_EQUIV) rtl/acl_reorder.sv $(REORDER_EQUIV_DIR)/good --jobs 4 --timeout 1800

# A copy with the write selects of entries 5 and 6 of partition 2 crossed
# must fail in those two entries' partitions alone, each not equivalent.
REORDER_CROSSED = select[partition] = slot_high[partition][entry / 8] \& slot_low[partition][partition == 2 \&\& entry == 5 ? 6 : \
                  partition == 2 \&\& entry == 6 ? 5 : entry % 8];
check-reorder-equiv-bad: $(REORDER_EQUIV_FILES) $(REORDER_EQUIV_DIR)/acl_reorder_gold.sv
	@sed 's|select\[partition\] = slot_high\[partition\]\[entry / 8\] & slot_low\[partition\]\[entry % 8\];|$(REORDER_CROSSED)|' \
	  rtl/acl_reorder.sv > $(REORDER_EQUIV_DIR)/acl_reorder_crossed.sv
	@if cmp -s rtl/acl_reorder.sv $(REORDER_EQUIV_DIR)/acl_reorder_crossed.sv; then \
	  echo "FAIL  crossed: the copy is not changed"; exit 1; fi
	$(REORDER_EQUIV) $(REORDER_EQUIV_DIR)/acl_reorder_crossed.sv $(REORDER_EQUIV_DIR)/crossed --jobs 4 --timeout 1800 \
	  --expect-fail entry_5 entry_6

# ============================================================================
# Status counters
# ============================================================================

# From any state of the status unit, each of the seven counters must add
# the event that it counts from two cycles before, modulo 2^32, or clear
# after a core reset, and the snapshot must take all of them at one edge
# or hold. Bench runs never reach the upper counter bits (2^26 key drops
# for survivor 91 of the top's draw), and this proof covers every bit. It
# was also seen to fail on RTL copies with a counter bit stuck at 1, hits
# and misses exchanged, counter 3 without its reset, the cycle event
# dropped, counters that saturate, a snapshot bit stuck at 0, a snapshot
# that ignores the acknowledge, and one that leaves counter 0 behind.
STATUS_FILES := tests/formal/status_counters.ys tests/formal/acl_status_counters_check.sv rtl/acl_pkg.sv \
                rtl/acl_sync.sv rtl/acl_clock_gate.sv rtl/acl_status.sv
STATUS_DIR    = $(CHECKS_DIR)/formal
STATUS_READ   = read_slang --top acl_status -j 1 --single-unit --ignore-assertions rtl/acl_pkg.sv rtl/acl_sync.sv \
                rtl/acl_clock_gate.sv rtl/acl_status.sv

.PHONY: check-status-counters check-status-counters-bad
check-status-counters: $(STATUS_FILES)
	@mkdir -p $(STATUS_DIR)
	@yosys -q -l $(STATUS_DIR)/status_counters.log -s tests/formal/status_counters.ys > /dev/null 2>&1; \
	  status=$$?; grep -E 'SAT proof finished|ERROR' $(STATUS_DIR)/status_counters.log; \
	  test $$status -eq 0 && grep -q 'no model found: SUCCESS' $(STATUS_DIR)/status_counters.log

# The same proof on a netlist copy of the unit with bit 26 of counter 6
# (key_drops) stuck at 0 must find a trace in which counter 6 alone is wrong
check-status-counters-bad: $(STATUS_FILES)
	@mkdir -p $(STATUS_DIR)
	@yosys -q -l $(STATUS_DIR)/status_stuck_copy.log -p "$(STATUS_READ); proc; cd acl_status; \
	  connect -set counter[218] 1'b0; cd ..; select acl_status; \
	  write_verilog -noattr -selected $(STATUS_DIR)/acl_status_stuck.v" > /dev/null 2>&1 && \
	  grep -q "assign counter\[218\] = 1'h0;" $(STATUS_DIR)/acl_status_stuck.v || { echo "FAIL  stuck copy not written"; exit 1; }
	@sed 's#rtl/acl_status.sv#$(STATUS_DIR)/acl_status_stuck.v#' tests/formal/status_counters.ys \
	  > $(STATUS_DIR)/status_counters_stuck.ys
	@log=$(STATUS_DIR)/status_counters_stuck.log; \
	if cmp -s tests/formal/status_counters.ys $(STATUS_DIR)/status_counters_stuck.ys; then \
	  echo "FAIL  the proof script copy reads the RTL"; exit 1; \
	fi; \
	yosys -q -l $$log -s $(STATUS_DIR)/status_counters_stuck.ys > /dev/null 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'model found: FAIL' $$log \
	   && ! grep 'ERROR' $$log | grep -qv 'Called with -verify and proof did fail' \
	   && grep -Eq '^ +4 \\counter_wrong +64 +40 +1000000$$' $$log \
	   && grep -Eq '^ +4 \\snapshot_wrong +0 +0 +0$$' $$log; then \
	  echo "PASS  counter[218] stuck at 0: counter 6 found wrong after the second edge"; \
	else \
	  echo "FAIL  counter[218] stuck at 0: exit $$status, expected a trace with counter 6 wrong"; \
	  grep -E 'SAT proof finished|ERROR' $$log; exit 1; \
	fi

# ============================================================================
# Unused ring write bits
# ============================================================================

# Bits 47 to 61 of a code are written as 0 and ignored by every code type,
# and descriptor and action writes carry none of them (datasheet, sections
# 2.3 and 4.1), so bit 15 of write word 4 and bits 0 to 13 of word 5 are
# held for nothing. In the top's gate netlist, with each memory column read only
# from its own write bit, no output may lie in the fan-out cone of those
# ring register bits, and every other bit of words 2 to 5 must reach one.
# The cones hold the configuration and partition pin registers and 32
# code memory columns, so a stuck-at on any of them (survivor 27 of
# release 1.1's draw, word 5 bit 7) changes no output. The check was also
# seen to fail on an RTL copy whose decoder marks a code with bit 55 set
# malformed, and with the code memories followed as whole cells.
RING_MACROS  := fakeram_256x64 fakeram7_256x32 fakeram7_2048x39
RING_MODELS  := $(foreach macro,$(RING_MACROS),tests/fourstate/models/$(macro).v)
RING_DIR      = $(CHECKS_DIR)/formal
RING_NETLIST  = $(RING_DIR)/acl_top_gates.json
RING_CONE     = $(PYTHON) scripts/output_cone.py $(RING_NETLIST) --top acl_top \
                $(foreach word,2 3 4 5,--register 'u_ring.g_word[$(word)].g_data.value') \
                $(foreach macro,$(RING_MACROS),--memory $(macro))
RING_UNUSED  := --unused 'u_ring.g_word[4].g_data.value[15]' --unused 'u_ring.g_word[5].g_data.value[13:0]'

$(RING_NETLIST): $(TOP_RTL) designs/acl_top.json $(RING_MODELS) tests/formal/ring_unused.ys
	@mkdir -p $(RING_DIR)
	@yosys -q -l $(RING_DIR)/ring_unused.log -p "read_verilog -lib $(RING_MODELS); \
	  read_slang --top acl_top -j 1 --single-unit --ignore-assertions $(TOP_RTL); \
	  script tests/formal/ring_unused.ys; write_json $@.new" > /dev/null 2>&1 || { \
	  grep ERROR $(RING_DIR)/ring_unused.log; echo "FAIL  gate netlist of the top"; exit 1; }
	@mv $@.new $@

.PHONY: check-ring-unused check-ring-unused-bad
check-ring-unused: $(RING_NETLIST) scripts/output_cone.py
	@$(RING_CONE) $(RING_UNUSED)

# Bit 14 of word 5, a code type bit, listed as unused must fail
check-ring-unused-bad: $(RING_NETLIST) scripts/output_cone.py
	@log=$(RING_DIR)/ring_unused_bad.log; \
	$(RING_CONE) $(RING_UNUSED) --unused 'u_ring.g_word[5].g_data.value[14]' > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  u_ring.g_word\[5\].g_data.value\[14\]: listed unused, reaches' $$log \
	   && grep -q '^63 passed, 1 failed$$' $$log; then \
	  echo "PASS  word 5 bit 14 listed unused: failed, $$(grep '^FAIL' $$log | sed 's/.*listed unused, //')"; \
	else \
	  echo "FAIL  word 5 bit 14 listed unused: exit $$status"; cat $$log; exit 1; \
	fi

# ============================================================================
# Scan shift through every chain
# ============================================================================

# The placed netlists and the stitch's records. The bench was seen to fail
# on copies of the partition's netlist with one SI tied low, and with the SI
# pins of two flops of a chain exchanged.
SCAN_DIR     = $(CHECKS_DIR)/scan
SCAN_BENCH  := scripts/scan_shift.py tests/scan/scan_shift_tb.sv
SCAN_PART    = $(CHECKS_PART)/$(CHECK_STAGE).v $(CHECKS_PART)/scan_chains.txt
SCAN_TOP     = $(CHECKS_TOP)/$(CHECK_STAGE).v $(CHECKS_TOP)/scan_chains.txt

check-scan-part: $(SCAN_PART) $(SCAN_BENCH) tests/fourstate/models/fakeram_256x64.v
	python3 scripts/scan_shift.py $(SCAN_PART) $(SCAN_DIR)/acl_part --top acl_part \
	  --models tests/fourstate/models/fakeram_256x64.v

# The partitions are shift models with the lengths of the partition's record
check-scan-top: $(SCAN_TOP) $(SCAN_PART) $(SCAN_BENCH) $(wildcard tests/fourstate/models/fakeram7_*.v)
	python3 scripts/scan_shift.py $(SCAN_TOP) $(SCAN_DIR)/acl_top --top acl_top \
	  --part-netlist $(CHECKS_PART)/$(CHECK_STAGE).v --part-chains $(CHECKS_PART)/scan_chains.txt \
	  --models $(wildcard tests/fourstate/models/fakeram7_*.v)

# ============================================================================
# Flat timing, insertion delay, skew and partition budgets
# ============================================================================

# Both levels' final netlists in one OpenSTA session a mode and corner, with
# both levels' extracted parasitics merged into one flat SPEF first, so that
# each net that crosses a partition pin is one network from its driver to
# its leaf loads. Read on their own, with -path for each instance, the
# partition's port nets give way to the top's nets, and the loads behind a
# partition pin get no wire delay. The Liberty list is the top's for that
# corner, less the partition's own views, plus the partition's code memory.
# The session fails when OpenSTA warns while reading the SPEF or leaves a
# driver with loads unannotated; it was seen to fail on copies of the merged
# SPEF with the partition's side of net1027 left out, and with one load pin
# misspelt. The judge was seen to fail on copies of a report with a hold
# slack of -4 ps, with one instance's budget line left out, and with a skew
# of 120 ps. On copies of the shift-mode reports whose scan budgets were
# raised until they passed, it was seen to fail with the u_part2 scan_in
# group line left out, with a hold slack of -3 ps at FF, with a scan_out
# hold need of -20 ps, with a scan_in pin untimed, and with a func report in
# the place of a shift one.
FLAT_DIR     = $(CHECKS_DIR)/flat
FLAT_INPUT   = $(CHECKS_PART)/6_final.v $(CHECKS_PART)/6_final.spef \
               $(CHECKS_TOP)/6_final.v $(CHECKS_TOP)/6_final.spef
FLAT_SPEF    = $(FLAT_DIR)/flat.spef
FLAT_MEMORY  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
FLAT_REPORTS = $(foreach mode,func shift,$(FLAT_DIR)/flat_$(mode)_slow.rpt $(FLAT_DIR)/flat_$(mode)_fast.rpt)

$(FLAT_SPEF): $(FLAT_INPUT) scripts/spef_merge.py
	@mkdir -p $(FLAT_DIR)
	$(PYTHON) scripts/spef_merge.py --top-netlist $(CHECKS_TOP)/6_final.v --top-spef $(CHECKS_TOP)/6_final.spef \
	  --part-netlist $(CHECKS_PART)/6_final.v --part-spef $(CHECKS_PART)/6_final.spef --output $@

# The sessions run again when the layouts named change, not only when they
# are newer
$(FLAT_DIR)/inputs.txt: FORCE
	@mkdir -p $(FLAT_DIR)
	@echo "$(abspath $(FLAT_INPUT))" | cmp -s - $@ || echo "$(abspath $(FLAT_INPUT))" > $@

# With scan_en held at 1, OpenSTA passes no rising edge through the kit's
# clock gates and leaves the registers behind them unclocked, so every
# session reads the sequential Liberty through scripts/icg_liberty.py, as
# sign-off does. The func mode's figures are the same with either copy. The
# copy was seen to fail on a Liberty with one ICG's condition changed, and on
# one without ICG cells.
# Two sessions run at a time, func then shift.
$(FLAT_DIR)/sessions.done: $(FLAT_DIR)/inputs.txt $(FLAT_INPUT) $(FLAT_SPEF) scripts/flat_timing.tcl \
                           scripts/icg_liberty.py flow/acl_top/acl_top.sdc flow/acl_part/acl_part.sdc
	@rm -f $@
	@mkdir -p $(FLAT_DIR)/liberty
	@for corner in slow fast; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  libs=$$($(acl_top_ORFS) print-$${upper}_LIB_FILES | sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | grep -v '/acl_part_'); \
	  test -n "$$libs" || { echo "check-flat: no Liberty list for $$corner"; exit 1; }; \
	  list=""; \
	  for lib in $$libs $(FLAT_MEMORY); do \
	    case $$(basename $$lib) in \
	      asap7sc7p5t_SEQ_*) copy=$(FLAT_DIR)/liberty/$$(basename $$lib .gz); \
	        $(PYTHON) scripts/icg_liberty.py $$lib $$copy || exit 1; list="$$list $$copy" ;; \
	      *) list="$$list $$lib" ;; \
	    esac; \
	  done; \
	  echo "$$list" > $(FLAT_DIR)/libs_$$corner.txt; \
	done
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    ( FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$(cat $(FLAT_DIR)/libs_$$corner.txt)" \
	      FLAT_PART_V=$(CHECKS_PART)/6_final.v FLAT_TOP_V=$(CHECKS_TOP)/6_final.v FLAT_SPEF=$(FLAT_SPEF) \
	      FLAT_REPORT=$(FLAT_DIR)/flat_$${mode}_$$corner.rpt \
	      sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1; \
	      echo $$? > $(FLAT_DIR)/flat_$${mode}_$$corner.status ) & \
	  done; wait; \
	done
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    test "$$(cat $(FLAT_DIR)/flat_$${mode}_$$corner.status)" = 0 || { \
	      tail -n 20 $(FLAT_DIR)/flat_$${mode}_$$corner.log; \
	      echo "check-flat: the $$mode session at $$corner failed"; exit 1; }; \
	  done; \
	done
	@touch $@

.PHONY: check-flat report-flat
check-flat: $(FLAT_DIR)/sessions.done scripts/check_flat.py
	$(PYTHON) scripts/check_flat.py $(FLAT_REPORTS)

# Worst paths of each crossing class, clocks and budgets of both modes at
# both corners, from the sessions of check-flat
report-flat: $(FLAT_DIR)/sessions.done scripts/flat_report.py
	$(PYTHON) scripts/flat_report.py $(FLAT_REPORTS) --output $(FLAT_DIR)/flat_report.txt

# ============================================================================
# Response registers, flat against the top alone
# ============================================================================

# The top's sign-off times each partition through its flow view, which
# carries no derate and takes the top's 5% like any cell. This report gives
# the worst slack at the D pins of the reorder buffer's response registers,
# which take the partitions' response ports, from a flat session and from
# one of the top alone that reads what the top's sign-off reads. Setup is
# read at SS and hold at FF, in the func mode, and no bound is judged. The
# flat sessions read the Liberty lists and merged SPEF of check-flat, whose
# sessions run first when out of date. The top's list trades the
# partition's code memory for the flow's partition view of the corner.
# Seen to fail with RESPONSE_REGISTERS='u_reorder.reply_*', which matches no
# register. The table was seen to fail on copies of the reports with one
# pin untimed, a garbled line, a register left out, a pin count changed,
# and a slow report in the place of a fast one.
RESPONSE_DIR        = $(CHECKS_DIR)/response
RESPONSE_REGISTERS ?= u_reorder.response_*
RESPONSE_REPORTS    = $(foreach level,flat top,$(RESPONSE_DIR)/$(level)_slow.rpt $(RESPONSE_DIR)/$(level)_fast.rpt)

.PHONY: report-response
report-response: $(FLAT_DIR)/sessions.done scripts/response_timing.tcl scripts/response_table.py
	@rm -f $(RESPONSE_REPORTS) $(RESPONSE_REPORTS:.rpt=.status)
	@mkdir -p $(RESPONSE_DIR)
	@for corner in slow fast; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  view=$$($(acl_top_ORFS) print-$${upper}_LIB_FILES | sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | grep '/acl_part_'); \
	  test $$(echo $$view | wc -w) -eq 1 || { echo "report-response: no single partition view at $$corner"; exit 1; }; \
	  echo $$(cat $(FLAT_DIR)/libs_$$corner.txt | tr ' ' '\n' | grep -vxF $(FLAT_MEMORY)) $$view \
	    > $(RESPONSE_DIR)/libs_top_$$corner.txt; \
	done
	@for level in flat top; do \
	  if [ $$level = flat ]; then \
	    netlists="$(CHECKS_PART)/6_final.v $(CHECKS_TOP)/6_final.v"; spef=$(FLAT_SPEF); libs=$(FLAT_DIR)/libs; \
	  else \
	    netlists="$(CHECKS_TOP)/6_final.v"; spef=$(CHECKS_TOP)/6_final.spef; libs=$(RESPONSE_DIR)/libs_top; \
	  fi; \
	  for corner in slow fast; do \
	    ( RESPONSE_LEVEL=$$level RESPONSE_CORNER=$$corner RESPONSE_LIBS="$$(cat $${libs}_$$corner.txt)" \
	      RESPONSE_NETLISTS="$$netlists" RESPONSE_SPEF=$$spef RESPONSE_REGISTERS='$(RESPONSE_REGISTERS)' \
	      RESPONSE_REPORT=$(RESPONSE_DIR)/$${level}_$$corner.rpt \
	      sta -no_init -no_splash -exit scripts/response_timing.tcl > $(RESPONSE_DIR)/$${level}_$$corner.log 2>&1; \
	      echo $$? > $(RESPONSE_DIR)/$${level}_$$corner.status ) & \
	  done; wait; \
	done
	@for level in flat top; do \
	  for corner in slow fast; do \
	    test "$$(cat $(RESPONSE_DIR)/$${level}_$$corner.status)" = 0 || { \
	      grep '^Error' $(RESPONSE_DIR)/$${level}_$$corner.log || tail -n 5 $(RESPONSE_DIR)/$${level}_$$corner.log; \
	      echo "report-response: the $$level session at $$corner failed"; exit 1; }; \
	  done; \
	done
	$(PYTHON) scripts/response_table.py $(RESPONSE_REPORTS) --output $(RESPONSE_DIR)/response_table.txt

# ============================================================================
# SPEF merge on bad inputs
# ============================================================================

# The hand-written pair under tests/cases/flat_merge must merge first. Each
# bad copy is made from it here and must fail with its own message, so that
# a crash or a missing file does not pass: the partition's port net din removed, a
# capacitance unit unknown, and a resistor line with one field too many. On
# the routed design, the merge was seen to fail on a copy of the partition's
# SPEF without the port net of scan_in[3], and on a copy of the top's
# without net1027.
SPEF_MERGE_DIR   = $(CHECKS_DIR)/spef_merge
SPEF_MERGE_FILES = tests/cases/flat_merge/flat_top.v tests/cases/flat_merge/flat_top.spef tests/cases/flat_merge/flat_part.v tests/cases/flat_merge/flat_part.spef
SPEF_MERGE       = $(PYTHON) scripts/spef_merge.py --top-netlist tests/cases/flat_merge/flat_top.v \
                   --top-spef tests/cases/flat_merge/flat_top.spef --part-netlist tests/cases/flat_merge/flat_part.v

.PHONY: check-spef-merge-bad
check-spef-merge-bad: $(SPEF_MERGE_FILES) scripts/spef_merge.py
	@mkdir -p $(SPEF_MERGE_DIR)
	@$(SPEF_MERGE) --part-spef tests/cases/flat_merge/flat_part.spef --output $(SPEF_MERGE_DIR)/good.spef \
	  > $(SPEF_MERGE_DIR)/good.log 2>&1; status=$$?; cat $(SPEF_MERGE_DIR)/good.log; \
	  test $$status -eq 0 && grep -q 'u_part1 boundary nets joined 4 ' $(SPEF_MERGE_DIR)/good.log && \
	  grep -q 'wrote 11 nets (9 driven)' $(SPEF_MERGE_DIR)/good.log || { echo "FAIL  good pair"; exit 1; }
	@awk '/^\*D_NET din /{skip = 1} !skip {print} /^\*END/{skip = 0}' tests/cases/flat_merge/flat_part.spef \
	  > $(SPEF_MERGE_DIR)/no_port_net.spef
	@sed 's/^\*C_UNIT 1 FF/*C_UNIT 1 XF/' tests/cases/flat_merge/flat_part.spef > $(SPEF_MERGE_DIR)/bad_unit.spef
	@sed 's/^2 \*1|1 \*1|2 0.05$$/& 0.01/' tests/cases/flat_merge/flat_part.spef > $(SPEF_MERGE_DIR)/bad_line.spef
	@failed=0; \
	for bad in no_port_net:'boundary pin u_part0:din has no partition port net' \
	           bad_unit:'unknown \*C_UNIT 1 XF' bad_line:'unparsed line: 2 \*1|1 \*1|2 0.05 0.01'; do \
	  name=$${bad%%:*}; expected=$${bad#*:}; \
	  if cmp -s tests/cases/flat_merge/flat_part.spef $(SPEF_MERGE_DIR)/$$name.spef; then \
	    echo "FAIL  $$name: the copy is not changed"; failed=1; continue; \
	  fi; \
	  $(SPEF_MERGE) --part-spef $(SPEF_MERGE_DIR)/$$name.spef --output $(SPEF_MERGE_DIR)/$$name.merged.spef \
	    > $(SPEF_MERGE_DIR)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "spef_merge: FAIL: .*$$expected" $(SPEF_MERGE_DIR)/$$name.log \
	     && [ ! -e $(SPEF_MERGE_DIR)/$$name.merged.spef ]; then \
	    echo "PASS  $$name: $$(cat $(SPEF_MERGE_DIR)/$$name.log)"; \
	  else \
	    echo "FAIL  $$name: exit $$status, expected '$$expected'"; cat $(SPEF_MERGE_DIR)/$$name.log; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Partition layout against its reference build
# ============================================================================

# The partition's final layout must equal that of the reference build, so
# that the top and the chip integrate the layout that was judged. The DEF
# written from the final database is compared, since the GDS carries the
# time it was written. Release 2.1 adds spare groups to the partition, so
# its reference is the full build of the partition at commit 68795e1, whose
# stage inputs are release 2.1's (runs/spares-2026-12-26.rst). Releases 1.0,
# 1.1 and 2.0 had the partition of checksum 6ab8281c...5b8c. Seen to fail with one digit of
# the expected checksum changed.
PART_DEF_SHA256 ?= 3ef87949c1724cbe0bb3ea23760a37d5e0a004f9c41d7aaa66067df406ca4a0e
PART_DEF         = $(CHECKS_DIR)/acl_part_final.def

.PHONY: check-part-layout
check-part-layout: $(CHECKS_PART)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(PART_DEF)
	@ODB_IN=$< DEF_OUT=$(PART_DEF) openroad -no_init -no_splash -threads 1 -exit scripts/write_def.tcl > /dev/null
	@test -s $(PART_DEF) || { echo "FAIL  no DEF written from $<"; exit 1; }
	@sum=$$(sha256sum $(PART_DEF) | cut -d' ' -f1); \
	  if [ "$$sum" = "$(PART_DEF_SHA256)" ]; then echo "PASS  partition DEF $$sum, as the reference build"; \
	  else echo "FAIL  partition DEF $$sum, the reference build gave $(PART_DEF_SHA256)"; exit 1; fi

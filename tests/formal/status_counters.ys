# ----------------------------------------------------------------------------
# status_counters.ys    Proof of the status counters and their snapshot
# ----------------------------------------------------------------------------

read_slang --top acl_status_counters_check -j 1 --single-unit --ignore-assertions rtl/acl_pkg.sv rtl/acl_sync.sv rtl/acl_clock_gate.sv rtl/acl_status.sv tests/formal/acl_status_counters_check.sv
proc
flatten
opt -fast

# The snapshot register is clocked through the unit's latch clock gate, so
# each clock phase becomes a step of its own
clk2fflogic
opt -fast

# Every register starts free. Steps 1 and 3 hold the clock low, steps 2 and
# 4 high, and the checks are judged after the second rising edge.
sat -seq 4 -set-at 1 clk 0 -set-at 2 clk 1 -set-at 3 clk 0 -set-at 4 clk 1 -prove-skip 3 -prove counter_wrong 0 -prove snapshot_wrong 0 -show counter_wrong -show snapshot_wrong -show-inputs -verify -timeout 600

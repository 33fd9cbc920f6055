# ----------------------------------------------------------------------------
# literal_low.ys    Proof that literal low bounds decide no result
# ----------------------------------------------------------------------------

read_slang --top acl_literal_low_miter -j 1 --single-unit --ignore-timing --ignore-assertions rtl/acl_part_pkg.sv rtl/acl_part_decoder.sv rtl/acl_part_sparse_match.sv rtl/acl_part_decode.sv rtl/acl_part_merge.sv tests/formal/acl_clock_gate_open.sv tests/formal/acl_literal_low_miter.sv
proc
flatten
opt -fast

# Step 2 merges the codes of step 1, and step 3 registers the results
sat -seq 3 -set-init-zero -prove differ 0 -verify -show-inputs -timeout 600

# ----------------------------------------------------------------------------
# ring_unused.ys    Gate netlist of the top for the output cone
# ----------------------------------------------------------------------------

# Run after the top's RTL and the memories' port lists are read. The
# memories stay black boxes, whose columns the cone script follows.
hierarchy -check -top acl_top
proc
flatten
memory_map

# Single-bit cells, so that every net's loads are exact
techmap
opt_clean

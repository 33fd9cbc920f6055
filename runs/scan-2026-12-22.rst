=====================================
Scan run of 2026-12-22
=====================================

The chains were stitched by location for the first time, in a clean checkout
of commit c9f772b with the stitch added (``make place-part place-top``, then
``make check-scan-part check-scan-top check-floorplan-part
check-floorplan-top early-part early-top``).

Results
=======

The stitch gave the chains below.

=========  =====================  ======  =====================================
Level      Chain                  Flops   Chain wire, Manhattan estimate
=========  =====================  ======  =====================================
acl_part   0 to 3                 423     694, 632, 780, 973 um
acl_top    0 (``ring_clk``)       323     988 um
acl_top    1 to 3 (``clk``)       1,249   3,403, 3,444, 3,898 um
acl_top    4 to 19 (partitions)   423     inside the partitions
=========  =====================  ======  =====================================

The shift simulation passed every chain (partition 4 passed, 0 failed in
about 30 s; top 20 passed, 0 failed in 2 min 19 s, with each partition
replaced by a shift model of its chain lengths). The floorplan check passed
24 items at the partition and 30 at the top, including the new chain trace
from each ``scan_out`` back to its ``scan_in``. The partition's placed setup
slack was +102.0 ps, and the new scan-in paths have at least 15 ps of hold
slack with ideal clocks.

Seen to fail
============

On scratch copies, one scan input tied low in the partition netlist failed
chain 3 (222 of 439 bits wrong), two exchanged scan inputs failed chain 1
(219 of 439), one scan input tied high at the top failed chain 3 (643 of
1,265), and one scan input cut in a partition database failed the floorplan
check's chain trace (chain broken after 295 flops, 128 flops on no chain).

Findings
========

- The skip-io hook of the flow sees no cell locations, because every pin is
  placed by the footprint, so the stitch runs after global placement
  (``POST_GLOBAL_PLACE_TCL``).
- Chain 0 runs on ``ring_clk``, and its ports were constrained against
  ``clk``. The top's constraints now give ``scan_in[0]`` and ``scan_out[0]``
  their budgets against ``ring_clk``.
- The top has -5.1 ps of hold with ideal clocks from ``scan_in[1]`` into the
  first flop of chain 1, to be repaired after the clock tree.

Not run
=======

The code that moves a chain end off a synchronizer's first stage was not
exercised, since no chain ended there. ``check-scan-top`` is not in CI,
because CI does not place the top.

=====================================
Placement run of 2026-12-22
=====================================

Both levels were synthesized and placed at full size with ``CONTEXTS`` = 6,
using the flow of commit 62e46ae (``make place-part``, ``make abstract-part``,
``make place-top``, 8 threads). The top was placed a second time from a
clean checkout of commit 0d11486, with the channel fix below and the ring's
status-shadow change, and the partition then gave the same figures. Timing is at the slow corner with 5% derates on
cells and nets, 28 ps of setup uncertainty and ideal clocks, so it leaves out
clock skew and insertion delay.

Results
=======

The figures below come from each level's ``3_6_report.log``.

==========================  =====================  =====================
Figure                      acl_part               acl_top
==========================  =====================  =====================
Cells after synthesis       10,512                 12,772 own, 4 blocks
Flops                       1,692 scan             4,070 scan, 4 plain
Clock gates                 43                     154
Die (um)                    104.922 x 135.810      298.026 x 304.020
Utilization                 52.6%                  72.2% (macros in)
Setup WNS, TNS (slow)       +110.6 ps, 0           +126.3 ps, 0
Hold WNS (ideal, fast)      -2.6 ps                +1.3 ps
Vt mix                      LVT 32.1%, RVT 67.9%   LVT 52.8%, RVT 47.2%
==========================  =====================  =====================

The partition's report ends as follows::

    setup WNS (slow)      110.6 ps
    setup TNS               0.0 ps
    hold WNS (ideal)       -2.6 ps
    die                 104.922 x 135.810 um
    utilization            52.6 % (cells 1604.5 um2, macros 5617.9 um2)
    cells                 10285 (1692 scan flops, 0 plain flops, 3244 taps, 8 macros)
    Vt mix             LVT 32.1 %, RVT 67.9 %, SLVT 0.0 %

Worst paths
===========

In the partition, the four worst endpoints are the enables of the code
memories, all from the request queue's read pointer through the issue choice
(S0): nine logic levels and three placement buffers, with fan-outs of 23 and
29 on the pointer. The next distinct endpoint, ``u_sparse_select`` in S1, has
+142.2 ps. The merge loop (S3) is not among the worst paths::

    u_queue.read_pointer[1]/QN (SDFHx2_ASAP7_75t_L)        68.1
    _11523_/Y (INVx3_ASAP7_75t_R)       fanout 23          110.9
    place1849/Y (BUFx2_ASAP7_75t_L)     fanout 29          196.8
    ...
    u_bank_f3.u_codes_hi.u_macro/ce_in (fakeram_256x64)    752.4
    slack (MET)                                            110.6

At the top, the worst paths run from the reorder buffer's registered response
slot to the ``done`` flags of its 64 entries (eight levels, one buffer driving
112 loads), at +126.3 ps.

Second top placement
====================

The second top placement (commit 0d11486) met the channel limit and gave
less setup slack, +58.3 ps, since placement put the configuration writer
further from the ingress FIFO. Its report ends as follows::

    setup WNS (slow)       58.3 ps
    setup TNS               0.0 ps
    hold WNS (ideal)        1.1 ps
    die                 298.026 x 304.020 um
    utilization            72.2 % (cells 2675.4 um2, macros 61789.3 um2)
    cells                 12609 (4070 scan flops, 4 plain flops, 9777 taps, 9 macros)
    Vt mix             LVT 51.4 %, RVT 48.6 %, SLVT 0.0 %

Its worst path runs from the configuration writer's step counter through the
descriptor-port check and the pop decision to the enable of the ingress
FIFO's head register (``u_config.step[1]`` to ``u_ingress.held_key[21]``),
with 11 levels. It is the first path to shorten if the clock tree eats the
margin: the descriptor write can claim the port one cycle ahead from a
register. ``make check-floorplan-top`` passed all 28 items (channels
11.958 um, spine 29.970 um), and ``make check-slvt-top`` gave 0% SLVT.

Findings
========

- The first top placement rounded each partition's position to the nearest
  M5 track, which made the channels between the partitions 12.006 um, above
  the 12 um limit. ``flow/acl_top/macros.tcl`` now rounds the east column
  down, and the second placement has 11.958 um.
- Synthesis merged the four partition reset registers into one flop (B3 in
  the design review), which now drives all four partitions' ``rst_n``.
- The hold figures are with ideal clocks and are only indicative; hold is
  repaired after the clock tree.

Not run
=======

Clock trees, routing, parasitic extraction, the full sign-off and flat
timing were not run in this pass.

Clean build of commits 07fe936 and a0afbcd, 2026-12-24
======================================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit 07fe936 in a clean
clone with an empty build folder, on this machine's 15 cores. Its flow is
that of commit 80fa4ff (which adds only documents), with the closure fixes
of commit 6dff1a4 and the reset buffers of commit 2d84910. Both levels were
built from RTL to GDS, the hand-off views were written, and sign-off and
the own checks ran. The run ended ``9 passed, 1 failed``: the partition
signs off, and the top misses the clock slew limit at four registers.

Stage times
-----------

Stage times in minutes, as ``flow/common/stage.py`` printed them, are as
follows. The partition routes on 6 threads and the top on 12, the other
stages on 8.

==========  =========  =====
Stage       Partition  Top
==========  =========  =====
synthesis   1.0        0.4
floorplan   1.1        1.2
placement   2.3        3.2
tree        0.6        1.2
global      1.6        2.0
route       24.4       82.4
final       2.9        6.7
views       0.6        --
==========  =========  =====

The whole run took 2 h 40 min, from 10:23 to 13:03: 2 h 8 min to both
GDS, and the sign-offs and own checks side by side after the hand-off
views. The top's sign-off took 21.4 minutes, most of it in drc.

The partition's router passes left 4,828, 804, 694, 25, 3, 3 and 0
violations (22.9 minutes in the router), the top's 9,046, 1,798, 1,505, 64,
7, 7 and 0 (81.3 minutes). The cause of the top's first pass is read in
runs/top-route-cause-2026-12-24.rst.

Final stage
-----------

The partition's setup ECO swapped 13 cells on the two worst paths to a
code memory's enable, from +10.0 to +44.3 ps at SS. The top's clock ECO
moved the five memories from 39.6 to 49.6 ps before the flops' mean to 18.0
to 29.9 ps before it, and left the flops from 39.2 ps before to 44.1 ps
after the mean. Its setup ECO made 25 swaps::

    before  slow setup WNS     2.1 ps  TNS       0.0 ps  hold WNS    12.2 ps
    after   slow setup WNS    17.8 ps  TNS       0.0 ps  hold WNS    12.2 ps

The flows' final reports, each corner with its own SPEF, read::

    acl_part  slow  setup WNS    44.3 ps  TNS       0.0 ps  hold WNS    11.7 ps  TNS       0.0 ps
    acl_part  fast  setup WNS   237.0 ps  TNS       0.0 ps  hold WNS    11.4 ps  TNS       0.0 ps
    acl_top   slow  setup WNS    17.8 ps  TNS       0.0 ps  hold WNS    11.2 ps  TNS       0.0 ps
    acl_top   fast  setup WNS   187.7 ps  TNS       0.0 ps  hold WNS     1.5 ps  TNS       0.0 ps

Sign-off
--------

The partition ended ``SIGNOFF PASS acl_part: 28 passed``. The top ended
``SIGNOFF FAIL acl_top (not signed off): 28 passed; failed: clocks``::

    FAIL  clocks       14 of 16 items passed, 224 s
            fail slew/func/TT: 62.989 ps (at most 60), u_dispatch.req_slot[0]$_DFF_P_/CLK; 4 of 4074 pins over
            fail slew/shift/TT: 62.989 ps (at most 60), u_dispatch.req_slot[0]$_DFF_P_/CLK; 4 of 4074 pins over

Sign-off's main figures of both levels are as follows.

=====================================  ==========================  ==========================
Figure                                 Partition                   Top
=====================================  ==========================  ==========================
setup WNS, SS / TT / FF                +44.3 / +194.7 / +235.6 ps  +17.8 / +156.7 / +207.3 ps
hold WNS, SS / TT / FF                 +11.3 / +12.3 / +11.2 ps    +11.3 / +13.3 / +9.7 ps
TNS, setup and hold                    0                           0
port skew at SS (limit 47.05 ps)       14.7 ps                     37.0 ps
clock slew at TT (limit 60 ps)         21.9 ps                     **63.0 ps**
power at TT, workload                  53.0 mW                     245.5 mW
IR drop, VDD / VSS                     0.20% / 0.26%               1.29% / 1.10%
cells, physical cells aside            11,164                      14,827
hold buffers                           508                         713
SLVT share                             0.5%                        1.9%
=====================================  ==========================  ==========================

The shift mode's worst hold slack equals the func mode's at both levels.
The top's worst setup path runs from ``u_reorder.response_slot[20]`` to a
reorder entry's clock gate enable, its worst hold path at FF from the ring
input ``ring_in_frame``.

Own checks
----------

Flat timing, the scan shift of every chain at both levels (4 and 20
chains), SLVT, floorplan (both levels) and four-state checks passed. Flat
timing of both netlists with both SPEFs read::

    slow: setup WNS 14.0 ps TNS 0.0 ps, hold WNS 11.3 ps TNS 0.0 ps
    slow: 10554 clock pins, insertion 431.3 ps (at most 595), skew 85.1 ps (at most 100)
    slow:   top        3754 pins, mean  358.9,  319.8 to  403.1 ps
    slow:   u_part0    1700 pins, mean  368.3,  319.7 to  385.2 ps
    slow:   u_part3 inputs latest  424.8 (at most 550), earliest   76.1 (at least 30); outputs share  365.8 (at most 550), hold -109.6 (at most -10)
    fast: setup WNS 175.6 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps
    fast: 10554 clock pins, insertion 275.7 ps (at most 595), skew 64.6 ps (at most 100)
    fast:   u_part3 inputs latest  219.3 (at most 550), earliest   39.3 (at least 30); outputs share  185.6 (at most 550), hold  -43.1 (at most -10)
    shift slow:   scan_in   inputs latest  4234.9 at u_part1 (at most 4500), earliest    60.5 at u_part2 (at least 30)
    shift fast:   scan_out  outputs share  4201.7 at u_part1 (at most 4500), hold   -85.2 at u_part3 (at most -30)

Every partition budget was met in all four instances in both modes. The
reset slew that failed the build of commit 0c49ee9 (358.3 ps at the core
reset synchronizer's RESETN at SS) is gone with the halfway buffers of
commit 2d84910: the worst slew at SS is 305.2 ps on a logic pin.

Clock slew
----------

The four registers over the limit, ``u_dispatch.req_slot[0,1,4,5]``, hang
on the leaf ``clknet_3_7__leaf_u_dispatch.request_clk`` of the dispatch's
gated request clock. The tree builder gave that leaf nine registers at
x = 53 to 60 um and these four at x = 138 to 142 um. The leaf buffer
centring of commit 6dff1a4 moved its buffer to their centre at x = 82 um,
58 to 63 um from the four, and the split of long leaves right after the
tree did not take it, since its slew estimate then stood under 55 ps. The
split buffer of another leaf of the same gated clock, ``clkbuf_leaf_split_0``,
stands 1 to 5 um from them. The clock ECO had also made the leaf's buffer
RVT, since its registers stood over 40 ps before the mean. Timed at TT on
sign-off's parasitics with the buffer's flavours and sizes swapped in one
session, the slew at ``u_dispatch.req_slot[0]/CLK`` moved by under 6 ps
from RVT BUFx12 to SLVT BUFx16f, since the wire dominates::

    BUFx12_ASAP7_75t_R     slew 65.2 ps
    BUFx12_ASAP7_75t_L     slew 63.0 ps
    BUFx12_ASAP7_75t_SL    slew 61.8 ps
    BUFx16f_ASAP7_75t_SL   slew 59.5 ps

That session read 2.2 ps above sign-off for the layout as built. Commit
a0afbcd adds an ECO to the top's final stage (``flow/common/eco_leaves.tcl``):
each register more than 40 um from its leaf's buffer moves to the nearest
leaf buffer of the same clock root within 40 um, and only the touched nets
are routed again.

Leaf ECO build
--------------

The clone was brought to commit a0afbcd and ``make signoff
SIGNOFF_ARGS=--record`` ran again. Every stage was up to date but the
top's final stage, which took 55.0 minutes. The leaf ECO moved 12
registers, among them the four, and gave 8 nets to the router::

    u_dispatch.req_slot\[0\]$_DFF_P_: from clkbuf_3_7__f_u_dispatch.request_clk (63.0 um) to clkbuf_leaf_split_0 (1.0 um)
    12 registers moved, 8 nets to route again

The router swept the whole routed top in each pass: 20.7 minutes for the
first, which left 19 violations, and 48.0 minutes in all to 0 on 8 threads.
The clock, setup and hold ECOs then made 32, 25 and 9 swaps, and the flow's
final report read::

    slow  setup WNS    17.5 ps  TNS       0.0 ps  hold WNS    11.2 ps  TNS       0.0 ps
    fast  setup WNS   187.8 ps  TNS       0.0 ps  hold WNS     4.0 ps  TNS       0.0 ps

The run ended ``10 passed, 0 failed``, with ``SIGNOFF PASS acl_part: 28
passed`` and ``SIGNOFF PASS acl_top: 30 passed``, the lock compared at
both levels. The top's figures against the build of commit 07fe936 are
as follows.

=====================================  ==========================  ==========================
Figure                                 07fe936                     a0afbcd
=====================================  ==========================  ==========================
setup WNS, SS / TT / FF                +17.8 / +156.7 / +207.3 ps  +17.5 / +156.7 / +207.4 ps
hold WNS, SS / TT / FF                 +11.3 / +13.3 / +9.7 ps     +11.3 / +13.3 / +9.6 ps
port skew at SS                        37.0 ps                     36.9 ps
clock slew at TT (limit 60 ps)         63.0 ps                     42.8 ps
power at TT, IR drop VDD / VSS         245.5 mW, 1.29% / 1.10%     245.5 mW, 1.29% / 1.10%
flat setup / hold, SS                  +14.0 / +11.3 ps            +14.1 / +11.3 ps
flat setup / hold, FF                  +175.6 / +9.7 ps            +175.1 / +9.6 ps
flat insertion and skew, SS            431.3, 85.1 ps              431.4, 85.1 ps
=====================================  ==========================  ==========================

The partition, flat timing's budgets (inputs late up to 445.3 ps, from
76.1 ps at SS and 39.4 ps at FF, outputs' share up to 365.8 ps, shift
scan ports up to 4,234.8 and 4,281.5 ps, from 34.8 ps) and every other own
check passed as before. The miss is closed and ``signoff/pending`` is empty.

The release runs, ``signoff run --release`` on both levels, ran in the same
clone at commit eb89b91, which adds only this build's sign-off record to
commit a0afbcd. The clone was clean, but its build folder held this build
and was not emptied, since a new build from RTL would take another 3 hours.
They ended::

    SIGNOFF PASS acl_part: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, antenna, faults

with the lock and the record compared (16 and 17 figures within their
bounds). ``make handoff`` then wrote the 44 files of the hand-off from the
same databases in 2.4 minutes. An excerpt of flat timing of this build
stands in flat-release-2026-12-24.rpt.

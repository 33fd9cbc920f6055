Release 2.0: first build from an empty folder
=============================================

Release 2.0 is a new base layout of the top with the function of release
1.1, in the same outline, pins, supplies and partitions. This record gives
its first build from an empty folder, at commit 1efa434, and what sign-off
and the own checks found. The build did not sign off: the top misses hold
at its ring inputs, and flat timing misses hold, the skew bound and the
partitions' output budget. Release 2.0 is therefore not made, and release
1.1 stays the latest release.

Build
-----

Commit 1efa434 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record`` ran there with an empty HOME
(``env -i``) from 06:41. The partition was built in 29.8 minutes, and its
final layout written as DEF has release 1.0's checksum
(``check-part-layout``, 6ab8281c...): the partition of release 2.0 is the
released one. The top's stages took these times (12 threads from the tree
on).

=============  ==========  ============================================
Stage          Minutes     Note
=============  ==========  ============================================
Synthesis      0.3
Floorplan      1.0
Placement      3.6         global placement with the regions, then
                           repair and legalisation
Clock tree     1.4         leaves split: 1 by slew, 3 by spread
Global route   1.5         no overflow, 8.8% of capacity
Detailed route 66.6        7,086 after the first pass, 0 at the end
Final stage    5.6         leaf ECO moved no register, no router pass
=============  ==========  ============================================

Sign-off and own checks
-----------------------

The run ended after 135 minutes with ``9 passed, 2 failed``: sign-off of
the top and the flat timing check failed. Sign-off gave::

    SIGNOFF PASS acl_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL acl_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, faults, record

The partition's figures equal those of releases 1.0 and 1.1 (setup
+44.3 ps and hold +11.2 ps, 53.0 mW). The top's slack check failed on hold
alone, at the ring inputs::

    fail hold/func/SS: -0.010526 ns (at least 0), ring_in_data[5] to u_ring.in_data[5]$_DFF_P_/D; 13 of 9573 endpoints miss, by 0.06605 ns in all
    fail hold/func/FF: -0.007489 ns (at least 0), ring_in_data[12] to u_ring.in_data[12]$_DFF_P_/D; 8 of 9573 endpoints miss, by 0.03834 ns in all

Every other check of the top passed, DRC, LVS, IR drop, clocks and the
goal on the die's area among them. Its figures compare with release 1.1
as follows.

==================================  ==========================  ==========================
Figure                              Release 1.1 (acl_top_eco1)  Build of 1efa434
==================================  ==========================  ==========================
Setup WNS, SS / TT / FF             +17.2 / +156.3 / +207.0 ps  +10.2 / +154.6 / +207.8 ps
Hold WNS, SS / TT / FF              +10.7 / +13.1 / +4.2 ps     -10.5 / -5.8 / -7.5 ps
Port skew at SS (limit 47.05 ps)    37.3 ps                     38.0 ps
Clock slew at TT (limit 60 ps)      42.8 ps                     38.5 ps
Power at TT, workload               245.6 mW                    246.8 mW
IR drop, VDD                        1.29%                       1.53%
Placed cells                        15,214                      16,750
Cell area                           2,775.5 um2                 3,042.1 um2
Router violations, DRC              0, 0                        0, 0
==================================  ==========================  ==========================

The mutant draw left survivors 28 (``literal_low``, answered by ``make
check-literal-low``) and 91 (bit 26 of counter 6, answered by ``make
check-status-counters``).

The own checks of the build gave the following.

=======================  ======  ==================================================
Check                    Result  Figures
=======================  ======  ==================================================
check-part-layout        pass    partition DEF as release 1.0
check-floorplan-part     pass
check-floorplan-top      pass    34 items, the three region items among them
check-scan-part          pass    4 chains of 423 flops
check-scan-top           pass    20 chains: 355, 1,356, 1,356, 1,356 and 16 of 423
check-slvt-part          pass    0.5%
check-slvt-top           pass    2.0%
check-fourstate          pass    9 items
check-flat               fail    see below
=======================  ======  ==================================================

Flat timing of both netlists (``check-flat``) found, in the func mode:

========================================  ==================  ==================  ==========
Figure                                    SS                  FF                  Limit
========================================  ==================  ==================  ==========
Setup WNS                                 +0.6 ps             +204.1 ps           0
Hold WNS                                  -10.5 ps            -7.5 ps             0
Insertion delay                           474.9 ps            287.9 ps            595 ps
Skew across the hierarchy                 116.0 ps            68.1 ps             100 ps
Top registers' clock arrival              328.1 to 444.0 ps   201.8 to 270.0 ps
Partitions' registers, mean               379.6 to 383.2 ps   234.6 to 238.0 ps
Outputs' share at the top, worst          717.1 ps (u_part3)  365.2 ps            550 ps
Inputs, latest and earliest               525.7, 49.5 ps      236.5, 31.1 ps      550, 30 ps
========================================  ==================  ==================  ==========

Causes
------

Hold at the ring inputs. ``ring_in_data`` reaches the ring stop's input
registers through one input buffer. The ring stop now stands at the north
end of the channel, and the ring's shadow above the descriptor memories,
so the ring clock's tree reaches both, and the input registers' clock
comes about 75 ps after the mean arrival against which the inputs are
constrained (363.1 against 288.5 ps at SS). The tree stage's hold repair
read these paths above its 12 ps margin on the global route's estimate,
and the extracted route put them 24.6 ps short at SS. The final stage's
hold ECO changes flavours only, and had no swap left for them.

Skew. The core clock's tree grew one level deeper once registers stood
above the descriptor memories (runs/top-regions-2026-12-25.rst), and the
top's registers now span 116 ps at SS. The partitions' registers stand
12 to 16 ps after the top's mean, where the tree stage aims them 40 to 10 ps
before it.

Outputs' share. The partitions' ``rsp_slot`` pins now feed each entry's
registered write select through a 6-to-64 decode per partition on the
arrival path, with each slot bit loading 64 gates. The top takes up to
717 ps of the cycle there at SS, where the budget leaves it 550 ps and
release 1.1 took 365 ps. Setup itself holds, at +74.9 ps on those paths
in flat timing (``make report-response`` with the select registers).

Response registers against flat timing (S5). ``make report-response``
on this build gives the top at or below flat for setup at SS at every
response register (-8.2 to -9.4 ps), and above flat for hold at FF on
the registers fed from the partitions, by 9.3 to 11.4 ps: the partitions'
views are taken without derates, and their single clock-to-output arc
stands at the latest flat path, so flat timing remains the judge of hold
at these registers.

Respin targets
--------------

==============================================  ================  ==================  ==================
Figure                                          Release 1.1       Target              Build of 1efa434
==============================================  ================  ==================  ==================
First-pass router violations, top               9,046             at most 4,500       7,086
Top detailed route, 12 threads                  81 to 86 min      at most 45 min      66.6 min, 0 at the
                                                                                      end, no overflow
Top final stage                                 55 min            at most 15 min      5.6 min, no router
                                                                                      pass
Top setup WNS, SS                               +17.2 ps          at least +30 ps     +10.2 ps
Flat setup WNS, SS, func                        +13.9 ps          at least +25 ps     +0.6 ps
Top hold WNS, FF                                +4.2 ps           at least +9.6 ps    -7.5 ps
Top hold buffers, final layout                  744               no more             1,058
Power at TT, workload, with the partitions      245.6 mW          no more             246.8 mW
Model less sign-off slack, worst port of each   +49.0 ps          at most 0           +0.00 ps; most
kind                                                                                  pessimistic -70.87
==============================================  ================  ==================  ==================

Hand-off views
--------------

``make handoff`` ran on the same build after sign-off, in 3.2 minutes on
four one-thread jobs, and wrote 116 files and the manifest. The GDS check
found no cell with repeated shapes, and the netlists and parasitics equal
sign-off's. The port check compared the late model of each corner with
sign-off's setup slack and the early model with its hold slack, at every
port of both levels in both modes, and passed on 48 rows with no port
where a model reads more slack than sign-off::

    # input setup: model less sign-off at most +0.00 ps (scan_in[9]), most pessimistic -70.87 ps (ring_rst_n, acl_top func slow input setup)
    # input hold: model less sign-off at most +0.00 ps (scan_in[9]), most pessimistic +0.00 ps (cfg_addr[0], acl_part func fast input hold)
    # output setup: model less sign-off at most +0.00 ps (scan_out[9]), most pessimistic +0.00 ps (key_credit, acl_top func fast output setup)
    # output hold: model less sign-off at most +0.00 ps (scan_out[9]), most pessimistic +0.00 ps (key_credit, acl_top func fast output hold)
    # port_check: PASS, 48 rows, 0 failures

The same check fails on release 1.1's models, on all 48 rows
(runs/handoff-models-2026-12-25.rst). The views of this build are not a
release, since its top did not sign off.

What follows
------------

The next build needs three changes, each at its cause: hold buffers on
the ring inputs ahead of their registers (or the ring's input registers
clocked from the same leaf level as the rest of the ring stop), a
predecode of the write select on the arrival path so that the slot bits
load eight gates and the outputs' share falls back under 550 ps (in the
sources from commit 37f7f21, proved and benched, not yet laid out), and a
tree for the registers above the descriptor memories that does not delay
the rest of the core clock. ``signoff run --release`` was not run on this
build, since it did not sign off.

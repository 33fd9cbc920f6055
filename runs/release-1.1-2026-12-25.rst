Release 1.1 build, 2026-12-24 and 25
====================================

Release 1.1 adds status counter 6 (``key_drops``) to the top by an ECO on
the routed top of release 1.0. Its build ran in one clean clone with an
empty build folder, on this machine's 15 cores.

Base build
----------

``make final-part abstract-part final-top`` ran at commit dd0b891, which
adds only the change's locked limits to commit 279c360, from 20:44 to
00:16 (3 h 31 min), while the ECO was written in another folder. It gave
the same router passes as the build of release 1.0 (the top's 9,046,
1,798, 1,505, 64, 7, 7 and 0). At every later commit of this record
``STAGE_DRY=1 make final-part abstract-part final-top`` found every stage
of both released levels up to date, and so did each ``make signoff``, which
then ran only the ECO's stages, the hand-off views and the checks.

ECO builds
----------

Each ``make signoff SIGNOFF_ARGS=--record`` below ran in that clone after
a ``git pull`` of the commit named. The first four found a fault, which the
next commit fixed; the ECO's stages ran again each time from the released
database.

=========  ==================================================================  ===========================================
Commit     Result                                                              Fix
=========  ==================================================================  ===========================================
68f0901    route: 1,631, 176, 144, 20, 9, 9 violations, then 9 through the     new flops kept clear of released M2 wires;
           12th pass (6 M2 shorts of released long nets against new flops);    second rounds only for touched nets
           a second round over those nets stopped on DRT-0406
4ec7ec2    route clean in 10.7 min (1,574, 44, 29, 0); setup -498.6 ps at SS   counter mapped with the flow's speed
           at ``u_status.counter[222]``, a ripple carry of OR5 cells; hold     script; hold buffers on scan hops between
           -42.2 ps at FF at counter flops' SI, fed from snapshot flops        clock roots (31)
6f7de96    flow setup +15.6 ps at SS, hold +3.8 ps at FF; flat timing: 91      taps with more than four new loads
           pins over the slew limit, 419.9 ps at SS on the QN of               buffered (2)
           ``u_ring.position[0]``
96b3fe1    route clean in 9.4 min (1,032, 25, 9, 0); flat timing and           new flops take their twin's scan enable
           sign-off's electrical check: 59 scan enable pins at up to 340.1     through one buffer a net (9)
           ps of slew at SS (limit 320); every other check of the ECO's
           configuration that had ended passed (slack 42 of 42, frozen,
           equiv, rtl, lvs, routing, gate simulation, IR drop)
b52752e    ``10 passed, 0 failed``: acl_part, acl_top and acl_top_eco1          --
           SIGNOFF PASS, every own check on the ECO's top passing
=========  ==================================================================  ===========================================

Result
------

``make signoff SIGNOFF_ARGS=--record`` at commit b52752e ran from 02:11 to
02:58 (47 min): ECO placement 1.6 min, route 8.9 min, final stage 5.5 min,
then sign-off of the partition (6.7 min) followed by both tops side by side
(24.1 min), beside the own checks. Its summary:

.. code-block:: text

   PASS  eco1-check-scan-top  (1.4 min, build/ci/eco1-check-scan-top.log)
   PASS  eco1-check-flat  (2.2 min, build/ci/eco1-check-flat.log)
   PASS  signoff-part  (6.7 min, build/ci/signoff-part.log)
   PASS  signoff-tops  (24.1 min, build/ci/signoff-tops.log)
   10 passed, 0 failed
   SIGNOFF PASS acl_top_eco1: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS acl_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

The released levels rebuilt to the figures of release 1.0 (top setup +17.5
/ +156.7 / +207.4 ps and hold +11.3 / +13.3 / +9.6 ps, partition +44.3 /
+194.7 / +235.6 ps and +11.3 / +12.3 / +11.2 ps). The ECO's own figures
from its reports and sign-off are as follows.

=================================  ==================================================
Figure                             ECO of the release build
=================================  ==================================================
cells added (sign-off)             387: 347 of the added logic, 9 enable buffers,
                                   31 hold buffers
fillers                            462 removed, 941 added in the gaps
released cells moved               0 (sign-off's ``cells_moved``)
nets                               458 touched, 461 rerouted (sign-off)
route                              8.5 min on 12 threads, 1,090, 34, 13, 0
flow's timing after the swaps      setup +17.2 ps at SS, hold +4.1 ps at FF
                                   (8 hold swaps, no setup swap)
=================================  ==================================================

The top before and after the change, in the same build's sign-off:

=================================  ========================  ========================
Figure                             acl_top                   acl_top_eco1
=================================  ========================  ========================
setup WNS, SS / TT / FF (ps)       +17.5 / +156.7 / +207.4   +17.2 / +156.3 / +207.0
hold WNS, SS / TT / FF (ps)        +11.3 / +13.3 / +9.6      +10.7 / +13.1 / +4.2
port skew at SS                    36.9 ps                   37.3 ps
clock slew at TT                   42.8 ps                   42.8 ps
power at TT                        245.5 mW                  245.6 mW
placed cells                       14,827                    15,214
=================================  ========================  ========================

Flat timing of the ECO's top with the released partition gave setup +13.9
/ +174.1 ps and hold +10.7 / +4.2 ps in the func mode at SS / FF, skew 85.1
and 64.8 ps, and every partition budget met in all four instances. The
worst hold, in sign-off and flat timing alike, is the new scan hop from
``u_status.snapshot[215]`` into ``u_status.counter[216]``, behind its hold
buffer.

Release runs
------------

After the record was committed (commit b4083b4), the same clone was
brought to it, every stage of both levels and of the ECO was found up to
date, and ``signoff run --release`` ran on acl_part and acl_top_eco1, each
with its own --out, beside ``make handoff``.

.. code-block:: text

   SIGNOFF PASS acl_part: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS acl_top_eco1: 32 passed; not applicable: antenna, faults

Both compared the lock and the record. A first pair of release runs had
been started beside ``make handoff``, which empties ``build/handoff`` as it
begins; their rebuilt check found no pin order file there (``there is no
file build/handoff/pins/acl_part_pins.tsv``) and failed, so both ran again
once the hand-off was written. ``make handoff`` wrote 44 files and their
manifest from the ECO's database and the released partition. Its GDS
check passed on the rewritten top GDS (204 cells with 399,458 shapes, 0
cells with repeats), the netlists and SPEF equal those that sign-off
judged, and the top's slow model read its worst port slack of each kind
-4.2 to +35.4 ps against sign-off's in the func mode (output setup lowest
at ``res_data[16]``, as in release 1.0).

Not as asked: the clone's build folder was empty when the base build began
at commit dd0b891, and the released levels' stages were built there; the
ECO and sign-off ran at commit b52752e, whose stage inputs for both
released levels are those of commit dd0b891, and the release runs at
commit b4083b4, which adds only the record.


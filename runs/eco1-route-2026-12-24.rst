Route of the release 1.1 ECO, 2026-12-24
========================================

The ECO of release 1.1 adds 318 cells to the released top and touches
about 390 nets. Its first route used the sequence of the release 1.0 leaf
ECO (``global_route -start_incremental``, the touched nets' wires taken
up, ``global_route -end_incremental``, ``detailed_route``), and the
router again swept the whole top in each pass.

Cause
-----

Once any net of the database has wires, the router's first three passes
route only the nets without wires and rip up no routed net. They still
build a worker on every 7 x 7 gcell tile of the die, 5,775 a pass on the
top, and a worker's setup, not its routing, is the cost. With ``-verbose
2``, 128 workers logged about 312 s of setup against 4.5 s of routing. The
stock call has no option that confines the passes: ``-droute_end_iter``
only caps their number, and the single-step mode's offset moves both axes
together. Setting aside the other nets' guides cut track assignment from
about 149,000 wires to 207 but left every worker in place.

=================================================  ==========  ==========  ============
Route (4 threads, machine loaded)                  Pass 0      Pass 1      Untouched
                                                                           nets changed
=================================================  ==========  ==========  ============
stock, release 1.0 leaf ECO, 8 nets (8 threads)    22:29       23:42       --
stock, 30 trial nets by u_status and u_ring        59:47       stopped     --
window, the same 30 nets                           3:27        3:28        0
=================================================  ==========  ==========  ============

The trial nets left 19 violations after the stock first pass, and 21 then 0
in the window.

Fix
---

``flow/common/eco_window.tcl`` shrinks the die area and the gcell grid to
a window around the nets without a wire (their pins and guides, plus 6 um),
sets aside the guides of the other nets, and puts all three back after the
detailed route. The ECO route reads its guides from a full global route,
because the incremental mode wrote no guide for the nets that the ECO had
made before its session (``eco_window: net eco1_counter_n_30 has neither a
wire nor a route guide``). ``flow/common/wire_changes.py`` compares the
nets' wiring before and after and lists any untouched net that changed.

In the first window route of the ECO every untouched net's guides were set
aside. The router went from 1,823 violations after pass 0 to 147, 126, 118,
117 and 113, and stayed at 113 (95 M2 shorts, 18 end-of-line keep-outs)
from the 6th pass to the 14th, where it was stopped: the nets that the new
wires met could not be ripped up without guides. Nets wholly inside the
window now keep their guides (4,701 of them), and the next route went 1,631,
176, 144, 20, 9 and 9, where 6 M2 shorts and 3 end-of-line keep-outs stayed
through the later passes.

In the release build's first run (commit 68f0901) the route ended its 12
passes a round with those 9 violations on 6 nets. Six were M2 shorts of
released nets against the new scan flops, whose cell has M2 shapes where
the released fillers had none:

.. code-block:: text

   violation type: Short
       srcs: net:action_write_data\[5\] inst:u_status.event_seen\[6\]$_SDFF_PN0_
   violation type: Short
       srcs: net:net3168 inst:u_ring.shadow\[6\]\[27\]$_DFF_P_
   violation type: Lef58EolKeepOut
       srcs: net:net3168 inst:u_ring.shadow\[6\]\[27\]$_DFF_P_

Those released nets reach out of the window, so they had no guide and could
not be ripped up. A second round that took them up grew its window to
62 to 257 um by the whole height, over the partitions, and stopped:

.. code-block:: text

   eco_window: 6 nets to route in 62.13 0.00 257.07 304.02 um, 10292 routed nets inside it kept their guides, 71795 guides set aside
   [ERROR DRT-0406] No vertical tracks found in (230.28, 151.027) for layer M5

The placement now keeps each new flop's M2 shapes clear of the released M2
wires of nets that are not routed again: a flop under such a wire has its
place blocked, and the new cells are legalised again. On the released top
51, 30, 17, 6, 5, 3, 1, 1, 1, 1 and then 0 flops stood under a wire, and
the new cells moved 3.4 um on average (12.7 um at most) from their
targets. A second route round now takes up only touched nets.

In the release build (commit b52752e) the ECO touched 458 nets. The window
was 33 to 151 um by 128 to 251 um, where 4,022 routed nets kept their
guides, and the route took 8.5 min on 12 threads:

.. code-block:: text

   eco_window: 458 nets to route in 33.06 128.25 151.05 250.80 um, 4022 routed nets inside it kept their guides, 157151 guides set aside
   eco_route: round 1: detailed route 8.5 min on 12 threads
   eco_route: round 1: 0 violations left on 0 nets
   eco_route: wire_changes: 15292 nets, 461 changed, 458 of 458 touched nets changed, 3 untouched nets changed

The router's passes left 1,090, 34, 13 and 0 violations. Three released
neighbours were ripped up and routed again, so sign-off counts 461 nets
rerouted. Against the 48 minutes of the release 1.0 leaf ECO on 8 threads
for 8 nets, the ECO's route covered 458 nets in under a fifth of the time.

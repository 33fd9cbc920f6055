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

==============================================  ==========  ==========  ==========
Route (4 threads, machine loaded)               Pass 0      Pass 1      Untouched
                                                                        nets changed
==============================================  ==========  ==========  ==========
stock, release 1.0 leaf ECO, 8 nets (8 threads)  22:29       23:42       --
stock, 30 trial nets by u_status and u_ring     59:47       stopped     --
window, the same 30 nets                        3:27        3:28        0
==============================================  ==========  ==========  ==========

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

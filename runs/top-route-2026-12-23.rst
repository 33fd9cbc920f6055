==========================================
Top routing and partition sign-off, 2026-12-23
==========================================

These runs took the partition from SIGNOFF OPEN to SIGNOFF PASS on its run B
layout, and the top through a fourth attempt built by ``make final-top`` on
run B's views, with a detailed route left to run to its end.

Bench inputs behind class tasks
===============================

The top's gate-level runs on the final netlist all failed at the first ring
frame, and the line-coverage build of ``test=core_reset`` failed at the first
test-mode reset pulse, at both levels::

    BENCH FAIL frame 0 word 0 forwarded as 045a, expected 0458
    BENCH FAIL no credit on edge 6 after the core reset's release (at 15148.218 ns)

Both came from one simulator behaviour. The bench wrote the design's inputs
from static tasks of a class, and Verilator 5.046 orders no logic after a
write made inside a class. A gate between such an input and a flop then keeps
its old value until another of its inputs changes. In the final netlist the
OR of the ring reset and ``ring_in_frame`` ahead of ``u_ring.in_frame``
stayed a signal of its own (the scan flop's mux reads D twice), updated only
on rising ring clock edges, so ``in_frame`` lagged ``in_data`` by one ring
cycle. In the coverage build the branch counters kept the reset
synchronizer's test-mode mux (``selected``) apart from its flop, and the core
stayed in reset one edge too long. The synthesized netlist and the plain RTL
build fold both gates into their flops, which is why they passed. A
40-line reproducer confirmed it: the same write made from a module process
is ordered correctly, and a blocking copy is not.

The bench now drives the design through nonblocking copies made by
module-level processes (commit 9d66239). With it, the top's final-netlist
runs of the last layout passed 44 of 44 in a scratch build, and coverage
passed at both levels (100% of lines and branches at the partition). The
design and the checks are unchanged.

Partition sign-off
==================

``signoff run signoff/acl_part.toml -j 3`` on run B's layout with the new
bench (commit 9d66239) ended::

    PASS  coverage     3 of 3 items passed, 867 s
    PASS  gatesim      22 of 22 items passed, 1620 s
    PASS  mutants      2 of 2 items passed, 1867 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acl_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

A clean clone ran ``make signoff`` from commit 1aa05ad at the same time. Its
partition stages reproduced run B: the detailed router's counts after each
pass were the same (4,439, 808, 755, 25, 6, 6, 5).

Mutant 29 at the top
====================

The top's mutant draw leaves mutant 29 alive: code bit 32 stuck at 1 in the
literal decoder's ``'4'b?100`` case of field 3 in ``u_part0``. It lowers a
literal's low bound from rule 27 to rule 26 of its group. The bench reaches
it in every partition (the decode case of ``test=latency`` once each, and
``test=random +seed=2`` 33 to 77 times), and nothing changes at the outputs.
A lowered low bound could only matter against a code that ends below the
literal's lowest set bit in the same group, and the AND of the two masks is
then empty. ``make check-literal-low`` proves it for every field and every
lowered bound within the group (a three-cycle miter of the decode and merge
pipeline, which has no feedback). It was seen to fail with the bound lowered
into the group below and with it raised above the lowest set bit. The
mutants check passes with the survivor.

Top, fourth attempt
===================

The third attempt's first pass of the detailed router left 9,229 violations
in the east half of the spine and the channel mouths beside it, where the
logic and its 3,284 hold buffers stood, while global routing used 9% of its
capacity. Its ring reset synchronizer stood at the south edge beside its
reset pin, 150 um from the ring's other flops, and the ring tree's leaf
reached it with 157 ps of clock slew. The fourth attempt (commits 1aa05ad
and 9fb216f) changed:

- placement density 0.40 from 0.45, with one free site either side of each
  cell in global and detailed placement;
- the kit's hold buffers HB1xp67 to HB4xp67 (RVT and LVT) freed for hold
  repair, and a hold margin of 12 ps from 8;
- both reset synchronizers moved after global placement into the channel
  between the west and east partitions, the ring's at the north edge of the
  spine and the core's at its south edge. A placement region held them at
  first, but the detailed placer crashed on it with cell padding set::

      4# dpl::PlacementDRC::checkPadding(...)
      11# dpl::Opendp::placeGroups()

Repair after the tree inserted 2,500 hold buffers (3,284 before), and repair
after global routing 215 more::

    after repair slow  setup WNS    -8.5 ps  TNS      -8.5 ps  hold WNS    17.7 ps  TNS       0.0 ps
    after repair fast  setup WNS   146.1 ps  TNS       0.0 ps  hold WNS    11.9 ps  TNS       0.0 ps

Global routing ended without overflow (7.0% of capacity) and with setup met
after its repair (+0.3 ps). The densest 5 um bin held 87% of its area, in
the reorder buffer's entries with their hold buffers. The first pass of the
detailed router took 55 minutes on 6 threads, beside a partition route on 6
more, and left 9,009 violations of the same kinds as before::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       45    240      0    340      0    210      0    103
    Short                0    742     36    214      2    118     15     62
    eolKeepOut           0   3363      0    216      0    253      0     69

Spreading the logic did not reduce the first pass's count. A second run of
the first pass alone, from the same global route on 8 threads, gave the same
9,009 violations and its marker file. Binned by place, 6,474 of its 7,962
markers lie in the spine, most of them in its east half (x from 140 to
260 um), and 969 in the east column beside the action memory; none names a
partition pin, and the reorder buffer's cells are the instances named most::

    regions [('spine', 6474), ('east column', 969), ('centre channel', 313), ('west column', 176), ('other', 30)]
    insts [('u_reorder', 145), ('u_ingress', 37), ('u_status', 20), ('u_dispatch', 9), ...]

The third attempt's markers fall the same way (7,202 of 8,157 in the spine).
The reorder buffer holds 2,153 of the top's named cells (773 um2 of flops and
clock gates, with its read multiplexers beside them) and spreads along the
spine from x = 50 to 293 um. The spine's 30 um height, not the placement
density, bounds the wiring of that logic: the next attempt should give it
more room, by a taller spine or by a fence in the east column's free space
beside the action memory, and judge the change at the first pass.

The second pass took 78 minutes and left 1,724 violations, a fifth of the
first pass's count, as in the partition's route (4,439 to 808). The later
passes left 1,445, 66, 8, 4, 4 and then none; the route took 241 minutes
in all (4 h 0 min of the router, 455% of a core on average). The final
report read each corner with its own SPEF::

    slow  setup WNS    15.6 ps  TNS       0.0 ps  hold WNS    -9.1 ps  TNS      -9.1 ps
    fast  setup WNS   214.6 ps  TNS       0.0 ps  hold WNS    -3.9 ps  TNS      -7.6 ps

Sign-off of the fourth attempt
==============================

``make signoff-top SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` (commit 56c6e2c,
with partition run B's sign-off PASS beside it) ended SIGNOFF FAIL with 20
checks passed, among them levels, drc (no marker beyond the stock rules in
186 of 930 windows), routing (0 violations), lvs (no short), gatesim (all 22 items, on the synthesized and
final netlists), power, crossings, equiv, rtl, structure, macros, placement,
grid, sdc, constrained, exceptions, corners, parasitics, bench, coverage and
mutants. Its other results, each now in signoff/pending:

- slack: hold -9.2 ps at SS and -2.2 ps at TT from ``scan_in[0]`` to
  ``u_ring.shadow[3][4]`` (one endpoint), and -3.9 ps at FF from
  ``u_status.snapshot[59]`` to the reorder buffer's scan inputs (3 endpoints);
- electrical: ``scan_in[0]``, ``scan_in[2]`` and ``scan_in[3]`` meet their
  first flops with no buffer, since repair in placement removed the three
  port buffers (RSZ-0059); 22 pins over the 0.32 ns slew limit at SS, the
  worst the ring reset's long net to its moved synchronizer (0.3535 ns);
- clocks: port skew 48.6 ps at SS on ``u_reorder.g_entry[4].result[6]``
  (at most 47.05 ps, 2 of 124 port registers), and one clock pin at 88.2 ps
  of slew at TT (``u_ingress.held_key[24]``); the ring reset synchronizer's
  clock slew is within the limit now;
- ir: 4.91% on VDD and 5.03% on VSS at ``u_part2`` (at most 2%), with the
  partitions' power drawn through the top's grid;
- the pending rows of the third attempt that nothing failed under any more
  (gatesim, power, routing, lvs, drc and record failed on those alone).

With the pending rows rewritten, a second run of the checks that had failed
(``--only electrical,ir,gatesim,power,routing,lvs,record,slack,clocks``)
ended SIGNOFF PARTIAL: gatesim, power, lvs, routing and record passed, and
electrical, slack, clocks and ir were open, each miss under its row. drc,
which had failed on its stale row alone, was not run again.

Setup at sign-off was +15.6 / +154.9 / +215.3 ps at SS / TT / FF, and the
power on the workload 245.6 mW at TT. The run wrote the top's row of
runs/signoff.csv.

The own checks on the final layout (``CHECK_STAGE=6_final``) passed the
scan shift through all 20 chains, SLVT share 1.2% and the floorplan check.
Flat timing (``make check-flat``)::

    slow: FLAT slack setup_wns 15.6 setup_tns 0.0 hold_wns -19.2 hold_tns -50.4
    slow: FLAT clock pins 10554 unclocked 0 insertion 434.3 skew 126.5
    fast: FLAT slack setup_wns 234.7 setup_tns 0.0 hold_wns -20.6 hold_tns -128.6
    fast: FLAT clock pins 10554 unclocked 0 insertion 280.8 skew 82.4

Insertion is within 595 ps. Skew at SS runs from the top's earliest
register (279.2 ps) to its latest (405.8 ps), and the partitions' registers
lie between 340.9 and 397.1 ps. The late budgets are met in all four
instances, the early ones are not (inputs change as early as -11.4 ps at FF,
outputs need hold to +8.8 ps).

Hold repair after routing, trial
================================

A hold repair on the routed database (extraction at both corners, repair
with every other cell locked, the rewired nets' wires destroyed, incremental
global and detailed routes) was tried on a copy of the partition's layout
with a margin of 16 ps. Repair added 184 buffers on 368 nets, and the
detailed router then started over on every net::

    eco: 184 cells added, 368 nets rewired
        Completing 50% with 179651 violations.

The trial was stopped, and the script is not part of the flow. The flow's
extraction in that session gave the sign-off's figures exactly (setup
+41.8 ps at SS, hold +11.3 ps at FF).

make signoff from a clean clone
===============================

A clean clone of commit 1aa05ad ran ``make signoff`` beside these runs. Its
partition stages reproduced run B up to the router's last passes, where it
was stopped to free the cores for the top's route. It did not reach the top.

Not run or not checked
======================

- Hold repair after the detailed route, and the fixes for the port
  buffers, slew, port skew and IR drop above.
- ``make signoff`` to its end from a clean checkout.
- Flat timing of the shift mode.

====================
SWANSEA-ACL releases
====================

A release of SWANSEA-ACL is the layout of both levels, the hardened
partition (``acl_part``) and the top (``acl_top``), built by the flow of one
commit, signed off by ``signoff`` and handed off by ``make handoff``. Each
release below names the build that made its layout, its sign-off record
and the commit it rebuilds from. Every figure names its run, and run
records are kept in ``runs/``.

1. Releases
===========

The releases made so far are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 42 30 20

   * - Release
     - Layout
     - Release runs
     - Rebuilds from
   * - 1.0
     - Build of commit a0afbcd, sign-off record at commit eb89b91
       (runs/build-2026-12-24.rst)
     - SIGNOFF PASS, partition 30 checks, top 31 checks
     - commit 279c360
   * - 1.1
     - ECO on the routed top of release 1.0, build of commit b52752e,
       sign-off record at commit b4083b4 (runs/release-1.1-2026-12-25.rst)
     - SIGNOFF PASS at b4083b4, ``acl_part`` 30 checks, ``acl_top_eco1``
       32 checks
     - commit 679ecb0
   * - 2.0
     - New base layout of the top, build of commit ed82b9d, sign-off record
       at commit f423f78 (runs/release-2.0-build-2026-12-25.rst)
     - SIGNOFF PASS at f423f78, ``acl_part`` 30 checks, ``acl_top`` 31
       checks
     - commit ed82b9d
   * - 2.1
     - Spare cells in both levels, build of commit 6ac44af, sign-off record
       at commit 90b291c (runs/release-2.1-build-2026-12-26.rst)
     - SIGNOFF PASS at 90b291c, ``acl_part`` 30 checks, ``acl_top`` 31
       checks
     - commit 6ac44af
   * - 2.2
     - Status copy mend and new top layout, build of commit 2214bf2,
       sign-off record at commit f186b92
       (runs/release-2.2-build-2026-12-26.rst)
     - SIGNOFF PASS at ed97354, ``acl_part`` 30 checks, ``acl_top`` 31
       checks
     - commit 2214bf2

2. Release 1.0
==============

2.1 Layout and views
--------------------

Release 1.0 is the layout of the build of commit a0afbcd, with its
sign-off record at commit eb89b91 (runs/build-2026-12-24.rst). ``signoff
run --release`` gave SIGNOFF PASS for the partition (30 checks) and the top
(31 checks), each with the lock and the record compared. ``make handoff``
wrote the views below from the same final databases into
``build/handoff/``, with ``MANIFEST.tsv`` giving each file's level, kind,
corner, mode, source database and sha256. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Views
     - Partition
     - Top
   * - GDS
     - ``acl_part.gds``
     - ``acl_top.gds``, with the partitions merged
   * - LEF abstract
     - ``acl_part.lef``
     - ``acl_top.lef``, signal pins to M7, M8 and M9 supply pins
   * - Liberty at slow, typical and fast
     - ``acl_part_CORNER.lib``
     - ``acl_top_CORNER.lib``, with the clock arrivals beside them
   * - Netlist, SPEF
     - ``acl_part.v``, ``acl_part.spef``
     - ``acl_top.v``, ``acl_top.spef``
   * - SDC per mode
     - partition budgets per instance, func and shift
     - ``acl_top_func.sdc``, ``acl_top_shift.sdc``
   * - Pin order
     - ``acl_part_pins.tsv``
     - ``acl_top_pins.tsv``

2.2 Figures
-----------

The main figures of the release, from its build record, are setup +17.5 /
+156.7 / +207.4 ps and hold +11.3 / +13.3 / +9.6 ps at the top (SS / TT /
FF), +44.3 / +194.7 / +235.6 ps and +11.3 / +12.3 / +11.2 ps in the
partition, flat skew 85.1 ps, port skew 36.9 ps, clock slew 42.8 ps,
245.5 mW at TT, and 59,483 placed cells. The top's slow Liberty model,
timed in a wrapper at the specification's port budgets, read its worst port
slack of each kind 13.7 to 49.0 ps above sign-off's, since the model carried
no on-chip variation. The hand-off now carries a late and an early model of
each level (integration notes, section 7.2).

In a clean clone with an empty build folder on the build machine (15
cores), both levels of release 1.0 took 2 h 8 min from RTL to GDS, most of
it in the top's detailed route (82 minutes on 12 threads), and the hand-off
views, sign-offs and own checks 32 minutes more (runs/build-2026-12-24.rst).

2.3 Closure figures against the eda1d17 build
---------------------------------------------

The changes of runs/closure-2026-12-24.rst and commit 6dff1a4 cut the hold
buffers of both levels at their cause. The table below compares the build
of commit eda1d17, the previous one that signed off both levels, with the
build of commit a0afbcd.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Partition, eda1d17
     - Partition, a0afbcd
     - Top, eda1d17
     - Top, a0afbcd
   * - Hold buffers after the tree
     - 1,370
     - 492
     - 2,614
     - 694
   * - of which on scan hops
     - 1,066
     - 159
     - 2,163
     - 258
   * - Hold buffers in the final layout
     - 1,424
     - 508
     - --
     - 713
   * - Placed cells
     - 12,076
     - 11,164
     - 16,874
     - 14,827
   * - Power at TT, workload
     - 53.1 mW
     - 53.0 mW
     - 245.7 mW
     - 245.5 mW
   * - Router first pass, route time
     - 4,439, 46.3 min
     - 4,828, 22.9 min
     - 7,636, 65.8 min
     - 9,046, 81.3 min
   * - Setup WNS, SS
     - +41.8 ps
     - +44.3 ps
     - +22.4 ps
     - +17.5 ps
   * - Hold WNS, FF
     - +11.3 ps
     - +11.2 ps
     - +8.6 ps
     - +9.6 ps
   * - Port skew at SS
     - 17.4 ps
     - 14.7 ps
     - 46.96 ps
     - 36.9 ps
   * - Flat skew at SS
     - 93.1 ps
     - 85.1 ps (both levels)
     -
     -

2.4 Rebuild
-----------

Release 1.0 rebuilds from commit 279c360, which holds its documents.
``make signoff`` there, run once in a clean clone with an empty build
folder on the build machine, ended ``10 passed, 0 failed`` with every
sign-off and flat timing figure equal to release 1.0's, in 3 h 48 min, of
which the top's detailed route took 85.7 minutes and its final stage with
the leaf ECO 54.6 minutes.

The release runs used the build folder of the signed-off build in a clean
clone rather than an empty one, and that build reached commit a0afbcd by
redoing the top's final stage on the routed database of commit 07fe936.

3. RTL freeze
=============

The RTL was frozen at commit f0a39db. Since then the top's RTL has changed
at commit 5017cb8, for finding B1 of the design review (the status
acknowledge lost its reset), at commit 855a55f, which takes in release
1.1's key drop counter, and at commit 323f8c0, for the reorder buffer's
registered write select. The partition's RTL is as frozen.

The partition's outline is fixed with it: die 104.814 x 135.810 um
(14,234.9 um²), core 102.654 x 133.650 um, 51.9% utilization from the
synthesized cells and memories (52% targeted), aspect 1.296 (height over
width). The flow still derives the outline from each synthesis
(``flow/common/outline.tcl``), and with the RTL frozen, synthesis and so the
outline stay as they are. An RTL change now needs a reason from a report, a
review finding or a failing test, and its commit message names it.

4. Release 1.1
==============

4.1 Change
----------

Release 1.1 counts the keys that the block drops. A key that the key port
samples while the core is out of reset and that finds no room in the
ingress FIFO increments status counter 6, ``key_drops`` (interface
description, sections 2 and 5.4; datasheet, section 4.3). The snapshot and
the ring-side shadow hold seven counters, taken in one core cycle.

The change was a functional ECO on the routed top of release 1.0, with the
partition, the top's ports, pins and outline left as released. The added
logic was mapped alone and placed where fillers stood, with every released
cell locked, and its new flops joined existing clock leaves and scan
chains. Only the touched nets were routed again, in a window of the die
(runs/eco1-route-2026-12-24.rst). In the release build the ECO added 387
cells, moved no released cell and changed the wires of 461 nets, and its
detailed route took 8.5 minutes on 12 threads.

The build of commit b52752e ended ``10 passed, 0 failed``, with SIGNOFF
PASS for ``acl_part``, the released ``acl_top`` and the changed top
``acl_top_eco1``, and every own check passing on the changed top with the
released partition. ``signoff run --release`` at commit b4083b4, which adds
the record, gave SIGNOFF PASS for ``acl_part`` (30 checks) and
``acl_top_eco1`` (32 checks), and ``make handoff`` wrote the views of
release 1.1 from the ECO's database (runs/release-1.1-2026-12-25.rst). The
release's survivors 27 (bit 7 of ring write word 5 stuck at 0) and 90 (bit
26 of counter 6 stuck at 0) are answered by ``make check-ring-unused`` and
``make check-status-counters``.

4.2 Figures
-----------

The top's sign-off figures of release 1.1 are compared below with those of
release 1.0, both from the release build of commit b52752e. Flat figures
are from ``check-flat`` on each top with the released partition (release
1.0's from its own build). The worst hold at FF after the change, +4.2 ps,
is a new scan hop from a snapshot flop into a counter flop behind its hold
buffer.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.0 top
     - Release 1.1 top
   * - Setup WNS, SS / TT / FF
     - +17.5 / +156.7 / +207.4 ps
     - +17.2 / +156.3 / +207.0 ps
   * - Hold WNS, SS / TT / FF
     - +11.3 / +13.3 / +9.6 ps
     - +10.7 / +13.1 / +4.2 ps
   * - TNS, setup and hold
     - 0, 0
     - 0, 0
   * - Port skew at SS (limit 47.05 ps)
     - 36.9 ps
     - 37.3 ps
   * - Clock slew at TT (limit 60 ps)
     - 42.8 ps
     - 42.8 ps
   * - Flat skew, SS / FF (limit 100 ps)
     - 85.1 / 64.6 ps
     - 85.1 / 64.8 ps
   * - Flat setup and hold, func, SS / FF
     - +14.1 / +175.1 ps, +11.3 / +9.6 ps
     - +13.9 / +174.1 ps, +10.7 / +4.2 ps
   * - Power at TT, workload
     - 245.5 mW
     - 245.6 mW
   * - IR drop, VDD / VSS
     - 1.29% / 1.10%
     - 1.29% / 1.10%
   * - Placed cells
     - 14,827
     - 15,214

4.3 Rebuild
-----------

Release 1.1 rebuilds from its release commit 679ecb0. In a clean clone with
an empty build folder, ``git checkout 679ecb0`` and then ``make signoff``
rebuild both layouts of release 1.0, apply the ECO and sign off
``acl_part``, ``acl_top`` and ``acl_top_eco1``, and ``make handoff`` then
writes the views of release 1.1. That commit applies the ECO's patches with
``patch``, which must be installed beside the other tools. The release's
own build did not run in one go from an empty folder. Its base build began
at commit dd0b891, and the ECO, sign-off and hand-off ran at later commits
whose inputs to the released levels' stages are the same.

5. Release 2.0
==============

5.1 Function
------------

Release 2.0 is a new base layout of the top with the function of release
1.1, which had added status counter 6 (``key_drops``) by an ECO on the
routed top of release 1.0. That change is now part of ``rtl/`` and
``model/``, ``tb/`` is the locked bench of release 1.1, and the top is
built from its RTL through the whole flow with no ECO stage. Sign-off, the
own checks and the hand-off judge the top's own build with the partition.
Both design files name the bench's twelve runs, and to stay within them the
bench runs both random cases in one ``test=random`` run. The partition's
RTL, flow settings and stage commands are those of release 1.0, and its
layout is release 1.0's.

5.2 Reorder buffer
------------------

The reorder buffer registers each partition's slot at edge 10, beside the
response, predecoded into two one-hot groups of eight (``slot_low`` from
``rsp_slot[2:0]``, ``slot_high`` from ``rsp_slot[5:3]``, both cleared when
``rsp_valid`` is low), 64 flops with the response's synchronous reset. The
arrival path from the partition pins holds only a 3-to-8 decode. Each
entry's write select is the AND of one bit of each group, and its
clock-gate enable and result multiplexer follow through one AND-OR level,
so the registered slot no longer fans out through a slot compare to all 64
entries. The assertion ``select_decoded`` ties both groups to the
registered slot.

``make check-reorder-equiv`` proves the unit sequentially equivalent to
that of release 1.1 with eqy, and ``make check-reorder-equiv-bad`` must
find exactly entries 5 and 6 not equivalent on a copy that crosses their
selects in partition 2. The first build of release 2.0 (commit 1efa434)
registered the full one-hot select instead, 256 flops behind a 6-to-64
decode on the arrival path, which took up to 717 ps of the partitions'
550 ps output budget. The predecode follows from that build (commit
37f7f21), and the release build's flat timing puts the outputs' share at
399.3 ps at most.

5.3 Placement regions
---------------------

The units that have no one-cycle path to the partitions' pins or the
dispatch stand north of the spine. During global placement
(``flow/acl_top/regions.tcl``), the ring stop with its reset synchronizer
is held in the channel between ``u_part0`` and ``u_part1``, below the ring
pins, and the status counters with their snapshot and the ring's shadow in
the west column above the descriptor memories, so that only the shadow's
read word crosses ``u_part0``. The configuration block and the status event
registers are held in the spine's west half, because their decoded write
strobes and events reach the dispatch and the reorder buffer in the same
cycle (design review, section 5).

The placement hook removes the regions before legalisation, since the
detailed placer crashed on a region with cell padding set. The floorplan
check's region items judge each register's centre against its area. They
were seen to fail on the copy of the placed top that
``scripts/doctor_regions.py`` writes, with a status counter register in the
spine and a configuration register in its east half.

5.4 Clock tree and final stage
------------------------------

The tree stage corrects the tree builder's latency balancing where it left
gated registers far from the core clock's mean
(``flow/acl_top/gate_clocks.tcl``, runs/top-gate-clocks-2026-12-25.rst). On
the placement estimate right after the tree, a delay buffer of the balancer
whose registers all stand over 20 ps after the mean is bypassed, and a
clock gate whose registers stand over 35 ps before it gets a buffer in
front of its clock pin. In the release build it bypassed 4 delay buffers
and delayed 23 gates, and flat skew across both levels fell from 116.0 to
84.7 ps at SS.

The ring inputs' hold is repaired in the flow against 60 ps more than
sign-off asks (``acl_top.sdc``, flow only), since the ring stop's input
registers are clocked after the ring clock's mean. The top's final stage
runs the partition's slew ECO too, a setup ECO with a 40 ps margin, which
swaps the key inputs' hold buffers to LVT, and a leaf ECO that moves
registers over 25.5 um from their leaf's buffer and routes only the touched
nets in a window around them.

5.5 Wires, repair and route
---------------------------

Each reset's wire from its input buffer to its synchronizer takes a buffer
every 80 um or less, since the ring's synchronizer now lies about twice as
far from its pin as the core's. The tree stage splits each clock leaf whose
registers lie more than 30 um (Manhattan) from its buffer by their places.

Repair buffers long wires along their straight line, over the partitions
too, and the legalizer's default reach left such buffers unplaced
(DPL-0036). Detailed placement and every legalization of the tree and
global-route stages therefore reach 1,100 sites and 260 rows, which covers
the middle of a partition.

The top's synthesis and repair bar the seven AND-OR and OR-AND masters
whose inputs stand on neighbouring M1 columns (AO221x1, AO32x1, OA22x2,
OA211x2, OA222x2, AO33x2 and OA33x2), where two pin vias one column apart
break M2's end-of-line rule (runs/top-route-cause-2026-12-24.rst). The
partition's list of barred cells is unchanged.

5.6 Hand-off, own checks and first pass
---------------------------------------

The hand-off carries a late and an early Liberty model of each level at
every corner, with sign-off's derates, and the chip times setup on the late
model and hold on the early one. Its port check times both levels' models
with sign-off's constraints and fails at any port whose slack is above
sign-off's (integration notes, section 7.2).

``make handoff``, after ``make signoff``, writes what chip integration
needs of both levels into ``build/handoff/``, in under five minutes with
three jobs at a time on the databases of release 1.1: GDS, abstract LEF, a
late and an early Liberty model of each level at the slow, typical and fast
corners with the clock arrivals beside them, final netlists, SPEF, the
top's SDC of each mode, the pin order, the partition budgets and
``MANIFEST.tsv`` with every file's level, kind, corner, mode, source
database and sha256. The models carry sign-off's derates, which
``write_timing_model`` leaves out. The port check runs in a wrapper with
sign-off's constraints, at every corner and in both modes, and fails unless
every port's slack is at most sign-off's (``check/port_comparison.tsv``).
On the databases of release 1.1 the models of that release fail it in all
48 rows, by up to 357.5 ps at ``rst_n`` and 50.5 ps at the outputs, and the
models of the present scripts pass, equal to sign-off's slack within
0.01 ps at every port but ``rst_n``, which they read up to 139.9 ps lower.
``make handoff-docs`` copies the pin order and budgets into
``doc/handoff/``, and sign-off's rebuilt check compares the two.

Two own checks answer the top's surviving mutants, ``make
check-status-counters`` and ``make check-ring-unused`` (section 5.11). The
scripts of release 1.1's ECO are kept in general form in ``flow/common/``
(``eco_logic.tcl``, ``eco_place.py`` and ``eco_route.tcl``), which read the
tap table, register names, scan chains and limits from a JSON description
of each change. On release 1.1's description and database they give the
same 387 new cells, places, connections and scan chain lengths as that
release's ECO, and on two threads the same wires on all 15,292 nets.

``make first-pass-top`` builds the top up to its global route where needed
and runs the detailed router's first pass alone on it, on 3 threads by
default (``FIRST_PASS_CORES``) and in about 45 minutes, with no database
written. It then counts the markers by type, layer, area of the floorplan
and 10 um bin, and draws them over the cells' density.
``FIRST_PASS_PICTURES`` and ``FIRST_PASS_TAG`` name the pictures, so that
``FIRST_PASS_PICTURES=runs FIRST_PASS_TAG=after`` gives
``runs/top-first-pass-after.png`` and ``runs/top-density-after.png``.
``make first-pass-markers`` redoes the counts and pictures from the last
report, and ``make density-top`` draws the cells' density of any of the
top's databases (``DENSITY_ODB``, the placed one by default). Its run on
the global route of release 1.1 (runs/top-first-pass-2026-12-25.rst) is the
reference for the new layout.

5.7 What the chip depends on
----------------------------

Release 2.0 keeps what the chip's floorplan depends on. The outline stays
297.810 x 304.020 um, held by sign-off's goal on ``die_area_um2`` in the
top's limits (90,535 to 90,545 um²). The signal pins, their order and their
offsets stay those of release 1.1, held by sign-off's rebuilt check, which
compares ``doc/handoff/acl_top_pins.tsv`` with the pin order written from
the final database, and by the floorplan check's pin items. The supplies,
with the M9 and M8 straps as supply pins, and the feed points of the
assumed bump array stay as they were, held by the top's ``[power]`` feed
points in ``signoff/acl_top.toml`` and by sign-off's grid and IR checks.

The partitions keep their positions and orientations (``u_part0`` and
``u_part1`` R0, ``u_part2`` and ``u_part3`` MX), held by the floorplan
check's items "partitions: released positions" and "partitions: u_part0
and 1 R0, u_part2 and 3 MX". The channels between them stay 11.970 um,
which follows from those positions and which the item "channels between
partitions" holds to at most 12 um. The first top placement rounded the
channels to the nearest track (12.006 um), and the macro script now rounds
down. The integration notes list the same items for the chip (section 10).

5.8 Build and rebuild
---------------------

``make signoff`` in a clean clone with an empty build folder ended ``11
passed, 0 failed``, with SIGNOFF PASS for ``acl_part`` and ``acl_top`` and
every own check passing, flat timing among them
(runs/release-2.0-build-2026-12-25.rst). The build ran from commit 44eb5ab
up to the top's detailed route, and its final stage and checks ran at
commit ed82b9d, whose inputs to every earlier stage are the same, as the
stages' content digests showed. ``signoff run --release`` at commit
f423f78, which adds the record, gave SIGNOFF PASS for ``acl_part`` (30
checks) and ``acl_top`` (31 checks) with the lock and the record compared,
and ``make handoff`` wrote the 112 files of the release's views with their
manifest (integration notes, section 7).

In the first build of release 2.0 (commit 1efa434) the partition took 30
minutes, the top's detailed route 66.6 minutes and its final stage 5.6
minutes, with no leaf to mend (runs/release-2.0-2026-12-25.rst).

Release 2.0 rebuilds from commit ed82b9d. In a clean clone with an empty
build folder, ``git checkout ed82b9d`` and then ``make signoff`` build and
sign off both levels, and ``make handoff`` then writes the views of release
2.0. The release's own build did not run at one commit, as stated above.

5.9 Respin targets
------------------

The release build measured the respin's targets as follows. The final
stage and model targets are met, and the misses stay open in
``signoff/pending`` with their best figures and what limits them (section
5.11). The first build (commit 1efa434) is in
runs/release-2.0-2026-12-25.rst.

.. list-table::
   :header-rows: 1
   :widths: 31 15 24 30

   * - Figure
     - Release 1.1
     - Target
     - Release 2.0
   * - First-pass router violations, top
     - 9,046
     - at most 4,500
     - 8,295 (7,086 in the first build)
   * - Top detailed route, 12 threads
     - 81 to 86 min
     - at most 45 min, 0 at the end, no overflow
     - 79.2 min, 0, no overflow
   * - Top final stage
     - 55 min
     - at most 15 min, no whole-top router pass
     - 13.6 min, two windowed routes of 2 nets
   * - Top setup WNS, SS
     - +17.2 ps
     - at least +30 ps
     - +22.7 ps
   * - Flat setup WNS, SS, func
     - +13.9 ps
     - at least +25 ps
     - +13.7 ps
   * - Top hold WNS, FF
     - +4.2 ps
     - at least +9.6 ps
     - +6.1 ps
   * - Top hold buffers, final layout
     - 744
     - no more
     - 904
   * - Power at TT, workload, with the partitions
     - 245.6 mW
     - no more
     - 246.0 mW
   * - Model less sign-off slack, worst port of each kind
     - +49.0 ps
     - at most 0
     - +0.00 ps; most pessimistic -83.09 ps

5.10 Sign-off figures against release 1.1
-----------------------------------------

The sign-off figures of the top of release 1.1 and release 2.0, both with
the released partition, are compared below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Setup WNS, SS / TT / FF
     - +17.2 / +156.3 / +207.0 ps
     - +22.7 / +144.4 / +191.7 ps
   * - Hold WNS, SS / TT / FF
     - +10.7 / +13.1 / +4.2 ps
     - +15.8 / +11.1 / +6.1 ps
   * - Port skew (limit 47.05 ps)
     - 37.3 ps at SS
     - 32.2 ps at FF
   * - Clock slew at TT (limit 60 ps)
     - 42.8 ps
     - 39.3 ps
   * - Flat skew, SS / FF (limit 100 ps)
     - 85.1 / 64.8 ps
     - 84.7 / 64.6 ps
   * - Flat insertion delay, SS / FF (limit 595 ps)
     - 431.4 / 275.9 ps
     - 438.5 / 286.9 ps
   * - Flat setup and hold, func, SS / FF
     - +13.9 / +174.1 ps, +10.7 / +4.2 ps
     - +13.7 / +188.2 ps, +15.8 / +6.1 ps
   * - Partitions' outputs' share at the top, SS (limit 550 ps)
     - 365.4 ps
     - 399.3 ps
   * - Power at TT, workload
     - 245.6 mW
     - 246.0 mW
   * - IR drop, VDD / VSS
     - 1.29% / 1.10%
     - 1.43% / 1.41%
   * - Placed cells
     - 15,214
     - 15,568

5.11 Open items
---------------

The items below are known and not yet fixed in release 2.0.

- Release 2.0's respin targets that the release build misses, each kept in
  ``signoff/pending`` with its figure: the router's first pass at the top
  (8,295 markers, target 4,500), the top's detailed route (79.2 minutes on
  12 threads, target 45), top setup (+22.7 ps at SS, target +30) and flat
  setup (+13.7 ps, target +25), top hold at FF (+6.1 ps, target +9.6), hold
  buffers in the final layout (904, target 744) and power (246.0 mW, target
  245.6). In the first pass the scan flops' pin access and the router's
  recheck markers in the spine's east half remain, and the regions and
  write select attempts of runs/top-regions-2026-12-25.rst brought it to
  6,926 at best. Top and flat setup are both set by the key inputs, whose
  three hold buffers a bit the tree stage adds against a placement estimate
  that reads the ingress port registers 20 to 28 ps late
  (runs/top-gate-clocks-2026-12-25.rst).
- The flow repairs the ring inputs' hold against 60 ps more than sign-off
  asks (``acl_top.sdc``, flow only), because the ring stop's input
  registers are clocked after the ring clock's mean. The flow's own final
  report therefore reads -6.8 ps of hold at FF on ``ring_in_data[10]``,
  which is +53 ps against sign-off's constraint.
- The top's flow settings (``flow/acl_top/config.mk``) say the final
  stage's leaf ECO reaches 20 um, while the final stage in the Makefile
  moves registers over 25.5 um. The file is an input of every stage, so its
  comment stays as built until the next spin.
- A copy in which counter 6 lags the others by less than the 24 ring-cycle
  age bound cannot be seen at the pins, and counter 6's wrap is tested in
  the model only. Inside the status unit both are ruled out by ``make
  check-status-counters``, but the ring side's shadow is not covered.
- Scan hops between clock leaves remain where a chain must change leaf (229
  in the partition, 766 at the top) and take hold buffers. No lock-up
  latches are used.
- The top's flow still holds the partitions' budgets in a flow-only block
  of its constraints, since the partitions' views give only what their own
  paths need (integration notes, section 9.2, and
  runs/top-partition-margins-2026-12-26.rst).
- Mutant 27 is caught only in test mode, and only by the reorder buffer's
  ``done_free`` assertion. Mutant 28 of the top's draw (29 before the fold)
  survives, since it changes no output, and ``make check-literal-low``
  proves that.
- Survivor 91 of the top's draw, bit 26 of counter 6 (``key_drops``) stuck
  at 0, needs 2^26 drops, which no bench run reaches. ``make
  check-status-counters`` proves, from any state of the status unit, that
  each of the seven counters adds its registered event modulo 2^32 or
  clears on a core reset, and that the snapshot takes all seven at one edge
  or holds. A stuck-at on any counter bit breaks that proof, and ``make
  check-status-counters-bad`` shows it failing on a copy with survivor 91's
  stuck-at.
- Bits 47 to 61 of a code are ignored by every code type, and descriptor
  and action writes carry none of them (datasheet, sections 2.3 and 4.1).
  Bit 15 of ring write word 4 and bits 0 to 13 of word 5 therefore carry
  nothing that the core uses. ``make check-ring-unused`` proves on the
  top's gate netlist that their fan-out cones, with the configuration and
  partition pin registers and 32 code memory columns, reach no output, and
  that every other bit of words 2 to 5 reaches one. A mutant on any
  register in those cones changes no output, and this check answers it.
  ``make check-ring-unused-bad`` shows it failing with bit 14 of word 5, a
  code type bit, listed as unused.
- The bench drives the design's inputs through nonblocking copies, because
  Verilator 5.046 orders no logic after an input written from a class task
  (runs/top-route-2026-12-23.rst). A bench change that drives an input
  straight from a class task again would bring back a one-cycle error in
  gate-level and coverage runs.
- The top's GDS as the flow merges it holds 149 shared cells with every
  shape twice, and sign-off judges that file. The hand-off writes it again
  with each shape once (integration notes, section 7.1), while the
  partition's GDS keeps the repeats of the kit's cells and of its routing.
- The top's abstract obstructs M8 and M9 between the straps, whose gaps are
  too narrow for a chip wire, and leaves the chip only the margins of 1.52
  to 1.75 um outside the outermost straps (integration notes, section 2).

6. Release 2.1
==============

6.1 Change
----------

Release 2.1 designs spare cells into the base layers of both levels, so
that a later fix can be made in metal alone, and retries release 2.0's
setup and hold targets at the key inputs. Everything that the chip sees
stays as in release 2.0: die, pins and their order, straps and bump feed
points, partition positions and orientations, and channels, each with its
check.

- Spare groups (``flow/common/spare_cells.tcl`` and ``spare_sites.py``)
  are created in the global placement hook, after the scan stitch and
  before the supplies are connected, at the centres of the areas that hold
  the level's logic, and legalized with the other cells. Each holds 13 LVT
  cells named ``spare_<group>_<kind>_<index>``, every input on the group's
  tie-low cell and every output open. Gates, ties and tie nets are
  ``dont_touch``; flops stay free for the tree builder (integration notes,
  section 11).
- The floorplan check has three spare items on each level's final
  database (groups and cells, ties, distance from each logic cell), seen
  to fail by ``make check-spares-bad``. Tied spares are left out by name
  from the scan check, the scan shift count and the CI gate's endpoint
  report, and ``eco_apply.tcl`` stops on a swap of a spare (design review,
  section 6, T1 to T7).
- ``make handoff`` writes each level's spare table, and the overview
  pictures mark the groups.
- The partition keeps its outline and pins, and its new layout is the
  reference of ``check-part-layout`` (DEF checksum 3ef87949...), taken
  from the development build before the release build, which reproduced
  it.
- The README was cut to its summary, with the histories in this document;
  pending rows of the project's own figures use keys without a colon; the
  top's configuration comment gives the leaf ECO's 25.5 um; and the top's
  constraints keep two sentences on the partitions' flow-only margins, the
  rest moved to runs/top-partition-margins-2026-12-26.rst.

6.2 Setup and hold at the key inputs
------------------------------------

Top and flat setup are set by the key inputs, which carry three or four
hold buffers a bit. The tree stage adds them against a placement estimate
that reads the key registers' clock about 12 ps later at FF, relative to
the other registers, than sign-off does; the misread builds up on the
trunk wires of the register tree's west branch, which have doubled spacing
and, on M6 and M7, triple width, which no estimate of the flow models.
Two attempts were made at that cause, and neither is in the release:

- A final-stage ECO that took off the key inputs' surplus hold buffers on
  the flow's extraction (runs/spares-2026-12-26.rst). On release 2.0's
  layout it took off 22 buffers and routed them clean; on the spare layout
  its windowed route broke nets that cross the window's edge and crashed,
  and it was taken out.
- Estimating the clock wires as M6 in the tree stage's repair
  (runs/top-clock-model-2026-12-26.rst). It read the key registers within
  -1.2 to +6.2 ps of sign-off and cut the tree stage's hold buffers from
  866 to 812, but global route's estimate reads the same 12 ps late and its
  repair added 161 hold buffers (39 before), leaving setup at -5.3 ps
  there. It was not routed.

The targets of top setup (+30 ps), flat setup (+25 ps) and top hold at FF
(+9.6 ps) stay open with the release's figures (section 6.3). Top hold at
FF is set by a scan hop into the reorder buffer, which the final stage's
hold ECO reads below its margin and cannot mend by threshold swaps.

6.3 Figures
-----------

The release build's figures are compared below with release 2.0's and
with the targets of release 2.1 (runs/release-2.1-build-2026-12-26.rst).
The release build reproduced the development build's layouts at both
levels (runs/spares-2026-12-26.rst), so every figure but the route's time
equals that build's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0
     - Release 2.1
     - Target of 2.1
   * - spare groups, top / partition
     - 0 / 0
     - 28 / 16, every input tied
     - at least 24 / 12
   * - spare cells, share of placed cells, top / partition
     - --
     - 2.29% / 1.83%
     - 1 to 3%
   * - distance from a logic cell to a group, top / partition
     - --
     - 28.1 / 17.3 um
     - at most 30 / 20 um
   * - first-pass router violations, top
     - 8,295
     - 9,166
     - at most 8,600
   * - top detailed route, 12 threads
     - 79.2 min
     - 96.3 min, 0 at the end, no overflow
     - at most 85 min
   * - top setup WNS at SS
     - +22.7 ps
     - +26.2 ps
     - at least +30 ps
   * - flat setup WNS at SS, func
     - +13.7 ps
     - +15.6 ps
     - at least +25 ps
   * - top hold WNS at FF
     - +6.1 ps
     - +6.9 ps
     - at least +9.6 ps
   * - power at TT, workload, with the partitions
     - 246.0 mW
     - 246.25 mW
     - at most 246.5 mW
   * - flat hold WNS, SS / FF
     - +15.8 / +6.1 ps
     - +14.4 / +9.0 ps
     - 0 or better
   * - flat insertion, skew at SS
     - 438.5 ps, 84.7 ps
     - 483.4 ps, 85.7 ps
     - at most 595 ps, 100 ps
   * - port skew, worst corner; clock slew at TT
     - 32.2 ps; 39.3 ps
     - 44.4 ps at FF; 31.5 ps
     - at most 47.05 ps; 60 ps
   * - IR drop at the top, VDD / VSS
     - 1.43 / 1.41%
     - 1.48 / 1.30%
     - at most 2%
   * - hold buffers in the top's final layout
     - 904
     - 905
     - at most 744 (release 2.0's target)
   * - partition setup / hold at SS
     - +44.3 / +11.3 ps
     - +34.3 / +10.7 ps
     - 0 or better
   * - sign-off, partition / top
     - PASS / PASS
     - PASS / PASS, every own check passing
     - PASS at both levels

Release 2.1 meets the spare targets, power and every target of the
requirements, and misses the first pass, the route time, top and flat
setup and top hold at FF. The last four of the route's markers took 31.6
of its 96.3 minutes, two of its iterations on one thread.

6.4 Build and rebuild
---------------------

Release 2.1 is the build of commit 6ac44af: one ``make signoff`` in a
clean clone with an empty build folder, in one run at that commit, which
ended ``11 passed, 0 failed`` with SIGNOFF PASS for ``acl_part`` and
``acl_top`` and every own check passing, ``check-flat`` and
``check-part-layout`` among them (runs/release-2.1-build-2026-12-26.rst).
It took 2 hours 57 minutes: the partition 27 minutes, the top's detailed
route 96.3 and its final stage 21.2. Commit 90b291c adds the build's
sign-off record. ``make handoff`` then wrote the 114 files of the views
with their manifest, the port check passing on 48 rows, and ``signoff run
--release`` at commit 90b291c gave SIGNOFF PASS for ``acl_part`` (30
checks) and ``acl_top`` (31 checks) with the lock and the record
compared, each with its own ``--out``.

Release 2.1 rebuilds from commit 6ac44af. In a clean clone with an empty
build folder, ``git checkout 6ac44af`` and then ``make signoff`` build and
sign off both levels, and ``make handoff`` then writes the views.

6.5 Open items
--------------

The items below are known and not yet fixed in release 2.1.

- Release 2.1's targets that its build misses, each kept in
  ``signoff/pending``: the router's first pass at the top (9,166 markers,
  target 8,600; ``spares_first_pass``), the top's detailed route (96.3
  minutes, target 85; ``spares_route_minutes``), and top setup (+26.2 ps,
  target +30), flat setup (+15.6 ps, target +25) and top hold at FF (+6.9
  ps, target +9.6; ``spares_key_setup``), for the causes of section 6.2.
  246 of the first pass's markers lie within 0.5 um of a spare cell, most
  of them against other nets (runs/spares-2026-12-26.rst). The clock
  trunks' wide-wire rule does not set the count either: kept on the long
  trunks alone, it gave 9,060 markers, and its detailed route was slower
  than release 2.1's at every iteration (runs/top-clock-ndr-2026-12-26.rst).
- Release 2.0's respin targets stay listed as in section 5.11
  (``respin_*`` rows): first pass at most 4,500, route at most 45 minutes,
  top and flat setup, top hold, hold buffers at most 744 and power at most
  245.6 mW.
- Every other item of section 5.11 stands, except the top's configuration
  comment on the leaf ECO's reach, which release 2.1 corrected.

7. Release 2.2
==============

7.1 Change
----------

Release 2.2 mends the status copy's age after long read frames, withdraws
the budgets of ``scan_en`` and ``test_mode``, and lays out the top again
with the changed ring stop. Everything that the chip sees stays as in
release 2.1: die, pins and their order, straps and bump feed points,
partition positions and orientations, channels, and the partition's
layout (DEF checksum 3ef87949...).

- Status copy (``rtl/acl_ring.sv``): a taken read frame holds the shadow
  from its header through word 3, the last word that carries the counter.
  Release 2.1 held it through every extra word of the frame, so a minimal
  read after a long one could return a copy older than 24 ring cycles
  (31.2 ring cycles for the read one low word after a minimal read that
  followed 20 extra words). The datasheet (section 4.3) states the bound
  for every read, without the exception for a long previous frame. The own
  bench ``tests/status/acl_status_age_tb.sv`` (``make check-status-age``,
  in CI and ``make signoff``) judges 51 reads, and ``make
  check-status-age-bad`` shows it failing on a copy of the ring stop with
  the old hold (runs/status-age-2026-12-26.rst). The locked bench passes
  unchanged.
- ``scan_en`` and ``test_mode``: both levels' constraints keep sign-off's
  case analysis and the flow's setup cut, with the reason that the pins
  are static within a mode, no run times their change, and they have no
  budget. The integration notes (sections 5 and 9.2), the datasheet
  (section 11) and the generated partition budgets in ``doc/handoff`` say
  so in place of the withdrawn rows. The partition's constraints give the
  two pins the data inputs' arrivals in a group of their own, so its
  timing and its layout are release 2.1's.
- The top's final stage gains three steps:

  - ``flow/common/eco_branch.tcl`` hangs ``wire3872``, the buffer above six
    leaves of the ingress key registers at the west edge, on the short
    output net of ``clkbuf_3_0_0_clk_regs`` beside its twin ``wire3871``,
    and routes the two nets again in a window. Its old input net also ran
    110 um to another leaf, and the new layout of the top clocked those
    registers up to 53.3 ps after the registers' mean at FF, over the port
    skew limit of 47.05 ps (runs/top-branch-2026-12-26.rst).
  - ``flow/common/eco_partition_clock.tcl`` makes the two buffers above
    ``u_part3``'s clock pin one flavour faster, so that its scan inputs
    change at least 30 ps after its clock in the shift mode at FF (flat
    timing; runs/top-layout-2026-12-26.rst).
  - The slew, setup and hold ECO sessions read the extracted parasitics
    before the top's SDC (``flow/common/eco_constraints.tcl``), so that the
    port budgets count from the reference pin that sign-off uses. Read the
    other way, the sessions read the key inputs' setup at SS 29 ps above
    sign-off and their hold at FF 26 ps below it
    (runs/top-eco-order-2026-12-26.rst).

- Documents: the datasheet (section 11) and the integration notes (section
  9.2) state the top's flow-only block of partition budgets as it is, with
  one figure for its setup data check; the README marks timing figures as
  estimates; the interface description (sections 1.2, 2, 4, 4.2 and 5.3)
  and the datasheet (sections 4.1 and 4.3) close port behaviour that they
  left open.

7.2 Port skew and the key inputs
--------------------------------

The top's new layout clocked the ingress key registers at the west edge
too late for the port skew limit. Their six leaves hang on ``wire3872``,
whose input net also ran 110 um to another leaf, and the registers stood
up to 53.3 ps after the registers' mean at FF, 22 ps after the key
registers on the leaves of its twin ``wire3871``. Every buffer from the
leaves up to the tree's third level was already SLVT, so threshold swaps
could not close it. Hung on its twin's short net in the final stage, the
branch brings them to 37.9 ps at FF in the release build
(runs/top-branch-2026-12-26.rst).

The earlier key registers take setup margin from the key inputs, which
carry three or four hold buffers a bit from the tree stage. The final
stage's setup ECO now reaches them, since its session reads the key
inputs' budget from the same reference pin as sign-off
(runs/top-eco-order-2026-12-26.rst). It made their hold buffers one flavour
faster where hold at FF keeps 6 ps, and top setup at SS is +38.3 ps, where
the same layout without that change read +21.6 ps. The tree stage still
adds the buffers against an estimate of the key registers' clock, so the
top's final layout holds 1,103 hold buffers (release 2.1: 905).

7.3 Figures
-----------

The release build's figures are compared below with release 2.1's and
with release 2.1's targets (runs/release-2.2-build-2026-12-26.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.1
     - Release 2.2
     - Target of 2.1
   * - first-pass router violations, top
     - 9,166
     - 8,543
     - at most 8,600
   * - top detailed route, 12 threads
     - 96.3 min
     - 90.4 min, 0 at the end, no overflow
     - at most 85 min
   * - top setup WNS at SS
     - +26.2 ps
     - +38.3 ps
     - at least +30 ps
   * - flat setup WNS at SS, func
     - +15.6 ps
     - +21.0 ps
     - at least +25 ps
   * - top hold WNS at FF
     - +6.9 ps
     - +12.1 ps
     - at least +9.6 ps
   * - power at TT, workload, with the partitions
     - 246.25 mW
     - 246.24 mW
     - at most 246.5 mW
   * - flat hold WNS, SS / FF
     - +14.4 / +9.0 ps
     - +23.4 / +11.3 ps
     - 0 or better
   * - flat insertion, skew at SS
     - 483.4 ps, 85.7 ps
     - 450.4 ps, 91.1 ps
     - at most 595 ps, 100 ps
   * - port skew, worst corner; clock slew at TT
     - 44.4 ps at FF; 31.5 ps
     - 37.9 ps at FF; 40.5 ps
     - at most 47.05 ps; 60 ps
   * - IR drop at the top, VDD / VSS
     - 1.48 / 1.30%
     - 1.55 / 1.49%
     - at most 2%
   * - hold buffers in the top's final layout
     - 905
     - 1,103
     - at most 744 (release 2.0's target)
   * - placed cells, top
     - 15,903
     - 16,428
     - --
   * - partition setup / hold at SS
     - +34.3 / +10.7 ps
     - +34.3 / +10.7 ps (release 2.1's layout)
     - 0 or better
   * - sign-off, partition / top
     - PASS / PASS
     - PASS / PASS, every own check passing
     - PASS at both levels

Release 2.2 meets every target of the requirements and release 2.1's
targets of first pass, top setup, top hold and power. It misses the
route's time and flat setup. The route took 90.4 minutes while another
build of the top used the machine for about 50 of them; the same route,
with the same markers, took 85.2 minutes in the build of commit 39cddfe. Flat setup at SS
is set by the key input ``key_data[27]``, whose budget in flat timing
counts from the mean clock of both levels' registers, later at SS than the
top's own mean (370.8 ps against 387.4 to 398.0 ps at the partitions).
The earliest change at a partition's scan inputs in the shift mode at FF
is 30.2 ps after its clock, against at least 30 ps (``u_part3``).

7.4 Build and rebuild
---------------------

Release 2.2 is the build of commit 2214bf2, made in a clean clone with an
empty build folder (runs/release-2.2-build-2026-12-26.rst). It ran as two
invocations of ``make signoff``. The first, at commit 28ad713, built both
levels through the top's detailed route, and was stopped as the top's
final stage began. The second, at commit 2214bf2, whose changes since
28ad713 are the final stage's and ``runs/``, found every earlier stage up
to date by its digest of inputs and command, ran the final stage, the
views and every check, and ended ``12 passed, 0 failed`` with SIGNOFF PASS
for ``acl_part`` and ``acl_top``. Commit f186b92 adds the build's sign-off
record. ``make handoff`` then wrote the 114 files of the views with their
manifest, the port check passing on 48 rows, and ``signoff run
--release`` at commit ed97354, which adds the pending list with release
2.2's figures, gave SIGNOFF PASS for ``acl_part`` (30 checks) and ``acl_top`` (31
checks) with the lock and the record compared, each with its own
``--out``.

Release 2.2 rebuilds from commit 2214bf2: in a clean clone with an empty
build folder, ``git checkout 2214bf2``, ``make signoff`` and then ``make
handoff``. That single run at 2214bf2 was not made. The release build's
two invocations stand for it, since every stage that the first one ran has
the same inputs and command at both commits, as the second one's digests
showed. The scripts of earlier ECOs stay in ``flow/common/`` as section 5.6
says; release 2.2's layout needs none of them beyond the final stage's.

7.5 Open items
--------------

The items below are known and not yet fixed in release 2.2.

- Release 2.1's targets that release 2.2 misses, kept in
  ``signoff/pending`` with release 2.2's figures: the top's detailed route
  (90.4 minutes on a shared machine, 85.2 in the build of commit 39cddfe,
  target 85;
  ``spares_route_minutes``) and flat setup (+21.0 ps, target +25;
  ``spares_key_setup``).
- Release 2.0's respin targets that release 2.2 misses stay listed
  (``respin_*`` rows, with release 2.2's figures): first pass at most 4,500
  (8,543), route at most 45 minutes, flat setup at least +25 ps (+21.0),
  hold buffers at most 744 (1,103) and power at most 245.6 mW (246.24).
  Top setup and top hold at FF now meet them, and their rows are gone, as
  is release 2.1's first-pass row.
- The partition's final-stage ECO sessions still read their SDC before
  the parasitics, so their port budgets count from a reference pin chosen
  without wires. The partition signs off with release 2.1's layout, and
  changing its scripts would lay out both levels again.
- The final stage's clock branch move and partition clock swaps name their
  buffers. A new tree names them anew, and the moves must then be chosen
  again from sign-off's port skew and flat timing.
- The earliest change at ``u_part3``'s scan inputs in the shift mode at FF
  leaves 0.2 ps above its 30 ps budget.
- Every other item of section 5.11 stands.

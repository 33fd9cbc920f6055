==========================================
First full pass of 2026-12-22
==========================================

The runs below took the partition through detailed routing to GDS and
sign-off on the floorplan with wider memory channels and the memory clock
buffers (commits e452154 and 4529118), and the top through its clock tree
and into detailed routing. All ran on 6 threads from placement on, 8 for
placement, with ``make final-part`` and ``make final-top``.

Partition, run A: 9 um channels
===============================

Placement, the clock tree and global routing came out as planned. The tree
hangs each memory's buffer at the level whose arrival lies 15 to 65 ps
ahead of the flops' mean, and settled in four rounds::

    cts_repair: round 4 u_bank_f0.u_codes_hi.u_macro level 7 of 8, clock 236.6 ps (pin 236.6) against flop mean 267.3 ps, kept
    cts_repair: round 4 u_bank_f0.u_codes_lo.u_macro level 5 of 8, clock 242.2 ps (pin 242.2) against flop mean 267.3 ps, kept

Repair after the tree inserted 1,403 hold buffers (1,700 before the memory
buffers were fed through taps). Global routing ended without overflow, and
repair after it mended 39 slew violations and 23 hold endpoints. The
detailed route took 85 minutes: 5,091 violations after its first pass, 34
after its fourth, then four that no later pass cleared::

    violation type: Metal Spacing
        srcs: inst:u_bank_f0.u_codes_lo.u_macro net:u_bank_f0.data_high\[0\]
        bbox = (10.0980, 92.6880) - (10.1220, 92.7360) on Layer M4

The two memory rows abutted, and the upper memory's lowest pin lies on its
lower edge, against the lower memory's M4 obstruction (design review, B8).
The final report read each corner with its own SPEF::

    slow  setup WNS    34.1 ps  TNS       0.0 ps  hold WNS     8.8 ps  TNS       0.0 ps
    fast  setup WNS   358.0 ps  TNS       0.0 ps  hold WNS     9.3 ps  TNS       0.0 ps

Sign-off (``signoff run signoff/acl_part.toml -j 3``, on a copy of this
layout) ended SIGNOFF FAIL with 20 checks passed, among them slack at every
corner and mode, gatesim, drc (no marker beyond the stock rules), lvs, ir
and power. It failed on:

- routing: the four M4 spacing violations above;
- electrical, port_buffers: ``scan_out[0]`` to ``scan_out[3]`` met logic with
  no buffer, since the chains are stitched after the flow buffers its ports;
- structure, unread_input: ``test_mode``, which nothing in the partition
  reads;
- rows of signoff/pending that nothing failed under any more.

Its mutants check passed with 26 of 30 caught; survivors 0, 7, 19 and 27
were then given tests of their own (commit 6ff1b5b).

Fixes for run B: the memory rows stand 0.48 um apart, the stitch puts a
buffer at each scan output, and ``test_mode`` is listed under ``[[allow]]``
with its reason (commit a9a5056).

Top, first routing attempt
==========================

The top's tree, on views written from the partition's clock tree database,
drew 3,011 hold endpoints within the 15 ps margin, and repair stopped at the
default cap of new buffers::

    [INFO RSZ-0032] Inserted 4689 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

With the cap raised to 60% (``flow/acl_top/cts_hold.tcl``), repair inserted
5,629 hold buffers and met hold at both corners. Detailed routing then
stopped at the action memory::

    [ERROR DRT-0255] Maze Route cannot find path of net action_read_data\[3\] in worker of routeBox ( 255360 71820 ) ( 259350 75810 ).

The top put its memories onto the row grid upward (0.27 um), off the M4
track pitch (0.048 um) that their pins follow (design review, B9). With the
memories on the track pitch, the second attempt routed past that point, but
its first pass had not ended after 35 minutes, with 8,254 violations at 90%
of it. A count of cell area in 10 um bins after global routing put parts of
the spine at 94%::

    x    y    cells  area (um2 of 100)
    170  150  531    94.4
    180  140  556    94.3
    30   150  557    91.1

The run was stopped. The top now places at a density of 0.45 in place of the
platform's 0.60 and repairs hold to a margin of 8 ps (``flow/acl_top/config.mk``).

Partition, run B: rows apart, scan outputs buffered
===================================================

Run B (commit a9a5056) repeated the flow from global placement. Repair
after the tree inserted 1,370 hold buffers. The detailed route left five M5
spacing violations between pins on the south edge and the supply straps one
track away, for example::

    violation type: Metal Spacing
        srcs: net:cfg_addr[2] net:VSS
        bbox = (35.2080, 0.2750) - (35.2560, 0.3120) on Layer M5

The router cleared the last of them late, after 87 minutes in all, and
ended with no violation. The final report read::

    slow  setup WNS    41.8 ps  TNS       0.0 ps  hold WNS    13.9 ps  TNS       0.0 ps
    fast  setup WNS   352.1 ps  TNS       0.0 ps  hold WNS    11.3 ps  TNS       0.0 ps

Sign-off (``signoff run signoff/acl_part.toml``, with ``--record``) passed
26 checks, among them routing, lvs, drc, slack at every corner and mode,
electrical, gatesim and mutants (30 of 30). Coverage failed: the
line-coverage build of ``test=core_reset`` stops at the first test-mode reset
pulse that the bench gained for mutant 27::

    BENCH FAIL no credit on edge 6 after the core reset's release (at 15148.218 ns)

The bench run and the gate-level runs of the same test pass, and the
coverage build fails alike with three seeds, so an evaluation-order race
between the pulse and the bench's credit check is suspected. It stands in
signoff/pending for both levels, and a second run ended SIGNOFF OPEN. The
own checks passed on the final layout: SLVT share 0.4%, the floorplan check
(24 items, channels 9.018, 8.930, 8.876 and 8.930 um) and the scan shift
through all four chains of the final netlist.

Top, third attempt
==================

The third attempt ran on views written from run A, since run B's were not
yet out; the two layouts have the same outline and pins. Global routing
ended without overflow, and the densest 10 um bin of the spine held 84%. The
tree hung each partition's clock pin about 195 ps ahead of the top's flops,
the partitions' own insertion delay::

    cts_repair: round 10 u_part0 level 10 of 11, clock 423.4 ps (pin 229.4) against flop mean 423.6 ps, kept
    cts_repair: round 10 u_action.u_macro level 7 of 12, clock 374.9 ps (pin 374.9) against flop mean 423.6 ps, kept

Repair inserted 3,284 hold buffers (5,629 at the old density and margin)::

    after repair slow  setup WNS     6.2 ps  TNS       0.0 ps  hold WNS    10.9 ps  TNS       0.0 ps
    after repair fast  setup WNS   183.9 ps  TNS       0.0 ps  hold WNS     8.0 ps  TNS       0.0 ps

The first pass of the detailed route took 38 minutes on 6 threads and left
9,229 violations, most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       38    230      0    491      0    188      0     57
    Short                0    763     30    314      3    104      6     39
    eolKeepOut           0   3396      0    289      0    240      0     18

A route to its end did not fit the time left, so the route was run again
from global routing with ``DETAILED_ROUTE_END_ITERATION=0`` (one pass, on 12
threads, outside the stage runner), and the finish followed. The GDS merge
first stopped on the partition's empty cell; the top's settings now name the
partition's GDS (``ADDITIONAL_GDS``). The final report read::

    slow  setup WNS    25.7 ps  TNS       0.0 ps  hold WNS     4.1 ps  TNS       0.0 ps
    fast  setup WNS   203.9 ps  TNS       0.0 ps  hold WNS    -8.0 ps  TNS     -29.0 ps

Sign-off of the top (``signoff run signoff/acl_top.toml -j 14``) on this
layout, with partition run B's GDS and views, ended SIGNOFF FAIL. Among
the checks that passed are equiv, structure, sdc, constrained, macros,
bench and mutants; levels stays open on the partition's OPEN run, and
record waits for a complete route. The failures, each in signoff/pending:

- routing (34 of 38 items), lvs (315 shorts) and drc (16 of 19 items in
  186 of 930 windows, M4.S.2 86 markers first), from the cut route;
- slack: hold -8.0 ps at FF and -1.8 ps at TT, 13 endpoints;
- crossings: the top has no ``[[crossing]]`` entries yet (277 crossings);
- gatesim: every run on the final netlist fails at the first ring frame, a
  word forwarded one ring cycle off, while equivalence with the synthesized
  netlist passes and its runs pass;
- power and ir, which need that workload on the final netlist;
- clocks: port skew at ``res_valid`` (50.4 ps, at most 47.05) and the ring
  reset synchronizer's clock slew (157.2 ps at TT).

Flat timing across both levels (``make check-flat``, the top above with
partition run B's netlist and SPEF in each instance) ran for the first time::

    slow: FLAT slack setup_wns 25.7 setup_tns 0.0 hold_wns -13.3 hold_tns -49.7
    slow: FLAT clock pins 10554 unclocked 0 insertion 435.3 skew 112.3
    fast: FLAT slack setup_wns 220.9 setup_tns 0.0 hold_wns -19.9 hold_tns -225.8
    fast: FLAT clock pins 10554 unclocked 0 insertion 286.1 skew 87.0

Insertion is within 595 ps. Skew at the slow corner runs from the fourth
descriptor memory (295.0 ps) to the result registers (407.2 ps). The
partitions' late budgets are met in all four instances (inputs at most
291 ps after the mean clock, outputs' share at most 105 ps), and the early
ones are not: inputs change as early as -7.1 ps (budget 30 ps), which the top's
8 ps hold margin does not cover. The first run judged the scan ports against
the func budgets; they are now left to the shift mode.

Not run or not checked
======================

- The top's detailed route to its end, and sign-off on such a layout.
- The top's IR drop with each partition's own power, for the failing
  workload on the final netlist.
- ``make signoff`` from a clean checkout: its stages ran one by one here.
- Flat timing of the shift mode.

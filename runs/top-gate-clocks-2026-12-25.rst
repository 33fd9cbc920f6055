Top clock tree: the balancer's delay buffers and early clock gates
===================================================================

The first build of release 2.0 (commit 1efa434) missed the 100 ps bound on
the core clock's skew across both levels: 116.0 ps at SS in flat timing,
from ``u_ingress.g_entry[9].key[15]`` (328.1 ps) to
``u_reorder.g_entry[51].result[8]`` (444.0 ps). This record gives the
cause, the estimate that the flow can judge it on, and the tree step of
commit 1a90528 (``flow/acl_top/gate_clocks.tcl``) that answers it.

Cause
-----

The flat session of that build (``scripts/flat_timing.tcl`` with each
register's mean arrival written out, the slow corner, func mode) put the
reorder entries' gated registers from -35.1 to +76.7 ps about the top's
register mean of 367.3 ps. The late ones are whole gated groups: the twelve
result registers of entries 51 and 18 at 443 to 444 ps, the tag registers
of entries 59, 33, 0, 48, 27, 63, 47 and 2 at 428 to 434 ps. Their clock
path, expanded at SS::

    clk (in) / wire4291 / wire4290 / clkbuf_0_clk / delaybuf_32_clk /
    delaybuf_33_clk / clkbuf_1_1_0_clk / clkbuf_2_3_0_clk /
    delaybuf_8_clk / delaybuf_7_clk / delaybuf_6_clk / clkbuf_leaf_13_clk /
    delaybuf_2_clk / u_reorder.g_entry[51].u_result_gate.u_icg /
    clkbuf_0_..result_clk / clkbuf_1_0__f_..result_clk

The tree builder treats each clock gate's clock pin as a sink, and its
latency balancer pads the gates' branch with delay buffers from its own
estimate of the trees under the gates. Entry 51's gate hangs behind four
delay buffers (``delaybuf_8``, ``7``, ``6`` and ``2``, 23 to 39 ps each)
that the gate of entry 47, at the same place in the array, does not have
(its clock pin is at 260 ps, against 367 ps for entry 51).

The estimate
------------

The same registers' arrivals on the placement estimate of that build's
tree database (``4_cts.odb``; clock wires as M5, the slow corner) agree
with the extraction with a correlation of 0.92 over the top's 4,070
registers under ``clk``. The late reorder groups read +77.3 ps on the
estimate against +76.7 ps extracted. The estimate reads the ungated
registers at the west end of long tree wires later than the extraction
does, by up to 28 ps (``u_ingress.held_key`` +46.8 against +26.2 ps). The
global route's estimate of the same database (the flow's global route
redone in a probe session) agreed no better (0.93), and read those
registers later still.

The step
--------

Right after the tree, before the memories and partitions are hung on it,
``gate_clocks.tcl`` works in rounds on the placement estimate against the
mean of all registers under each clock root:

- a delay buffer of the balancer whose registers all stand more than
  ``GATE_CLOCK_LATE`` (20 ps) after the mean is bypassed, its loads moved
  to its input net; one buffer of a chain a round, the uppermost;
- a clock gate whose registers' mean stands more than ``GATE_CLOCK_EARLY``
  (35 ps) before the mean gets a buffer of the tree's cell beside it, in
  front of its clock pin.

A first form moved a late gate's clock pin up the tree instead. Run on the
tree database of commit 285d77c, it took the leaf buffer beside the gates
away and left long wires from the upper buffers, and the gates' registers
came out up to 6 ps later after the first round (``g_entry[2]``'s tag
gate from +49.0 to +55.3 ps); after six rounds and 123 moves the latest
gate still stood 37.3 ps after the mean. That form was not committed.

On the tree of the same placement (the design of commit 37f7f21 and later)
the committed step bypassed ``delaybuf_4``, ``delaybuf_10``, ``delaybuf_13``
and ``delaybuf_2`` (564 registers) in one round and put 23 buffers in front
of early result gates. Its own summary, before hold repair::

    gate_clocks: before clk: 3878 registers, mean 438.2 ps, from 362.0 to 495.5 ps (76.3 before, 57.2 after the mean)
    gate_clocks: 4 delay buffers bypassed, 23 buffers added in front of clock gates
    gate_clocks: after clk: 3878 registers, mean 436.9 ps, from 389.2 to 495.5 ps (47.7 before, 58.5 after the mean)

On the tree stage's output (after hold repair), the estimate by group,
against the registers' mean:

=================================  ==================  ==================
Group                              Without the step    With the step
=================================  ==================  ==================
``u_reorder.g_entry[].tag``        -22.3 to +50.5 ps   -21.1 to +32.9 ps
``u_reorder.g_entry[].result``     -77.2 to +40.5 ps   -34.6 to +30.4 ps
``u_ingress.held_key``             +26.3 to +60.2 ps   +27.6 to +61.5 ps
``u_reorder.head``                 -43.6 to -38.5 ps   -42.3 to -37.3 ps
All registers under ``clk``        137.4 ps span       105.0 ps span
=================================  ==================  ==================

The latest registers are now the ingress port registers, which the
estimate reads about 20 ps later than the extraction. At global route the
top read setup +1.2 ps at SS and hold +12.0 ps at FF after repair, with
no overflow, as without the step.

Through the route
-----------------

The tree of commit 1a90528 was routed and finished in a development
folder that took the partition and the top's placement from the build of
commit 8997260, whose placement stage is the same. A build of commit
1a90528 from an empty folder, started beside it, gave the same tree
summary and the same 8,295 markers after the router's first pass; it was
stopped after its route, once the development build had shown the
final stage's misses below. The route took seven iterations (8,295,
1,508, 1,122, 45, 2, 2 and 0 violations), 105 minutes on 8 threads beside
the other build.

Flat timing of both levels (``make check-flat``) on that layout, against
the first build of release 2.0:

=====================================  ==================  ==================
Figure, slow corner, func mode         Build of 1efa434    Build of 1a90528
=====================================  ==================  ==================
Skew across the hierarchy              116.0 ps            84.7 ps
Skew across the hierarchy, FF          68.1 ps             64.6 ps
Insertion delay                        474.9 ps            438.5 ps
Top registers' clock arrival           328.1 to 444.0 ps   330.5 to 408.3 ps
Outputs' share at the top, worst       717.1 ps            425.1 ps
Setup WNS                              +0.6 ps             -10.1 ps
Hold WNS, SS / FF                      -10.5 / -7.5 ps     +15.8 / +6.1 ps
Pins over the slew limit               0                   3
=====================================  ==================  ==================

The skew bound and the outputs' budget hold (the latter from the
predecoded write select), and hold at the ring inputs holds with the
flow's 60 ps margin. Two misses were left, both in the final stage's
reach:

- setup at ``u_ingress.port_key[8]``, -10.1 ps, from ``key_data[8]``
  through three hold buffers (HB4xp67, 104 to 134 ps each at SS), which
  the tree stage added against the placement estimate that reads these
  registers late. Extracted, the same path kept +70.4 ps of hold at FF.
  The final report of the flow read it at -0.2 ps, and the setup ECO's
  session, whose margin was 15 ps, at +16.7 ps or more, so the ECO left
  it alone;
- slew at the scan input of ``u_reorder.g_entry[31].result[1]`` and at
  ``_11708_/B1``, 333.8 and 336.5 ps (limit 320), both on the QN net of
  ``u_reorder.g_entry[31].result[6]`` (SDFHx1).

Commit 439aa20 runs the partition's slew ECO (drivers over 305 ps at SS)
in the top's final stage too, and widens the top's setup ECO margin to
40 ps. On the same routed database the slew ECO swapped two drivers
(that register to SLVT, 333.7 to 287.3 ps, and a hold buffer to LVT), and
the setup ECO 144 cells on the worst paths of 24 endpoints, among them
the key inputs' hold buffers to LVT with hold at FF kept at 35.0 ps or
more. The final report then read setup +23.9 ps at SS, and flat timing
passed::

    slow: setup WNS 14.0 ps TNS 0.0 ps, hold WNS 15.8 ps TNS 0.0 ps
    slow: 0 pins over their slew limit, worst slack 0.0 ps at none
    slow: 10683 clock pins, insertion 438.5 ps (at most 595), skew 84.7 ps (at most 100)
    fast: setup WNS 187.9 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps
    fast: 10683 clock pins, insertion 286.9 ps (at most 595), skew 64.6 ps (at most 100)
    flat timing: PASS

The cause of the key inputs' hold buffers stays in the tree stage: its
hold repair judges the input ports against the placement estimate, which
reads the ingress port registers 20 to 28 ps later than the extraction.
The swaps recover the setup, but the three buffers a key bit remain.

=====================================================
End-to-end builds from a clean checkout, 2026-12-23
=====================================================

The build machine was replaced before these runs, so no earlier result was
left. Each build below ran in a clean clone of main with an empty build
folder (a link to a folder of its own), in an environment with only PATH,
HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE set.

First build: commit 616e32f
===========================

``make abstract-part`` and then ``make signoff`` ran in one clone of commit
616e32f; the second found every partition stage up to date and built the
top. Stage times, in minutes::

    partition  synth 0.8  floorplan 0.9  gpl 1.3  place 0.8  cts 0.7  grt 1.7  route 46.3  final 1.4  abstract 0.6
    top        synth 0.4  floorplan 1.0  gpl 1.9  place 0.8  cts 1.1  grt 1.5  route 71.3  final 5.4

Both levels went from RTL to GDS in 2 h 17 min. The partition rebuilt to
run B's layout: its router passes left 4,439, 808, 755, 25 and 6
violations, and 0 after the 27th, as in run B, and its final report and
sign-off gave run B's figures (setup +41.8 / +261.5 / +352.1 ps, hold +14.0
/ +15.6 / +11.3 ps, SIGNOFF PASS in 6.6 minutes).

The top (its sixth layout) is the first routed with the tree's memory window
of commit dbdcd61 and the flow-only port margins of commits f745567 and
b4f67ca. The tree took 2,537 hold buffers and global routing 168 more, with
no overflow (6.94% of capacity, 271,173 um). The detailed router left
7,937, 1,784, 1,420, 52, 2 and then 0 violations in 71.3 minutes on 12
threads; the fifth layout's route had taken 199.6 minutes on the earlier
machine. Extracted, the memories came 57.5 to 46.4 ps before the flop mean;
the clock ECO's 20 swaps brought them to 32.9 to 12.1 ps before it, and the
hold ECO made 14 swaps.

Sign-off of the top ended SIGNOFF FAIL with 28 checks passed, on one item::

    FAIL  clocks       14 of 16 items passed, 190 s
            fail slew/func/TT: 63.612 ps (at most 60), u_dispatch.req_slot[4]$_DFF_P_/CLK; 4 of 4074 pins over

Setup +22.6 / +168.2 / +232.4 ps and hold +6.4 / +9.9 / +7.6 ps (SS / TT /
FF), TNS 0; router 0; DRC 0 beyond the stock rules; LVS clean; IR drop
1.46%; power 245.7 mW at TT; port skew 46.61 ps (limit 47.05).

``make check-flat`` on that layout met setup (+22.6 / +221.0 ps), hold (+6.4
/ +8.4 ps), slew, insertion (453.8 ps at SS) and skew (94.2 ps at SS, 75.1 at
FF; the fifth layout had 103.9), and missed the partitions' budgets::

    FAIL: slow: u_part0 input arrives 417.3 ps after the mean clock, budget 400
    FAIL: fast: u_part0 input changes 22.4 ps after the mean clock, budget 30
    FAIL: fast: u_part2 outputs need hold to -10.2 ps, budget -30

(three of eleven lines; every instance missed at least two). In this first
``make signoff`` each of the own checks after the flat one was not run,
since scripts/ci_steps.py stops a group at its first failure and all eight
stood in one group. Commit 2ebd1b1 gives each its own group; ``make
signoff`` at that commit, in the same clone, found every stage up to date
and ran all ten: both sign-offs as before, scan shift 4 of 4 chains in the
partition and 20 of 20 at the top, SLVT 0.4% and 1.3%, floorplan 24 and 30
items passed, four-state 9 passed; flat timing failed as above.

The clock slew
--------------

The four pins over 60 ps are registers of one gated leaf: the leaf
``clknet_3_3__leaf_u_dispatch.request_clk`` held 13 registers from x = 25 to
142 um, the request registers of a west and an east partition with the
south-west partition between them, and its neighbour held 10 over 92 um.
At SS in the flow's extraction the far registers had 71.1 and 64.4 ps; the
placement estimate right after the tree already read 74.6 ps. A scratch
swap of both leaf buffers to SLVT gave 67.7 ps, since the wire dominates,
and the resizer's ``repair_clock_nets`` with a 100 um limit found the trunk's long
wires and not this leaf. ``flow/acl_top/clock_leaves.tcl`` (commit eda1d17)
splits such leaves right after the tree; on this layout's tree it moved 3
of 12 and 3 of 9 registers to new buffers at x = 141 um, and the worst
estimated register clock slew went from 74.6 to 52.9 ps.

The budgets
-----------

The latest input, ``u_part0/req_start[9]``, comes from a dispatch register
through three HB4xp67 hold buffers, 354 ps of the path at SS; the view's
setup arc left that pin 386 ps of slack, so the flow's wider setup
uncertainty at the partitions' clock pins could not hold it to the budget.
The earliest inputs (``req_valid``, ``rst_n``) had 8 to 14 ps of hold slack
at FF in the flow with its 43 ps, and the outputs' hold came 10 to 25 ps
short of the budget with the early arcs at 70%. Commit eda1d17 takes the hold
uncertainty to 55 ps, the early arcs to 50%, and adds a data check from each
partition's clock pin to each of its inputs but the scan ports, which read
-26.8 ps at ``u_part0/req_start[9]`` on this layout (10 ps inside the
budget), so that repair weighs the late budget too.

Second build: commit eda1d17
============================

``git pull`` to commit eda1d17 in the same clone and ``make signoff
SIGNOFF_ARGS=--record`` found every partition stage up to date (their
inputs had not changed) and rebuilt the top from synthesis (its seventh
layout), since its constraints had. Top stage times, in minutes::

    top        synth 0.4  floorplan 1.0  gpl 1.9  place 0.9  cts 1.2  grt 1.4  route 66.0  final 4.8

The leaf split moved 3 of 12 and 3 of 9 registers of the two dispatch leaves
to new buffers. The tree took 2,614 hold buffers and global routing 63
more, with no overflow (6.95%, 271,662 um). The router left 7,636, 1,701,
1,508, 51, 2 and then 0 violations. The clock ECO made 16 swaps (memories
35.1 to 22.5 ps before the flop mean), the hold ECO 28. The flow's own final
report, with its wider margins at the partitions' pins, read hold -13.9 ps
at FF on ``u_part0/scan_in[0]`` and other scan inputs of the partitions,
where the hold ECO had no slower flavour left; sign-off and flat timing
judge those paths without the flow's margins.

``make signoff`` ended ``10 passed, 0 failed``::

    SIGNOFF PASS acl_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS acl_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

===================================  ==========================  ==========================
Item (SS / TT / FF)                  Partition                   Top, seventh layout
===================================  ==========================  ==========================
Setup WNS, func                      +41.8 / +261.5 / +352.1 ps  +22.4 / +154.7 / +222.1 ps
Hold WNS, func                       +14.0 / +15.6 / +11.3 ps    +16.0 / +12.3 / +8.6 ps
TNS                                  0                           0
Router violations, DRC, LVS          0, 0, clean                 0, 0, clean
Clock skew among registers           30.0 ps                     81.7 ps
Worst register clock slew            26.4 ps                     48.6 ps (was 63.6)
Port skew (limit 47.05 ps)           17.4 ps                     46.96 ps
IR drop                              0.26%                       1.44%
Power at TT                          53.1 mW                     245.7 mW
===================================  ==========================  ==========================

DRC is the count beyond the stock rules (162,038 stock markers at the top).
The top's port skew passes by 0.09 ps, the thinnest margin of the run.

``make check-flat``::

    slow: setup WNS 22.4 ps TNS 0.0 ps, hold WNS 16.0 ps TNS 0.0 ps
    slow: 10554 clock pins, insertion 455.1 ps (at most 595), skew 93.1 ps (at most 100)
    fast: setup WNS 236.3 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps
    fast: 10554 clock pins, insertion 297.0 ps (at most 595), skew 74.7 ps (at most 100)
    flat timing: PASS

Every instance met its budgets: inputs at most 368.7 ps after the mean
clock at SS (400) and at least 44.5 ps after it at FF (30), outputs' share
at most 358.9 ps (400), and outputs needed until at most 53.6 ps before the
mean at FF (-30). Scan shift passed 4 of 4 chains in the partition and 20 of
20 at the top, SLVT 0.4% and 1.4%, floorplan 24 and 30 items, four-state 9.

Routing time
============

The top's first pass of the detailed route left about 8,000 violations on
every attempt, most of them M2 end-of-line keep-outs in the spine's east
half. Three trials on this machine, from the top's global route with timing
views written from the partition's tree stage, ran that pass alone on 3 or
4 threads, the last two with one change to the floorplan each (-- is a
figure not read):

================================================  ============  ===========  ==========================
Trial                                             First pass    M2 EOL       Wire after the pass (um)
================================================  ============  ===========  ==========================
as built (spine 30 um, east column 46 um)         8,320         3,117        233,777
spine 35 um                                       8,029         --           --
east column 70 um, action memory 30 um away       7,562         3,090        213,564
================================================  ============  ===========  ==========================

The second pass of the 35 um trial left 1,976 violations, 1,541 of them in
the spine (y = 140 to 180 um) and 1,132 at x = 220 to 260 um, between the
east partitions' response pins and the action memory. Neither change cut
the M2 keep-outs, and the route takes 71 minutes on 12 threads on this
machine, so the floorplan stays as it is.

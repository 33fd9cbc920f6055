Spare cell groups: development build
====================================

Release 2.1 puts spare cell groups into the base layers of both levels
(integration notes, section 11). This record gives the development build
that placed them for the first time, in a clean clone with an empty build
folder: the partition at commit 68795e1, whose stage inputs are release
2.1's, and the top from commit 0b26ee5 up to its detailed route, with its
final stage at commit 508d08a. The partition's layout from this build is
the reference of ``check-part-layout`` (DEF checksum 3ef87949...a4a0e). It
is not a release build: release 2.1 is still to be built at one commit.

Placement of the groups
-----------------------

``flow/common/spare_cells.tcl`` runs in the global-placement hook after the
scan stitch and before the supplies are connected. It writes the placement
for ``flow/common/spare_sites.py``, which takes the logic cells' centroid in
each bin of a grid over the core (4 um bins in the partition, 6 um at the
top), moves a centroid that falls on a macro or outside the rows to the
nearest legal site, and picks centres greedily until every logic cell lies
within ``SPARE_RADIUS`` of one (17 um and 27 um, 3 um inside the limits).
Each group then takes the emptiest site within 1 um of its centre, in four
rows of about 2.0 x 1.08 um, so that a group also fits the 4 um channels
beside the action memory.

Two faults were found on the way, each on a copy of release 2.0's global
placement before the build:

- The first layout of a group in two rows, 4 um wide, found no site near
  the logic in the channel between ``u_part1`` and the action memory
  (156 logic cells left uncovered); four rows fit.
- ``global_connect`` passes over ``dont_touch`` cells, so the gates of the
  first version kept unconnected supply pins, which the CI gate reported
  (352 pins in the partition). The spares now get their supplies before
  they are marked.

The groups on the final databases, from the floorplan check
(``check-floorplan-part`` and ``check-floorplan-top`` with
``CHECK_STAGE=6_final``):

=================================================  =================  =================
Figure                                             Top                Partition
=================================================  =================  =================
groups (at least 24 / 12)                          28                 16
spare cells, share of placed cells (1 to 3%)       364, 2.29% of      208, 1.83% of
                                                   15,903             11,382
inputs on their tie                                812 of 812         464 of 464
greatest distance from a logic cell (30 / 20 um)   28.1 um            17.3 um
=================================================  =================  =================

The pictures mark the groups (``flow/common/overview_shapes.py`` and
``overview_picture.py`` on this build's final databases):
``runs/spares-top-2026-12-26.png`` and ``runs/spares-part-2026-12-26.png``.

Checks with spares
------------------

The partition's sign-off on its final layout (``signoff run`` with its own
``--out``, before the hand-off views were written) passed 29 checks, the
structure and equivalence checks among them with no entry for the spares;
only ``rebuilt`` failed, for want of the views. Its pin order equals
``doc/handoff/acl_part_pins.tsv``. Setup +34.3 ps at SS and hold +10.7 ps,
power 53.06 mW, 8,084 timed endpoints.

On the placed partition the CI gate reported no fault, leaving out 32 tied
spare flops' unclocked pins by name; with one spare flop's ``SE`` off its
tie it failed on that flop's ``CLK`` and ``SE``. ``check-spares-bad`` saw
the spare items fail on a copy without group 14 (15 of 16 groups, a logic
cell 33.1 um from a group) and on a copy with ``spare_0_nand_0/A`` untied.
The scan shift simulation passed on all four chains with the 32 tied spare
flops left out of the count.

Sign-off of the whole build
---------------------------

``make signoff`` in the build's folder, after the final stage, with the
partition budgets renewed from this build's layout (``doc/handoff``; the
partition's clock pin to register mean is 206.2 ps at SS, was 205.1 ps):

=====================================  ==========================  ==========================
Figure                                 Release 2.0                 Development build
=====================================  ==========================  ==========================
sign-off, partition / top              PASS 30 / PASS 31 checks    PASS 30 / PASS 31 checks
own checks                             all pass                    all pass, ``check-flat``
                                                                   and the partition layout
                                                                   among them
top setup WNS, SS / TT / FF            +22.7 / +144.4 / +191.7 ps  +26.2 / +152.4 / +200.7 ps
top hold WNS, SS / TT / FF             +15.8 / +11.1 / +6.1 ps     +4.4 / +8.7 / +6.9 ps
flat setup, SS / FF (func)             +13.7 / +188.2 ps           +15.6 / +183.9 ps
flat hold, SS / FF                     +15.8 / +6.1 ps             +14.4 / +9.0 ps
flat insertion, SS / FF                438.5 / 286.9 ps            483.4 / 321.7 ps
flat skew, SS / FF                     84.7 / 64.6 ps              85.7 / 73.9 ps
port skew, worst corner (47.05 ps)     32.2 ps                     44.4 ps at FF
clock slew at TT (60 ps)               39.3 ps                     31.5 ps
power at TT, workload                  246.0 mW                    246.25 mW
IR drop VDD / VSS                      1.43 / 1.41%                1.48 / 1.30%
hold buffers, top                      904                         905
partition setup / hold at SS           +44.3 / +11.3 ps            +34.3 / +10.7 ps
=====================================  ==========================  ==========================

The top's setup is still set by the key inputs (``key_data[41]``), and its
hold by the scan hop from ``scan_in[2]`` to
``u_reorder.g_entry[48].tag[10]`` (+4.4 ps at SS, +6.9 ps at FF), which the
final stage's hold ECO read at -6.6 ps and could not mend by threshold
swaps. The key registers' clock came 44.4 ps after the port registers'
mean at FF, inside the limit of 47.05 ps with little to spare.

Router
------

The router's first pass left 9,166 markers at the top (release 2.0: 8,295;
target at most 8,600), by ``make first-pass-top`` on this build's global
route, the same count as the route's own first pass. 246 markers lie
within 0.5 um of a spare cell, 1,122 within 3 um; most of those near a
spare involve other nets (284 of the sources) rather than a group's tie
net (75). The markers by area:

=================  =========  ==========================
Area               Markers    M2 end-of-line keep-outs
=================  =========  ==========================
spine, west half   643        18
spine, east half   3,707      804
north channel      194        30
south channel      11         3
west column        1,684      258
east column        2,917      1,272
partitions         10         0
total              9,166      2,385
=================  =========  ==========================

The detailed route took 99.0 minutes on 12 threads (target 85), of which
the first 33 minutes ran beside the first-pass run on 3 threads. It ended
with no violation after 1,560, 1,184, 61, 4, 2 and 2 markers in the
passes after the first; the last two, M6 spacing on the wide clock net of
``u_reorder.g_entry[36]``'s tag gate, took three passes of about 12
minutes. The marker picture is ``runs/top-first-pass-spares.png``.

Setup and hold at the key inputs
--------------------------------

The cause of release 2.0's setup at the key inputs was measured on that
build's databases. The tree stage's placement estimate reads the ingress
port registers' clock 45 ps later than sign-off at FF, relative to the
register at the mean (333.3 against 281.3 ps for ``u_ingress.port_key[5]``),
because the wide trunk wires to the west edge are estimated as plain M5.
Over the 48 key registers the estimate read hold at FF 4.5 to 45.1 ps
lower than sign-off (mean 23.1 ps), so each key input took three
HB4xp67, and sign-off read their hold at 27.2 to 62.8 ps at FF while
setup was 22.7 ps at SS. A uniform credit in the tree stage's repair
would have left the bits with the smallest misread short of hold, so it
was not used.

The attempt was to repair those paths where the estimate agrees with
sign-off: a final-stage ECO (``flow/acl_top/eco_port_hold.tcl`` of commit
f3b39a1) took off each key input's largest hold buffer whose removal left
8 ps of hold at FF in the flow's extraction, which read hold 10.4 ps
lower and setup 17.9 ps higher than sign-off on release 2.0's key paths,
and routed the merged nets in a window. On a copy of release 2.0's final
database it took off 22 buffers and routed them clean in 3.7 minutes, and
the flow's extraction then read those inputs' setup at about +165 ps. On
this build's layout it found six buffers to take off, and its windowed
route broke nets that cross the window's edge (``checkConnectivity
break`` on some 40 nets) and then crashed, with a window margin of 5 um
and of 25 um alike. The step was taken out again (commit 508d08a), so the
key inputs keep the tree stage's hold buffers, and the final stage's
threshold ECOs close them as in release 2.0.

What is open
------------

- First pass 9,166 markers (target 8,600) and detailed route 99.0 minutes
  (target 85).
- The key inputs' hold repair at the cause: the tree stage's estimate of
  the wide trunk wires, or a removal ECO whose route keeps crossing nets
  whole.
- Top setup +26.2 ps at SS (target +30), flat setup +15.6 ps (target +25)
  and top hold +6.9 ps at FF (target +9.6).
- Release 2.1 itself: one ``make signoff`` from an empty folder at one
  commit, then the release runs and the hand-off.

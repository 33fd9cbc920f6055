==============================================
SWANSEA-ACL lookup engine: integration notes
==============================================

SWANSEA-ACL (``acl_top``) is a hard block in ASAP7 that classifies one key
per cycle at 1.0625 GHz. The switch die places 32 copies of it, one for each
400GbE port. Each copy holds four hardened partitions (``acl_part``) around
a central spine, four descriptor memories in its west column and the action
memory in its east column. Keys enter on the west edge and results leave on
the east edge. The register ring enters and leaves on the north edge, and
clocks, resets and scan are on the south edge. The block routes its signals
on M2 to M7 and carries its supply mesh on M8 and M9, whose straps are its
supply pins. Its function, ports and protocols are those of the SWANSEA-ACL
datasheet and the interface description.

Release 2.2 changes the ring stop so that a status copy is at most 24 ring
cycles old after long read frames too (datasheet, section 4.3), and lays
out the top again with it. ``scan_en`` and ``test_mode`` have no budget,
since they are static within a mode (sections 5 and 9.2). The top keeps
the outline, pins and their order, supplies, bump feed points, partition
positions and channels of release 2.1, and the partition is release 2.1's
layout, so its figures are unchanged (section 10). The top's final stage
moves a clock branch at the west key registers for port skew and makes the
two clock buffers above ``u_part3``'s clock pin faster, and its ECO
sessions read the parasitics before the constraints.

Release 2.1 added spare cell groups to the base layers of both levels
(section 11) to release 2.0, a new layout of the top with the function of
release 1.1, which added status counter 6 (``key_drops``) by an ECO on the
layout of release 1.0. The limits, budgets and rules below are those of
the committed constraints and flow scripts.

The measured figures below are those of the release build of release
2.2, the build of commit 2214bf2. Both levels ended SIGNOFF PASS in that
build, and ``make handoff`` ran on it after sign-off. Each table
of measured figures names that build. ``flow/handoff/integration_figures.py``
prints most of them from a build folder, each with its source. The GDS and
LEF shape counts, the clock arrivals of the models and the figures of the
port comparison come from the hand-off's own logs and check files.

1. Outline and pins
===================

1.1 Outline
-----------

The outline is as follows in the final layout of the build of commit
2214bf2. Coordinates are in um from the die's south-west corner in the
block's own R0 orientation.

==========================  ==================================================
Item                        Value
==========================  ==================================================
die                         297.810 x 304.020 um (90,540.2 um²)
core                        1.080 to 296.730 across, 1.080 to 302.940 upward
signal pins                 198, on M4 (west and east) and M5 (north and south)
supply pins                 ``VDD`` and ``VSS``, the M9 and M8 mesh straps
pin track grid              pin centres at 0.012 um plus a multiple of
                            0.048 um from the south-west corner
==========================  ==================================================

The block was built, timed and analysed in R0. A copy may be placed R0, MX,
MY or R180. Each of these keeps every layer in its preferred direction and
leaves every wire with its length and neighbours, so the timing views hold
unchanged. A copy must not be rotated by 90 or 270 degrees, because its
edge pins and its M8 and M9 mesh would then run across the directions of
their layers (M4 and M8 horizontal, M5 and M9 vertical). An R0 copy lands
its pins on the chip's M4 and M5 tracks when those tracks lie 0.012 um plus
a multiple of 0.048 um from the copy's south-west corner. A mirrored copy
needs the origin that puts its mirrored pin offsets on the chip's tracks.

The supply analysis assumed the bump array of section 3.2 in the block's own
frame. An R0 copy sees that array when a VDD bump of the chip's 50 um
checkerboard stands at (25, 25) um from the copy's south-west corner. A copy
placed otherwise, or mirrored, needs its IR drop analysed on the chip's own
bump array.

1.2 Pins
--------

The pin order is generated from the final database by
``flow/handoff/pin_order.py`` and committed as ``doc/handoff/acl_top_pins.tsv``,
one row a pin with its edge, order, direction, layer and offset. ``make
signoff`` writes it again from the final database before sign-off, which
compares it with the committed copy. The groups stand along the edges as
summarized below. Offsets are those of the pin centres, y on the west and
east edges and x on the north and south edges. Every bus runs in ascending
order with bit 0 nearest the south-west corner.

=====  =====  ==========================  =====  ============================
Edge   Layer  Pins, in order of offset    Count  Offset, um, build of commit
                                                 2214bf2
=====  =====  ==========================  =====  ============================
west   M4     ``key_valid``               1      132.300
west   M4     ``key_data`` [47:0]         48     133.068 to 170.700
west   M4     ``key_credit``              1      171.468
north  M5     ``ring_in_frame``           1      135.036
north  M5     ``ring_in_data`` [15:0]     16     135.324 to 139.596
north  M5     ``ring_out_frame``          1      140.220
north  M5     ``ring_out_data`` [15:0]    16     140.460 to 144.780
east   M4     ``res_valid``               1      127.260
east   M4     ``res_data`` [66:0]         67     127.980 to 176.508
south  M5     ``scan_in`` [19:0]          20     134.508 to 138.156
south  M5     ``rst_n``                   1      138.588
south  M5     ``scan_en``                 1      138.972
south  M5     ``ring_clk``                1      139.356
south  M5     ``clk``                     1      139.932
south  M5     ``ring_rst_n``              1      140.508
south  M5     ``test_mode``               1      141.084
south  M5     ``scan_out`` [19:0]         20     141.564 to 145.308
=====  =====  ==========================  =====  ============================

The key and result pins are centred on the spine. The ring pins stand above
the channel between the two north partitions, and the south pins below the
channel between the two south partitions, so the ring's input and output of
a copy lie within 10 um of each other on the north edge.

2. Layers
=========

The block uses the layers below. The abstract LEF obstructs M1 to M7 over
the whole outline. On M8 and M9 it gives the supply straps as the pin shapes
of ``VDD`` and ``VSS`` and obstructs the rest of each layer from its first
strap to its last, which leaves the chip the margins outside the outermost
straps.

=====  ==========  ====================================================  ==========================
Layer  Direction   Use in the block                                      In the abstract
=====  ==========  ====================================================  ==========================
M1     vertical    cells, supply rails                                   obstructed
M2     horizontal  signals, supply rails                                 obstructed
M3     vertical    signals                                               obstructed
M4     horizontal  signals, west and east pins, memory supply bars       obstructed, signal pins
M5     vertical    signals, north and south pins, supply straps of the   obstructed, signal pins
                   top's rows and of the partitions
M6     horizontal  signals, over the partitions too, supply straps       obstructed
                   0.288 um wide every 5.4 um
M7     vertical    signals, over the partitions too, supply straps       obstructed
                   0.544 um wide every 10.8 um
M8     horizontal  supply mesh only                                      straps as pins, obstructed
                                                                         between them, open from 0
                                                                         to 2.75 um and 301.5 to
                                                                         304.02 um upward
M9     vertical    supply mesh only, the block's supply pins             straps as pins, obstructed
                                                                         between them, open from 0
                                                                         to 2.75 um and 295.25 to
                                                                         297.81 um across
=====  ==========  ====================================================  ==========================

``flow/handoff/top_abstract.py`` fails if any signal wire of the block
reaches M8 or M9. The kit gives M8 and M9 a minimum width of 0.04 um at a
pitch of 0.08 um. Their spacing table asks 0.04 um between wires, but 1.0 um
beside a shape wider than 1.0 um, and 0.5 um beside one wider than 0.5 um,
over a parallel run of more than 1.8 um. Beside the 2 um straps a wire along
a gap therefore needs 2.04 um, against the 1.0 um within a pair of straps
and the 1.25 um between pairs. A wire across the straps on the same layer
would short them, and a stub shorter than 1.8 um in a gap reaches nothing,
since M7 below is obstructed. The abstract thus obstructs every gap from the
first strap to the last and the strips beyond the straps' ends, in 193
rectangles on M8 and 95 on M9 in the build of commit 2214bf2. The script
fails if any gap between neighbouring straps is wide enough for a wire by
the kit's spacing table, and it reads the written LEF back and compares its
obstructions and supply pins with those intended.

The margins outside the outermost straps stay open. They are 2.75 um wide at
the west edge (M9) and the south edge (M8), 2.56 um at the east edge (M9)
and 2.52 um at the north edge (M8). Kept 1.0 um from the strap, a chip wire
may run along the edge within 1.75 um of the west and south edges, 1.56 um
of the east edge and 1.52 um of the north edge. That is room for about 22,
22, 20 and 19 wires at the 0.08 um pitch, subject to the chip's own shapes
beyond the edge. No chip route over the block has been tried.

3. Supplies
===========

3.1 Supply pins and mesh
------------------------

The block has one supply, ``VDD`` and ``VSS``. M8 and M9 each carry pairs
of straps at the layer's greatest width, VDD and then VSS. They stand as
follows in the final layout of the build of commit 2214bf2.

=========================  ===================================================
Item                       Value
=========================  ===================================================
strap width                2 um, VDD and VSS 1 um apart
pair pitch                 6.25 um, eight pairs to a bump pitch
first VDD strap            centred 3.75 um from the die's west edge (M9) and
                           south edge (M8), 2.75 to 4.75 um
first VSS strap            centred 6.75 um from the same edge, 5.75 to 7.75 um
pairs                      47 on M9, 48 on M8
M9 straps                  vertical, the block's supply pins
M8 straps                  horizontal, given in the pins as well
connection below           M7 straps every 10.8 um, M6 straps every 5.4 um,
                           which meet the partitions' M5 straps
=========================  ===================================================

3.2 Bumps and feed points
-------------------------

The block is assumed to be fed from a bump array over it, as the datasheet
(section 12) states. ``flow/acl_top/bumps.py`` generates the feed points of
the top's IR analysis from it. The array is as follows.

=========================  ===================================================
Item                       Value
=========================  ===================================================
bump                       16 um, on M9
array                      50 um pitch from (25, 25) um of the die, six rows
                           of six
nets                       VDD where the column number plus the row number is
                           even, 18 VDD and 18 VSS bumps
straps under a bump        two straps of the bump's own net lie wholly under
                           a VDD bump, and three under a VSS bump
feed points                five on each such strap, 4 um apart, 180 for VDD
                           and 270 for VSS
=========================  ===================================================

Five points a strap stand for the bump's contact along it, since one point
a bump overstates the drop. A 16 um bump anywhere over the mesh lies over at
least two whole straps of each net, so a bump of either net finds straps of
its own net under it wherever it stands. The IR figures, however, hold only
for the array above.

3.3 IR drop and power
---------------------

The static IR-drop limit is 3% per rail at the slow-corner supply of 0.63 V,
shared between the partition and the top. The shares and the measured drop
are as follows.

===========  ======  =======  ==================================
Level        Share   Drop     Measured, build of commit 2214bf2
===========  ======  =======  ==================================
partition    1%      6.3 mV   0.23%
top          2%      12.6 mV  1.55%, with the partitions' power
total        3%      18.9 mV  at most 1.78%
unused                        at least 1.22% (7.7 mV)
===========  ======  =======  ==================================

The analysis holds every feed point at the supply, so the whole 3% lies
below the bumps. Any drop in the package, the bumps and the chip's
distribution to them is the chip's own and comes on top of it. The total is
the sum of the two levels' worst figures, an upper bound, since their worst
points need not coincide. The chip may count on the unused share only after
its own analysis of the block on the chip's bump array.

The power of one copy is as follows.

==========================================  ==================================
Item                                        Build of commit 2214bf2
==========================================  ==================================
block with its partitions, at TT            246.2 mW
one partition, at TT                        53.1 mW, of which 51.9 mW memories
==========================================  ==================================

4. Clocks and resets
====================

4.1 Clock pins
--------------

The block has two clocks, asynchronous to each other. Each has its own tree
from its pin at the south centre. The clocks are as follows.

==============  =================================  ==========================
Pin             Period                             Tree
==============  =================================  ==========================
``clk``         941 ps (1.0625 GHz) in ``func``,   the spine and the four
                10 ns in ``shift``                 partitions, the top's
                                                   registers and memories
``ring_clk``    10 ns (100 MHz) in both modes      the ring interface and the
                                                   ring ports in the north
                                                   channel
==============  =================================  ==========================

The block's constraints take 28 ps of setup and 8 ps of hold uncertainty on
both clocks, 5% derates on every cell and 10% on the memories.

4.2 Insertion delay
-------------------

Every port budget counts from the mean clock arrival at the top's registers
(section 5). The chip therefore clocks the logic that faces a copy's ports
that long after the copy's ``clk`` pin, or counts the difference in its own
budgets. The table gives the arrivals after the ``clk`` pin in flat timing
across both levels, each register's arrival being midway between its early
and late arrival with the 5% derates. Flat timing runs at the slow and fast
corners only, and the typical Liberty model carries the typical figures.

=================================================  ==============  =========  ==============
Figure, build of commit 2214bf2                    SS, ps          TT, ps     FF, ps
=================================================  ==============  =========  ==============
mean arrival at the top's registers                370.8           not timed  233.8
mean arrival at the partitions' registers          387.4 to 398.0  not timed  240.4 to 247.4
earliest and latest mean arrival                   331.2 to 422.3  not timed  204.1 to 276.8
=================================================  ==============  =========  ==============

The partitions' figures are the means of each of the four instances. The
limits on the clocks and the figures that sign-off and flat timing measured
against them are as follows. Port skew is the distance of the registers at
the ports from the mean arrival.

==================================  ==================  ==================================
Item                                Limit               Build of commit 2214bf2
==================================  ==================  ==================================
insertion, latest arrival, flat     595 ps              450.4 ps at SS, 295.1 ps at FF
skew across both levels, flat       100 ps              91.1 ps at SS, 72.7 ps at FF
port skew                           47.05 ps, 5% of     37.86 ps at FF
                                    the period
clock slew at the registers         60 ps               40.5 ps at TT
==================================  ==================  ==================================

The limits on insertion and skew are those of the datasheet (section 10).
In the build of commit 07fe936 the clock slew was 63.0 ps at TT at four
registers, ``u_dispatch.req_slot`` [0], [1], [4] and [5], which the top's
final stage now moves to a nearer leaf of the same clock.

4.3 Ring clock
--------------

The ring clock is not balanced with the core clock, and its ports take 4 ns
of the 10 ns period on each side (section 5). On the switch die the copies
form one daisy-chained ring, each ``ring_out_*`` driving the next copy's
``ring_in_*``, and the chip times each link with the Liberty models of both
copies. Every copy registers each
word and forwards it one ``ring_clk`` cycle later, and the header's 5-bit
hop count reaches 32 blocks on one ring (datasheet, section 4.1). The ring
clock's latency to its earliest and latest register in the flow's final
report, with the derates, is as follows.

==========  ==================================
Corner      Build of commit 2214bf2
==========  ==================================
SS          289.0 to 372.7 ps
FF          178.0 to 228.9 ps
==========  ==================================

4.4 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, each
active low. Each is asserted asynchronously at the pin and released through
a two-flop synchronizer, and two more flops then bring both its assertion
and its release to the functional flops on one clock edge (datasheet,
section 5). The functional flops reset synchronously, so the clock of the
domain must run while its reset is low. The top logic is in reset from the
third ``clk`` edge after ``rst_n`` falls and runs from the fifth after it
rises, as the interface description (section 4.1) gives edge by edge. The
ring logic follows ``ring_rst_n`` on ``ring_clk`` edges in the same way
(interface description, section 4.2).

The reset pins have no clocked budget. Each path from a reset pin to its
synchronizer is bounded at 941 ps without clock latency and has no hold
check, so the chip may drive either reset asynchronously to both clocks. In
test mode the pin bypasses the two clearing flops and reaches the two plain
stages directly.

5. Port budgets
===============

Each budget below counts from the mean clock arrival at the top's registers
(section 4.2). For an input, the latest figure is when it may arrive at the
pin. For an output, it is the share of the period that the chip takes after
the pin. The earliest change is 0 ps for every clocked port, so the chip
holds each input until the mean arrival, and each output changes no earlier
than it. Sign-off drives every input from BUFx2_ASAP7_75t_L and loads every
output with 5 fF. The budgets of each mode are as follows.

===========================================  ========  ==============  ==============
Ports                                        Clock     Latest, func    Latest, shift
===========================================  ========  ==============  ==============
``key_valid``, ``key_data`` (in)             clk       470 ps          5.0 ns
``key_credit`` (out)                         clk       470 ps          4.5 ns
``res_valid``, ``res_data`` (out)            clk       420 ps          4.5 ns
``scan_en``, ``test_mode`` (in)              clk       none: static    none: static
                                                       within a mode   within a mode
``scan_in`` [19:1] (in)                      clk       471 ps          4.0 ns
``scan_out`` [19:1] (out)                    clk       424 ps          4.0 ns
``scan_in`` [0] (in)                         ring_clk  5.0 ns          4.0 ns
``scan_out`` [0] (out)                       ring_clk  4.5 ns          4.0 ns
``ring_in_data``, ``ring_in_frame`` (in)     ring_clk  4.0 ns          4.0 ns
``ring_out_data``, ``ring_out_frame`` (out)  ring_clk  4.0 ns          4.0 ns
``rst_n``, ``ring_rst_n`` (in)               none      941 ps to the   941 ps to the
                                                       synchronizer    synchronizer
===========================================  ========  ==============  ==============

``scan_en`` and ``test_mode`` are static within a mode, 0 in ``func`` and 1
in ``shift``, and sign-off holds them constant in each. They have no budget:
no run times their change between modes, and the timing models carry no
setup arc for them. The chip changes them only between modes. Every input and
output of the top is registered at the port (interface description, section
1.1). The key port is credited and the result port has no back-pressure,
as the interface description (sections 2 and 3) states.

6. Scan
=======

Every functional flop is a scan flop, and no chain crosses a clock domain.
The four flops of the two reset synchronizers that clear asynchronously are
on no chain. The chains are on ``scan_in`` and ``scan_out`` [19:0] as
follows, as stitched in the build of commit 2214bf2 (``scan_chains.txt`` of
both levels). The reorder buffer's 64 write select flops, two one-hot
groups of eight for each partition, join chains 1 to 3, which stay within
one flop of each other. Chains 1 to 3 now hold an even number of flops and
return their input as sent. In release 1.1 chain 0 held 355 flops, chains 1
and 2 held 1,271 and chain 3 held 1,270.

================  ========  ==============================  ===========  =============  =========
Chains            Clock     Contents                        Flops a      Load at 10 ns  Output
                                                            chain
================  ========  ==============================  ===========  =============  =========
0                 ring_clk  the top's ring-domain flops     355          3.55 us        inverted
1 to 3            clk       the top's core-domain flops     1,292        12.92 us       as sent
4 + 4p to 7 + 4p  clk       the four chains of partition p  423          4.23 us        inverted
================  ========  ==============================  ===========  =============  =========

In the ``shift`` mode ``scan_en`` and ``test_mode`` are high, both clocks
run at 10 ns on their functional trees, and ``scan_en`` enables every clock
gate. The kit's scan flop has only an inverted output, so each stage
inverts, and a chain of odd length returns its input inverted.

7. Hand-off views
=================

7.1 Views
---------

``make handoff`` writes the views of both levels into ``build/handoff`` from
the final databases, after ``make signoff`` has brought them up to date and
run sign-off of both levels. It runs four jobs at a time, each on one
thread. The views of the top are as follows.

=============================  ============================================================
File                           How it is made
=============================  ============================================================
``acl_top.gds``                The final GDS, which holds the partition's layout in its
                               four instances, written again by
                               ``flow/handoff/gds_unique.py`` with each shape of every
                               cell once. ``flow/handoff/gds_check.py`` compares every
                               cell under ``acl_part`` with the partition's own GDS and
                               every cell with the final GDS by their distinct shapes,
                               and fails on any repeated shape.
``acl_top.lef``                The stock abstract with its occupied layers bloated, in
                               which ``flow/handoff/top_abstract.py`` obstructs M8 and M9
                               between the straps (section 2) and gives the M9 and M8
                               straps as the supply pins. The written file is read back
                               and compared with the intended shapes.
``acl_top_CORNER_late.lib``    The late timing model at the slow, typical and fast
                               corner, with sign-off's derates, for setup (section 7.2).
``acl_top_CORNER_early.lib``   The early timing model at each corner, for hold.
``acl_top_CORNER_clocks.tsv``  The mean clock arrival at the registers after each clock
                               pin, and the early and late arrival under the derates
                               that the port budgets count from (section 7.2).
``acl_top.v``                  The final netlist, equal to sign-off's.
``acl_top.spef``               The final extraction, which serves every corner, since the
                               kit has one set of rules. It equals sign-off's SS, TT and
                               FF extraction but for its date line.
``acl_top_MODE.sdc``           The constraints of the func and shift mode, each written by
                               ``flow/handoff/mode_sdc.tcl`` from a session on the routed
                               top at all three corners. Port budgets refer to a register
                               near the mean clock arrival, and the file needs neither the
                               project's Tcl nor its environment.
``MANIFEST.tsv``               Every file with its level, kind, corner, mode, source
                               database, size and sha256, and each source database's
                               sha256.
=============================  ============================================================

Each corner's models come from sessions of their own, because with several
corners loaded every model would get the slow clock-to-output. The
partition's GDS, LEF, Liberty, netlist and SPEF are handed off beside the
top's (section 9.3), with the pin order of both levels and the partition
budgets. The top's func SDC is read back alone on the routed top at SS, and
its worst slack is printed beside sign-off's. In the build of commit
2214bf2 the written SDC read setup 2.9 ps above sign-off and hold equal to
it, so sign-off's figure is the one to use. The shift SDC is not read back, because the kit's clock
gates pass no rising clock edge to the registers behind them under the
shift mode's constants in that session.

The flow's merge reads the partition's GDS into a layout that holds the
kit's cells already, and adds the partition's copy of each such cell to the
kit's. In the final GDS of the build of commit 2214bf2, 154 cells hold every
shape twice in this way, and 37 cells repeat shapes within one copy (kit
cells and the routed cells ``acl_top`` and ``acl_part``). The hand-off's
GDS holds each distinct shape once, 406,451 shapes against 423,861, and
``gds_unique.py`` fails rather than write it where a shared cell holds
anything but one or two copies of the partition's. Every removed shape lies
exactly on a kept one, so each layer's merged geometry is unchanged. Sign-off
reads the final GDS, not this one. The partition's own GDS is handed off as
the flow wrote it, repeats included.

The figures of the hand-off run of the build of commit 2214bf2 are as
follows.

=====================================================  ==================================
Figure                                                 Build of commit 2214bf2
=====================================================  ==================================
files in the manifest                                  114
cells under ``acl_part`` compared in the top's GDS     157, in four instances
func SDC read alone, setup and hold at SS              +41.2 and +23.4 ps, sign-off
                                                       +38.3 and +23.4 ps
=====================================================  ==================================

7.2 Timing models and sign-off
------------------------------

Each level is handed off with two Liberty models at each corner, a late one
for setup and an early one for hold, which carry sign-off's derates of 5%
on cells and nets and 10% on the memories. The chip times setup on
``LEVEL_CORNER_late.lib`` and hold on ``LEVEL_CORNER_early.lib``. One model
can't serve both checks, because at an output the setup and hold slack move
by equal and opposite amounts with the one clock-to-output arc. The port
budgets of section 5 count from the registers' mean clock arrival, and
sign-off times them from the late arrival for the latest change and from
the early arrival for the earliest. The chip does the same with the early
and late arrivals of ``LEVEL_CORNER_clocks.tsv``, which for the top at SS
in the build of commit 2214bf2 are 337.1 and 388.6 ps after ``clk`` and
278.9 and 321.6 ps after ``ring_clk``.

``write_timing_model`` leaves the derates out, so the models are made in
three steps. ``flow/handoff/timing_model.tcl`` writes the model as
``write_timing_model`` gives it. ``flow/handoff/model_figures.tcl`` then
takes, in a session of its own, every port's figures with the derates in
force and with sign-off's driver (``BUFx2_ASAP7_75t_L``) at every input and
clock pin, less that driver's own delay. ``flow/handoff/model_derate.py``
sets the figures into the written model. Each table is treated as follows.

=========================  ==============================================
Table                      Late and early model
=========================  ==============================================
clock to output            late: the latest arrival with the derates,
                           early: the earliest, each at the load of
                           section 5. The table's change with load is
                           scaled by 1.05 and 0.95. At every output of
                           both levels the arrival with the derates is
                           exactly 1.05 and 0.95 times that without,
                           since no memory lies on an output path.
output transition          as written, since derates leave slews alone
setup constraint           the same in both: data delay times 1.05, less
                           capture latency times 0.95, plus the setup
                           time
hold constraint            the same in both: capture latency times 1.05,
                           less data delay times 0.95, plus the hold time
clock tree path            minimum times 0.95, maximum times 1.05
=========================  ==============================================

A constraint is a data delay less a clock latency, so it can't be scaled by
one factor. In release 2.0's build (commit ed82b9d), at ``key_data[0]`` (rising, SS)
the setup constraint is -82.6 ps without the derates and -50.7 ps with
them, where 1.05 times the first would give -86.7 ps. Over the top's inputs
at SS the derates raise the setup constraints by 4.9 to 36.0 ps and the
hold constraints by 11.7 to 36.2 ps. The top's setup arcs of ``rst_n`` and
``ring_rst_n`` hold their data delay and setup time without clock latency,
as the bound of section 4.4 counts, so that a
``set_max_delay -ignore_clock_latency`` at the chip reads them as sign-off
does. The top's hold arcs of ``scan_en`` and ``test_mode`` at ``ring_clk``,
which its constraints leave untimed across the clock crossing, are left
out.

The models of release 1.1 read above the block timed without derates by up
to 12 ps as well, which adding the derates would not have removed. The
causes were these, given for the top at SS in the func mode.

=====================  ==============================  ======================  ==============================
Cause                  Release 1.1                     Size, without derates   Cover
=====================  ==============================  ======================  ==============================
register at the mean   budgets counted from the mean   register at 340.9 ps    early and late arrivals in the
                       (344.9 ps), where sign-off      early and 358.2 ps      clock file, and the port check
                       counts from its register's      late, from the kit's    counts from sign-off's
                       early or late arrival           pin capacitance ranges  register
edge at the pins       the model written with an       clock latencies 4.7 ps  figures taken with sign-off's
                       ideal edge at every pin, where  short (mean 349.6 ps    driver at every pin
                       sign-off's driver gives 25 ps   with the driver)
                       at ``clk``
one output arc         hold at an output read the      19.9 ps at              the early model holds the
                       latest path                     ``res_data[16]``        earliest path
                                                       (410.7 against
                                                       430.6 ps)
clock pin's driver     missing from the port check     9.0 ps early, 9.7 ps    the port check reaches the
                                                       late                    clock pin after it
budgets                the specification's, where      0.5 ps at ``scan_in``   the port check reads sign-off's
                       the SDC sets 471 ps             [19:1]                  constraints
=====================  ==============================  ======================  ==============================

The hand-off's port check (``flow/handoff/port_check.py``,
``check/port_comparison.tsv``) times each level's models in a wrapper with
sign-off's constraints, at every corner and in both modes, and compares
every port's slack with sign-off's. It fails unless at every port the
model's slack is at most sign-off's, to 0.01 ps. A budget that counts from
sign-off's reference register counts from the model's clock pin plus that
register's arrival after the pin, and the clock pin and every input are
reached after the driver's delay, both from the figures' session, so that
the check judges the models' arcs. Sign-off's report gives an output a
figure of its own and an input one where some endpoint's worst path starts
at it, which in the build of commit 2214bf2 leaves out two of the
partition's inputs for setup and one of the top's inputs for hold
(``ring_in_frame``), as in release 2.0's build.

The check was first run on the databases and sign-off of release 1.1
(build of commit b52752e). There the models of release 1.1, one per corner
for both checks, fail in all 48 rows (two levels, two modes, three corners,
four kinds), and the models written by the present scripts from the same
databases pass in all 48. In the build of commit 2214bf2 the models pass in
all 48 rows as well, equal to sign-off's slack at every port within
0.01 ps but for ``rst_n`` and ``ring_rst_n``, whose sign-off figures in
the func mode cover only their recovery checks. The largest and most
pessimistic figure of each kind, model less sign-off, are as follows.

=============  ==========================  ===========================================
Check          Release 1.1 models, build   Build of commit 2214bf2
               of commit b52752e
=============  ==========================  ===========================================
input setup    +5.4 to +357.5 ps           -71.4 to 0.0 ps (``ring_rst_n``, func, SS)
input hold     +6.5 to +30.0 ps            0.0 ps
output setup   +6.8 to +45.7 ps            0.0 ps
output hold    +15.1 to +50.5 ps           0.0 ps
=============  ==========================  ===========================================

8. Estimates
============

Some of the block's figures rest on estimates rather than on data of the
parts themselves. They are listed below.

==================================  ============================================
Estimate                            Where it enters
==================================  ============================================
memory timing                       The kit's memories have one typical view for
                                    every corner, so every memory is derated by
                                    10% each way in place of corner views.
memory power                        3.5 mW for each code memory, 2.0 mW for each
                                    descriptor memory and 6.0 mW for the action
                                    memory in the IR analysis. The power report
                                    takes the memories' power from their
                                    Liberty.
memory layout                       The kit's memories have no layout. The GDS
                                    holds them as empty cells
                                    (``fakeram_256x64``, ``fakeram7_256x32``,
                                    ``fakeram7_2048x39``).
bump array                          The array of section 3.2 is an assumption
                                    of the block, not the chip's array.
workload activity                   Power at TT is that of the bench's
                                    sustained workload.
==================================  ============================================

9. Partitions in the top
========================

This section serves the owner of the top level, who places the hardened
partition four times.

9.1 Instances
-------------

The partitions and memories stand as below, each lower-left corner on the
M5 track pitch across and on the row grid upward (0.270 um) for the
partitions or on the M4 track pitch (0.048 um) for the memories
(``flow/acl_top/macros.tcl``). All partition pins face the spine.

============================  ======================  ===========  ========================
Instance                      Lower-left corner, um,  Orientation  Pins facing
                              build of commit
                              2214bf2
============================  ======================  ===========  ========================
``u_part0``                   (29.088, 166.860)       R0           south, onto the spine
``u_part1``                   (145.872, 166.860)      R0           south, onto the spine
``u_part2``                   (29.088, 1.080)         MX           north, onto the spine
``u_part3``                   (145.872, 1.080)        MX           north, onto the spine
``u_desc0``                   (14.736, 193.968)       MY           east
``u_desc1``                   (14.736, 151.872)       MY           east
``u_desc2``                   (14.736, 109.728)       MY           east
``u_desc3``                   (14.736, 67.632)        MY           east
``u_action``                  (256.704, 68.544)       R0           west
============================  ======================  ===========  ========================

The space that these positions leave between the partitions is as follows.

========================================  ==================================
Space                                     Build of commit 2214bf2
========================================  ==================================
channel between west and east partitions  11.970 um (at most 12 um)
spine between south and north partitions  29.970 um
========================================  ==================================

9.2 Budgets
-----------

Every partition pin but ``clk``, ``scan_en`` and ``test_mode`` is budgeted
against the partition clock, counted from the mean clock arrival at the
partition's registers, as the datasheet (section 11) states. The budgets must be met in all four placed
instances, and are as follows.

===========================================================  =====  =========  ======================
Ports                                                        Mode   Latest     Earliest change
===========================================================  =====  =========  ======================
``req_*``, ``cfg_*``, ``rst_n``                              func   550 ps     30 ps after the mean
``scan_in``                                                  func   550 ps     10 ps after the mean
``rsp_*``, ``scan_out``                                      func   550 ps     10 ps before the
                                                                               mean
``req_*``, ``cfg_*``, ``rst_n``                              shift  5.0 ns     30 ps after the mean
``rsp_*``                                                    shift  4.5 ns     30 ps before the
                                                                               mean
``scan_in``                                                  shift  4.5 ns     30 ps after the mean
``scan_out``                                                 shift  4.5 ns     30 ps before the
                                                                               mean
``scan_en``, ``test_mode``                                   both   none       none: static within
                                                                               a mode
===========================================================  =====  =========  ======================

``scan_en`` and ``test_mode`` have no budget: they are static within a mode,
and no run times their change.

For an output, the latest figure is the share of the period that the top
takes after the pin. ``flow/handoff/partition_budgets.tcl`` writes the
budgets of each mode by port group, and as an SDC for each instance in the
top's terms, relative to its clock pin. ``make handoff-docs`` copies them
into ``doc/handoff``, and sign-off compares the committed copies with those
of the build. The committed copies hold the budgets above and equal those of
the build of commit 2214bf2.

The mean clock arrival at the partition's registers after its clock pin is
as follows. The top drives each partition's clock pin early by it.

==========  ==================================
Corner      Build of commit 2214bf2
==========  ==================================
SS          206.2 ps
TT          152.8 ps
FF          122.8 ps
==========  ==================================

The partition's views give only what its own paths need, which is looser
than the budgets. The top's flow therefore holds the budgets itself in a
block of its constraints that sign-off, flat timing and the top's timing
models leave out. It adds 20 ps of setup uncertainty and 47 ps of hold
uncertainty at the partitions' clock pins (48 and 55 ps in all), times the
partitions' early arcs at 50%, and places a setup data check of -805 ps
from each partition's clock pin to each of its inputs but ``scan_en`` and
the scan ports. The check counts from the clock pin's early arrival, which
carries the early derate of 0.95, less the 48 ps of uncertainty, with the
common clock path's pessimism given back. At SS in the build of commit
2214bf2 that let an input arrive 3.7 ps later than the 550 ps budget,
counted from the mean of the pin's early and late arrivals as flat timing
counts it (``u_part0``: required 947.8 ps, early and late arrivals at the
pin 175.9 and 199.9 ps, budget's end 187.9 + 206.2 + 550 = 944.1 ps).
``u_part2`` gives the same 3.7 ps (required 946.7 ps, arrivals 174.9 and
198.6 ps, budget's end 943.0 ps). These figures were measured on that
build by ``runs/top-layout-2026-12-26/data_check.tcl``. Flat timing judges
the budgets in all four instances.

9.3 Partition views
-------------------

The partition's views are written from the routed partition with its
extracted parasitics and its built clock tree, in one session a corner,
without drivers. They are as follows.

========================  ==============================================
View                      How it is made
========================  ==============================================
``acl_part.lef``          ``write_abstract_lef`` with occupied layers
                          bloated, in the slow session. Each M5 supply
                          strap is then given both whole and in pieces
                          of 5.4 um, the pitch of the top's M6 straps.
``acl_part_CORNER.lib``   ``write_timing_model`` with no source latency,
                          at the slow, typical and fast corner, each in
                          a session of its own. Every input then gets a
                          slew limit of 320 ps, the kit's limit on the
                          cells behind the pins.
========================  ==============================================

These views, which the top's flow reads, carry no derates, because the
top's constraints derate the partition cell by 5% like every other cell.
The hand-off carries the partition's late and early models at each corner
instead (``acl_part_CORNER_late.lib``, ``acl_part_CORNER_early.lib``), made
as the top's (section 7.2) and with the same slew limit, and its clock
arrivals (``acl_part_CORNER_clocks.tsv``).

The partition routes its signals on M2 to M5 and brings out its supplies on
M5 straps 0.12 um wide, 0.072 um apart, every 2.976 um. The top's M6 straps
meet them, and the top routes its own signals over the partitions on M6 and
M7. The pieces of 5.4 um let the top's IR analysis feed each partition
along its straps as its rows draw current, rather than at the straps'
midpoints.

The partition's pins all stand on the south edge in its own R0, on M5. The
pin order is committed as ``doc/handoff/acl_part_pins.tsv``, and its groups
stand as follows, in x from the partition's south-west corner.

==============================================================  =====  ============================
Pins, in order of offset                                        Count  Offset, um, build of commit
                                                                       2214bf2
==============================================================  =====  ============================
``req_valid``, ``req_slot``, ``req_start``, ``req_count``       83     2.268 to 33.372
``cfg_valid``, ``cfg_field``, ``cfg_addr``                      12     33.708 to 37.500
``cfg_data`` [31:0]                                             32     37.788 to 49.116
``rst_n``, ``scan_en``, ``test_mode``                           3      49.452 to 50.028
``scan_in`` [3:0]                                               4      50.844 to 51.708
``clk``                                                         1      52.428
``scan_out`` [3:0]                                              4      53.628 to 54.828
``cfg_data`` [63:32]                                            32     55.788 to 70.668
``rsp_valid``, ``rsp_slot``, ``rsp_hit``, ``rsp_rule``          19     74.460 to 99.036
==============================================================  =====  ============================

The partition's die is 104.814 x 135.810 um, fixed at RTL freeze. Its pin
centres lie on the same track grid as the top's, 0.012 um plus a multiple
of 0.048 um from its south-west corner, which the MX copies keep.

10. What is unchanged for the chip
==================================

Release 2.0 places and routes the top's own logic anew, release 2.1 lays
out both levels again with their spares, and release 2.2 lays out the top
again, but a chip that has placed release 1.1 keeps its floorplan, its
supply connection and its wiring to the pins. The items below are the same
in all four releases, each held by the check given.

============================  ============================  ============================  ==================================
Item                          Release 1.1                   Releases 2.0 to 2.2           Check that holds it
============================  ============================  ============================  ==================================
outline                       die 297.810 x 304.020 um      the same                      sign-off's goal on
                              (90,540.2 um²)                                              ``die_area_um2`` in the top's
                                                                                          limits, 90,535 to 90,545 um²
signal pins and their order   198 pins on M4 and M5, with   the same                      sign-off's rebuilt check of
                              the edges, order and offsets                                ``doc/handoff/acl_top_pins.tsv``
                              of ``acl_top_pins.tsv``                                     against the pin order of the
                              (section 1.2)                                               final database, and the floorplan
                                                                                          check's pin items
supplies                      ``VDD`` and ``VSS``, M9 and   the same                      sign-off's grid and IR checks
                              M8 straps as supply pins
                              (section 3.1)
bump feed points              180 ``VDD`` and 270 ``VSS``   the same                      the top's ``[power]`` feed points
                              points on M9 under the                                      in ``signoff/acl_top.toml``, at
                              assumed array (section 3.2)                                 which sign-off's IR check feeds
                                                                                          the mesh
partition positions           lower-left corners of         the same                      floorplan check, item
                              section 9.1                                                 "partitions: released positions"
partition orientations        ``u_part0`` and ``u_part1``   the same                      floorplan check, item
                              R0, ``u_part2`` and                                         "partitions: u_part0 and 1 R0,
                              ``u_part3`` MX                                              u_part2 and 3 MX"
channels between partitions   11.970 um                     the same                      floorplan check, item "channels
                                                                                          between partitions" (at most
                                                                                          12 um), with the positions above
partition                     ``acl_part`` of release 1.0,  in 2.0 the same layout; in    the partition's own sign-off, with
                              die 104.814 x 135.810 um      2.1 laid out again with its   its goal on the die area and its
                                                            spares, with the same die,    rebuilt checks of the pin order
                                                            pins and pin order; in 2.2    and budgets
                                                            2.1's layout
============================  ============================  ============================  ==================================

The floorplan check judges the placed top. It runs beside sign-off in
``make signoff``, and alone as ``make check-floorplan-top`` as soon as the
top is placed, ahead of the route. Sign-off's checks judge the final
layout.

11. Spare cells
===============

Both levels hold groups of spare cells in their base layers, so that a
small functional fix can be made in the metal layers alone. The flow
creates them after global placement (``flow/common/spare_cells.tcl``); they
are not in the RTL and take no part in the function. The partition is laid
out again with its spares but keeps its outline (104.814 x 135.810 um) and
its pins and their order, which sign-off's rebuilt check holds against
``doc/handoff/acl_part_pins.tsv``. Every item of section 10 stays.

11.1 Groups
-----------

Each group holds the 13 LVT cells below, named
``spare_<group>_<kind>_<index>``.

=========  ========================  =====  ==============================
Kind       Cell                      Count  Use in a fix
=========  ========================  =====  ==============================
``inv``    ``INVx2_ASAP7_75t_L``     2      polarity, small buffer
``nand``   ``NAND2x1_ASAP7_75t_L``   2      any small function
``nor``    ``NOR2x1_ASAP7_75t_L``    2      any small function
``aoi``    ``AOI22x1_ASAP7_75t_L``   1      two-way select, enable
``oai``    ``OAI22x1_ASAP7_75t_L``   1      two-way select, enable
``xor``    ``XOR2x1_ASAP7_75t_L``    1      compare, counter bit
``buf``    ``BUFx4_ASAP7_75t_L``     1      long wire, slew fix
``flop``   ``SDFHx1_ASAP7_75t_L``    2      state bit
``tie``    ``TIELOx1_ASAP7_75t_L``   1      holds every input of the group
=========  ========================  =====  ==============================

Every input of a group, the flops' ``D``, ``SI``, ``SE`` and ``CLK`` among
them, is on the net ``spare_<group>_low`` of the group's tie cell, and
every output is open, so an unused spare draws leakage only and no clock
reaches it. The gates, the tie cells and the tie nets are ``dont_touch``;
the flops are not, because the tree builder stops on a ``dont_touch`` flop.
The groups stand at the centres of the areas that hold each level's logic,
found on a grid of bins over the core after global placement, in the
emptiest rows near each centre, and are legalized with the other cells. No
group lies in a partition's memory channels or in a macro's halo.

The table gives the figures that the floorplan check holds, on each level's
final database.

=================================================  ===============  ==============
Figure                                             Top              Partition
=================================================  ===============  ==============
groups                                             at least 24      at least 12
spare cells, share of the level's placed cells     1 to 3%          1 to 3%
greatest distance from a logic cell to a group's   30 um            20 um
centre (Manhattan)
=================================================  ===============  ==============

A logic cell is a cell of the synthesized function. Buffers, ties, taps,
fill and clock gates are left out, since the tree stage moves each clock
gate to its registers.

11.2 Groups of release 2.2
--------------------------

The groups of release 2.2 are listed below, the top's from its final
database in the top's coordinates, then the partition's in the
partition's own, from the release build of commit 2214bf2. The last column
names the units whose named cells have the group as their nearest; ``--``
marks a group whose nearest cells are all numbered gates or port buffers.
The tables are written by ``flow/handoff/spare_table.py``, which ``make
handoff`` runs on each level's final database (``spares/acl_top_spares.tsv``
and ``spares/acl_part_spares.tsv`` of the hand-off). The tables below are
those of the build of commit 2214bf2.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 8 40

   * - Group
     - x (um)
     - y (um)
     - Cells
     - Nearest logic of
   * - ``spare_0``
     - 232.0
     - 153.4
     - 13
     - u_reorder
   * - ``spare_1``
     - 12.5
     - 233.6
     - 13
     - u_status, u_ring
   * - ``spare_2``
     - 178.1
     - 155.0
     - 13
     - u_reorder
   * - ``spare_3``
     - 286.4
     - 159.5
     - 13
     - u_reorder, u_result
   * - ``spare_4``
     - 9.9
     - 148.1
     - 13
     - u_ingress
   * - ``spare_5``
     - 11.4
     - 106.1
     - 13
     - u_ingress, u_descriptor, u_dispatch
   * - ``spare_6``
     - 139.0
     - 155.3
     - 13
     - u_ring, u_config, u_dispatch
   * - ``spare_7``
     - 286.4
     - 130.2
     - 13
     - u_reorder, u_result
   * - ``spare_8``
     - 208.3
     - 148.4
     - 13
     - u_reorder, u_result
   * - ``spare_9``
     - 25.4
     - 177.7
     - 13
     - u_descriptor
   * - ``spare_10``
     - 254.3
     - 124.7
     - 13
     - u_reorder
   * - ``spare_11``
     - 16.1
     - 255.8
     - 13
     - u_status, u_ring
   * - ``spare_12``
     - 254.6
     - 183.5
     - 13
     - u_reorder
   * - ``spare_13``
     - 280.3
     - 183.9
     - 13
     - u_reorder, u_result
   * - ``spare_14``
     - 10.0
     - 214.3
     - 13
     - --
   * - ``spare_15``
     - 32.3
     - 138.6
     - 13
     - u_dispatch, u_descriptor, u_ingress
   * - ``spare_16``
     - 141.1
     - 141.8
     - 13
     - u_dispatch, u_reorder, u_core_reset_sync
   * - ``spare_17``
     - 141.4
     - 213.6
     - 13
     - u_ring
   * - ``spare_18``
     - 5.3
     - 106.7
     - 13
     - u_ingress
   * - ``spare_19``
     - 254.4
     - 113.0
     - 13
     - u_reorder
   * - ``spare_20``
     - 25.4
     - 166.8
     - 13
     - u_dispatch, u_descriptor, u_status
   * - ``spare_21``
     - 57.8
     - 139.0
     - 13
     - --
   * - ``spare_22``
     - 142.1
     - 286.2
     - 13
     - --
   * - ``spare_23``
     - 12.4
     - 179.1
     - 13
     - u_ingress
   * - ``spare_24``
     - 254.4
     - 207.5
     - 13
     - u_reorder
   * - ``spare_25``
     - 4.3
     - 99.5
     - 13
     - u_ingress
   * - ``spare_26``
     - 109.1
     - 165.1
     - 13
     - u_config
   * - ``spare_27``
     - 182.9
     - 163.7
     - 13
     - u_reorder
   * - ``spare_28``
     - 147.8
     - 142.3
     - 13
     - u_reorder, u_dispatch
   * - ``spare_29``
     - 293.4
     - 118.2
     - 13
     - u_result, u_reorder
   * - ``spare_30``
     - 43.3
     - 138.9
     - 13
     - --

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 8 40

   * - Group
     - x (um)
     - y (um)
     - Cells
     - Nearest logic of
   * - ``spare_0``
     - 63.6
     - 27.4
     - 13
     - u_decode
   * - ``spare_1``
     - 35.1
     - 19.3
     - 13
     - u_contexts, u_queue, u_decode
   * - ``spare_2``
     - 43.2
     - 39.8
     - 13
     - u_bank_f0, u_bank_f1, u_sparse_select
   * - ``spare_3``
     - 59.0
     - 11.1
     - 13
     - u_decode, u_merge, u_contexts
   * - ``spare_4``
     - 23.2
     - 15.2
     - 13
     - u_queue, u_contexts
   * - ``spare_5``
     - 75.0
     - 46.8
     - 13
     - u_bank_f3, u_bank_f2, u_sparse_select
   * - ``spare_6``
     - 19.0
     - 39.7
     - 13
     - u_contexts, u_bank_f0
   * - ``spare_7``
     - 39.4
     - 3.1
     - 13
     - u_contexts, u_queue, u_merge
   * - ``spare_8``
     - 74.3
     - 12.3
     - 13
     - u_decode, u_merge
   * - ``spare_9``
     - 51.2
     - 35.6
     - 13
     - u_bank_f1, u_sparse_select, u_decode
   * - ``spare_10``
     - 14.2
     - 11.5
     - 13
     - u_queue
   * - ``spare_11``
     - 35.3
     - 35.5
     - 13
     - u_contexts, u_bank_f1
   * - ``spare_12``
     - 14.9
     - 46.8
     - 13
     - --
   * - ``spare_13``
     - 59.3
     - 35.1
     - 13
     - u_bank_f2, u_sparse_select, u_decode
   * - ``spare_14``
     - 96.5
     - 5.7
     - 13
     - --
   * - ``spare_15``
     - 75.6
     - 38.7
     - 13
     - u_decode, u_bank_f3, u_sparse_select

11.3 A metal-only fix
---------------------

A fix takes its cells from the group next to the logic that it changes,
and from one or two neighbours for a larger change (about a dozen gates and
two flops). It keeps every cell, master and place of the base layers and
changes wires, vias and the tie connections only.

* A used gate's inputs move from the group's tie net to the fix's nets, and
  its output drives the fix's loads. An input that the fix leaves unused
  stays on the tie.
* A used flop's ``CLK`` goes to the nearest leaf buffer of its clock, its
  ``SE`` to the ``scan_en`` tree, and its ``SI`` and ``QN`` into the
  nearest hop of chain 1, 2 or 3, so that the design keeps full scan. The
  scan table of section 6 and the stitch's record are then issued again
  with the new chain lengths.
* The fix's stages swap no spare's master, so that the implant masks stay
  (``flow/common/eco_apply.tcl`` stops on a swap of a ``spare*`` cell).

The fix's sign-off configuration keeps ``base_layers``, ``pins``,
``pin_order`` and ``outline`` in its ``[frozen]`` table against release
2.2's final database, with no exception for spares, since a used spare
keeps its cell, master and place. ``spare*`` may be excepted only under a
keep that compares connections. The scan check, the scan shift count, the
floorplan check's scan items and the CI gate's endpoint report leave out by
name only the spares whose inputs are all still on their tie, so a used
spare flop is judged as any other scan flop.

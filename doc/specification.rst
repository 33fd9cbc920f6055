=====================================
SWANSEA-ACL lookup engine: datasheet
=====================================

1. Function
===========

SWANSEA-ACL classifies one key per cycle against a set of 2,048 rules and
returns the highest-priority matching rule with its 39-bit action. A key holds
four 8-bit field labels and a 16-bit tag. Each label selects a bitmap over the
2,048 rules, stored compressed as a sequence of 64-bit codes. The engine
intersects the four bitmaps and reports the lowest set rule, since rule 0 has
the highest priority.

The top level reads each label's descriptor, dispatches the key to one of four
identical partitions, and returns results in arrival order through a reorder
buffer. Each partition holds a full copy of the code tables and works on up to
``CONTEXTS`` lookups at a time. Tables are written, and status is read, over a
daisy-chained register ring on its own clock.

2. Data formats
===============

2.1 Key and result
------------------

The key and result words are laid out as follows.

=============  ==========  ==========================================
Word           Bits        Contents
=============  ==========  ==========================================
key            [47:40]     field 0 label (source address class)
key            [39:32]     field 1 label (destination address class)
key            [31:24]     field 2 label (port range class)
key            [23:16]     field 3 label (protocol)
key            [15:0]      tag, returned unchanged
result         [66:28]     action of the winning rule, 0 on a miss
result         [27:17]     winning rule index, 0 on a miss
result         [16]        hit
result         [15:0]      tag of the key
=============  ==========  ==========================================

2.2 Descriptor
--------------

Each field has a 256-word descriptor memory addressed by the label.

=========  ===========================================================
Bits       Contents
=========  ===========================================================
[8:0]      start: address of the label's first code
[18:9]     count: number of codes, 0 to 512
[31:19]    reserved, written as 0 and ignored
=========  ===========================================================

A count of 0 is an empty bitmap, and the lookup ends as a miss in its first
step without reading a code. A count above 512 is treated as 512. Code
addresses wrap modulo 512, so a start plus count past 511 continues at
address 0.

2.3 Codes
---------

A code is 64 bits with its type in bits [63:62]. Each code covers a rule
range (low, high), and holds a set of rules within that range.

=========  =========  =====================================================
Type       Name       Fields
=========  =========  =====================================================
2'b00      fill       [5:0] first group, [11:6] last group
2'b01      literal    [5:0] group, [37:6] mask (bit i is rule 32 x group + i)
2'b10      sparse     [2:0] count, indices at [13:3], [24:14], [35:25],
                      [46:36], ascending
2'b11      reserved   none
=========  =========  =====================================================

The rule range of each code is:

=========  ===================================  ===============================
Type       low                                  high
=========  ===================================  ===============================
fill       32 x first                           32 x last + 31
literal    32 x group + lowest set mask bit     32 x group + highest set bit
sparse     first index                          index number count - 1
=========  ===================================  ===============================

A fill holds every rule of its range. A literal holds the rules of its mask,
and its range runs from its lowest to its highest set bit, so that a later
code may hold rules of the same group above it. A sparse code holds its
first ``count`` indices, and the indices above ``count`` are ignored. Bits
that a type does not use (fill [61:12], literal [61:38], sparse [61:47])
are written as 0 and ignored.

Codes of one bitmap must be in ascending order: every rule held by a code lies
above every rule held by the code before it. Bitmaps of different labels may
share codes, since a descriptor only names a start and a count. Codes out of
order are merged by the same steps, so the lookup still ends, but its result
need not be the lowest rule of the AND of the bitmaps.

A code is malformed when its type is reserved, a fill has first above last, a
literal has an empty mask, or a sparse code has a count of 0 or above 4. A
malformed code ends the lookup as a miss in the step that decodes it.
Indices of a sparse code that are not strictly ascending are not detected,
and the result of such a lookup is unspecified, but the lookup still ends.

Code addresses 0 to 255 of a field lie in its first 256x64 memory, and 256 to
511 in its second.

3. Lookup
=========

3.1 Merge step
--------------

A lookup keeps one current code per field, starting at the field's first
code. Each step takes the four current codes and forms the window
[highest low, lowest high]. The hit is the lowest rule in the window that all
four codes hold:

- with only fills, the window's low end;
- with literals and fills, the lowest set bit of the AND of the literal masks;
- with one or more sparse codes, the lowest index of the lowest-numbered
  sparse field that every other code holds.

Without such a rule, every field whose code's high end equals the window's
high end advances to its next code. A field that must advance and has no
code left ends the lookup as a miss. Each step advances at least one field,
so every lookup ends, after at most 2,045 steps.

A lookup whose first codes decide it, with a hit or a miss, takes exactly one
step, including sparse codes that span groups and literals that share a group
with a later code.

3.2 Partition pipeline
----------------------

A lookup occupies one of ``CONTEXTS`` contexts. Each step passes through four
stages, and a context that issues in cycle t can issue again in cycle t + 4.

=======  =========  ============================================================
Stage    Name       Work
=======  =========  ============================================================
S0       issue      select the oldest ready context, or a new request, and drive
                    the address of each field's current code to its memories
S1       read       memory access, four codes registered
S2       decode     rule ranges, masks and index lists; membership of each
                    sparse index in the other three codes
S3       merge      window, AND, first-set detect, hit or advance
=======  =========  ============================================================

Every step reads the current code of each field again, so a context holds
only each field's code address and remaining count. A four-entry request
queue stands in front of the contexts and is bypassed when a context is free.
A configuration write takes the S0 slot of the cycle after it reaches the
partition pins: no context issues in that cycle.

3.3 Latency
-----------

Latency counts from the clock edge that samples ``key_valid`` to the edge that
launches ``res_valid``. A lookup of one step without contention takes 13
cycles:

====  ==========  ===========================================================
Edge  Unit        Event
====  ==========  ===========================================================
0     ingress     key registered at the port
1     descriptor  descriptor memories capture the four labels
2     descriptor  descriptors registered
3     dispatch    partition and reorder slot chosen, request registered
4     partition   request registered at the partition pins
5     partition   S0 ends, memories capture the code addresses
6     partition   S1 ends, codes registered
7     partition   S2 ends, decode registered
8     partition   S3 ends, result registered
9     partition   response registered at the partition pins
10    reorder     response registered near the reorder buffer
11    reorder     entry written, head retires, action memory captures the rule
12    action      action registered
13    result      ``res_valid`` and ``res_data`` launched
====  ==========  ===========================================================

Each further step adds 4 cycles.

4. Register ring
================

4.1 Frames
----------

The ring carries 16-bit words with a frame flag on ``ring_clk``. A frame is a
run of words with ``ring_in_frame`` high, and it ends at the first word with
the flag low. The first word is the header.

=========  ==========================================================
Bits       Header contents
=========  ==========================================================
[15:11]    hop count
[10]       taken
[9]        drop mark
[8:7]      command: 0 write descriptor, 1 write code, 2 write action,
           3 read status
[6:0]      reserved, forwarded unchanged
=========  ==========================================================

The words after the header depend on the command.

==================  =====  ===============================================
Command             Word   Contents
==================  =====  ===============================================
write descriptor    1      [9:8] field, [7:0] label
write descriptor    2, 3   descriptor [15:0], [31:16]
write code          1      [10:9] field, [8:0] code address
write code          2 - 5  code [15:0], [31:16], [47:32], [63:48]
write action        1      [10:0] rule
write action        2 - 4  action [15:0], [31:16], [38:32] in [6:0]
read status         1      [2:0] counter
read status         2, 3   replaced by the counter's [15:0] and [31:16]
==================  =====  ===============================================

Every block registers each word and forwards it one ``ring_clk`` cycle later.
A block takes a frame whose header has a hop count of zero and a clear taken
bit, and sets the taken bit in the forwarded header. Every other header is
forwarded with its hop count reduced by one, and a count of zero stays zero.
Words beyond those that the command needs are forwarded and ignored.

4.2 Writes
----------

A write is committed when its last word arrives. A frame that ends earlier
is discarded, and its words are forwarded as they came, except that its
header has already left with the taken bit set. A master therefore cannot
tell a short write from a committed one by its header, and must send whole
frames. A taken write that finds the previous write still pending is not
accepted, and the block sets the drop mark in the forwarded header.

The ring side passes a committed write to the core by a four-phase request
and acknowledge through two-flop synchronizers, with the write held stable.
The core acknowledges only after the destination memories have captured the
write: the descriptor or action memory at the top, or the code memories of
all four partitions. A ring master must wait for a write to complete before
it sends the next write to the same block, or the later write is dropped.
The interface description (section 5.3) gives the wait.

4.3 Status
----------

Status is a set of 32-bit core counters. The ring side keeps a shadow copy,
refreshed by the same kind of handshake whenever no status read is in
progress. The shadow is held from a read header to the end of that frame, so
the two halves of a counter always come from one copy.

=======  ==================  =============================================
Counter  Name                Counts
=======  ==================  =============================================
0        keys                keys accepted at the key port
1        hits                results returned with hit set
2        misses              results returned with hit clear
3        writes              ring writes completed by the core
4        dispatch_stalls     cycles in which a key waited to be dispatched
5        cycles              core clock cycles out of reset
6, 7     reserved            read as 0
=======  ==================  =============================================

Counters wrap at 2^32 and clear on core reset.

5. Resets
=========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously at the pin, synchronized, and then passed through two
more flops, so that both its assertion and its release reach the functional
flops on one clock edge.

A core reset ignores keys, returns no credit and discards lookups in flight.
Memory contents are kept. The block returns 16 credits as one pulse a cycle,
starting four cycles after its core reset ends. A ring write that was
accepted before a core reset stays pending and completes after the reset.

A ring reset holds the ring outputs idle (frame low, data zero), loses frames
that arrive, and withdraws a pending write. After a ring reset ends, the
block ignores its input, and forwards nothing, until it has seen the frame
flag low, so that it never takes part of a frame as a header. Software must
repeat its writes after a ring reset.

6. Throughput
=============

6.1 Issue rate
--------------

A partition issues one step per cycle, and a context issues again four cycles
after its last issue. With ``CONTEXTS`` = C, a partition therefore completes
min(C, 4)/4 steps per cycle, and the four partitions together min(C, 4)
steps per cycle. A workload whose lookups take S steps on average can then
sustain at most min(1, min(C, 4)/S) keys per cycle, where 1 is the rate of
the key port. At C = 4 the bound is 4/S, so 0.6 keys per cycle needs S well
under 6.7.

The bound holds only if a freed context finds its next request at once.
Without the request queue, a context freed in S3 waits for the response to
reach the top (two cycles), for the credit to return and the next key to be
dispatched (one cycle) and for the request to be registered at the partition
pins (one cycle). Each lookup then takes 4S + 4 cycles of a context, and the
bound falls to C/(S + 1) keys per cycle, 0.57 at C = 4 and S = 6 against the
0.67 of 4/S. The four-entry request queue holds the next request at the
partition, so the context issues it in the cycle after S3. The top holds
C + 4 credits per partition, spends one on each request and regains it with
the response, so a partition never holds more than C + 4 requests and the
queue never overflows.

6.2 Reorder buffer
------------------

A lookup of L steps holds its reorder slot from dispatch until it retires at
the head. Its key-to-result latency is 4L + 9 cycles (section 3.3), and with
up to four cycles in the request queue the slot is held about 4L + 13 cycles.
At 0.6 keys per cycle, 2.4L + 8 slots fill behind it in that time, so the 64
slots carry lookups of up to 23 steps without stopping dispatch. A longer
lookup stops dispatch until it retires, and the ingress FIFO and the credits
absorb the stall. Section 7.3 checks the limit against the sustained
workload.

7. Sustained workload
=====================

7.1 Rule set
------------

The sustained workload is fixed here, before the RTL is measured. Its 2,048
rules are built by the reference model (``model/acl_workload.py``, seed
2048) in the regions below, in the order of the table. Specific rules come
first, broader rules after them, and the defaults last.

===========  ==============  ================================================
Rules        Region          Contents
===========  ==============  ================================================
0-31         public          outside class 0 to each of the 8 DMZ classes
                             (33 to 40) on port classes 1 to 4, TCP
32-1119      TCP blocks      34 blocks on port classes 5 to 14
1120-1503    UDP blocks      12 blocks on port classes 17 to 24
1504-1631    ICMP blocks     4 blocks, any port
1632-1663    administration  source classes 45 to 48 to 8 destination ranges
                             of 5 classes, any port, any protocol
1664-1855    zones           6 source zones of 8 classes, one rule per TCP
                             port class (1 to 32), any destination
1856-2015    services        any source to 5 destination zones of 8 classes,
                             one rule per TCP port class
2016-2044    general         any source to any destination on each UDP port
                             class (17 to 32), then ICMP to each of the
                             destination classes 28 to 40
2045-2047    defaults        any ICMP, then source classes 1 to 24 on UDP
                             port class 0, then source classes 1 to 24 on
                             any TCP
===========  ==============  ================================================

A block is 32 rules, one code group, and is the cross product of 4 source
classes with 8 destination classes or of 8 with 4 (in the ratio 2 to 3),
drawn from source classes 1 to 44 and destination classes 1 to 40. Each
class of a block is widened to a range of two classes with probability 0.1.
The blocks are built in rounds, and within one round no source or destination
class repeats, so each class appears about once per round. Blocks per port
class fall as 1/rank, which gives 12, 6, 4, 3, 2, 2, 2, 1, 1 and 1 TCP blocks
on port classes 5 to 14 and 4, 2 and then 1 UDP block on port classes 17 to
24. Actions are random 39-bit values.

The field distributions that result are given below. Class 0 of the source,
destination and port fields stands for every address or port without a class
of its own.

=============  ========  ========================  ========================
Field          Labels    Specific rules 0-1663     Broad rules 1664-2047
=============  ========  ========================  ========================
source         49        exact 90.9%, range of     zone of 8 50.0%, set of
                         2 9.1%, wildcard 0%       24 0.5%, wildcard 49.5%
destination    41        exact 86.1%, range of     zone of 8 41.7%, exact
                         2 12.0%, range of 5       3.4%, wildcard 54.9%
                         1.9%, wildcard 0%
port           33        exact 90.4%, wildcard     exact 96.1%, wildcard
                         9.6%                      3.9%
protocol       4         exact 98.1%, wildcard     exact 100%
                         1.9%
=============  ========  ========================  ========================

Over all 2,048 rules the wildcard share is 9.3% for the source, 10.3% for
the destination, 8.5% for the port and 1.6% for the protocol. The labels in
use are source classes 0 to 48, destination classes 0 to 40, port classes 0
to 32 and the protocols 1, 6, 17 and 47 (47 appears in keys only). The
encoded bitmaps take 479, 468, 183 and 8 of the 512 code addresses of fields
0 to 3.

7.2 Keys
--------

The key stream holds 1,500 keys (seed 600), with the key index as tag. The
key mix is as follows.

===========  =====  ===========================================================
Kind         Share  Labels
===========  =====  ===========================================================
public       35%    a public rule's classes, source class 0
specific     56%    a rule of code groups 1 to 51, group g drawn with weight
                    1/g^1.6 and the rule uniformly within it
broad        5%     a rule of 1664 to 2047, its wildcard fields class 0 with
                    probability 0.7
unmatched    4%     port class 0 and protocol 47 or UDP, source class 0 with
                    probability 0.7
===========  =====  ===========================================================

Fields that a chosen rule leaves as a wildcard otherwise take a random label
in use. Keys are offered at one per cycle whenever the sender holds a
credit. The bench reports ``FIGURE keys_per_cycle`` as 1,000 divided by the
number of core cycles between the results of keys 200 and 1,200, numbered
from 0, which leaves the first 200 keys for warm-up.

7.3 Figures
-----------

The model's results for the stream are summarised below. Every lookup was
cross-checked against the AND of the decoded bitmaps.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
public hits                    34.1%
specific hits (rules 32-1663)  56.3%
broad hits (rules 1664-2047)   5.8%
misses                         3.9%
steps per lookup, mean         2.90 (2.92 over keys 200 to 1,199)
steps, median                  1
steps, 90th percentile         11
steps, 99th percentile         21
steps, maximum                 26
lookups above 23 steps         3 of 1,500 (0.2%)
ring writes                    3,285 (127 descriptors, 1,138 codes,
                               2,020 actions)
=============================  ==========================================

The steps are distributed as follows.

=======  ======
Steps    Share
=======  ======
1        77.9%
2        3.5%
3-5      5.1%
6-10     3.3%
11-15    5.5%
16-20    3.6%
21-23    0.9%
24-26    0.2%
=======  ======

The mean of 2.90 steps is well under the 6.7 of section 6.1. The 99th
percentile of 21 steps needs 2.4 x 21 + 8 = 58 of the 64 reorder slots, and
only the three lookups of 24 to 26 steps (66 to 70 slots) can stop dispatch
at 0.6 keys per cycle. The long lookups are broad hits and misses of
classes that also appear in many blocks, whose lists are walked to the end.

The cycle-level estimate of ``model/acl_throughput.py`` models four
partitions of C contexts, a four-entry request queue and C + 4 credits per
partition, the 64-entry reorder buffer, the 16-entry ingress FIFO, the
four-cycle step loop with one issue per partition per cycle, and the latency
of section 3.3. Its figures for the stream are given below.

==========  ==================  ============================
CONTEXTS    keys per cycle      with an unbounded reorder
                                buffer
==========  ==================  ============================
2           0.660               0.688
3           0.779               0.918
4           0.794               0.977
5           0.794               0.977
6           0.794               0.977
==========  ==================  ============================

Every value of ``CONTEXTS`` from 2 to 6 meets 0.6 keys per cycle. From three
contexts on the reorder buffer is the limit, because at one key per cycle a
lookup of L steps fills 4L + 13 slots, and every lookup of more than 12
steps in the stream stops dispatch for a while. The estimate does not model
configuration writes, which take no S0 slot during the measured window.

8. Sizes
========

8.1 Partition
-------------

The partition holds the eight code memories and about 22,000 cells, the
hand-off estimate. Of these cells about 1,600 are flops at ``CONTEXTS`` = 4,
counted from the registers of section 3.2 (pin registers 178 bits, request
queue 328, contexts 344, codes in S1 256, decoded codes in S2 about 440,
control and result about 50). Each further context adds about 86 flops. The
mean cell area of 0.13 um² is an estimate for a synthesized mix of this
library and is replaced by the figure of the first synthesis. The outline
follows from the areas below at 52% utilization.

===========================  ======  ==============  ===========
Item                         Count   Unit area, um²  Area, um²
===========================  ======  ==============  ===========
code memory, 16.72 x 42.00   8       702.2           5,618
standard cells               22,000  0.13            2,860
total                                                8,478
===========================  ======  ==============  ===========

An area of 8,478 um² at 52% needs 16,304 um², and the outline is set at
112 x 146 um (16,352 um², aspect 1:1.30). The four columns of memories with
a 6 um channel on the pin side of each take 4 x (16.72 + 6) = 90.9 um of the
112 um width, and the two rows take 84 um of the 146 um height. The outline
is sized again from the first synthesis and fixed at RTL freeze.

8.2 Top
-------

The top holds the four partitions, five memories and about 12,000 cells of
its own. About 4,200 of these are flops, of which 1,860 are in the reorder
buffer (64 entries of hit, rule, tag and valid) and 768 in the ingress FIFO.
Its areas are as follows.

===============================  ======  ==============  ===========
Item                             Count   Unit area, um²  Area, um²
===============================  ======  ==============  ===========
partition, 112 x 146             4       16,352          65,408
descriptor memory, 8.36 x 42.00  4       351.1           1,404
action memory, 20.33 x 166.60    1       3,387           3,387
standard cells                   12,000  0.13            1,560
===============================  ======  ==============  ===========

The outline is 325 x 325 um. Across, it holds the west column (44 um), two
partitions (112 um each) with the 12 um channel between them, and the east
column (45 um). Upward, it holds two partitions and the 30 um spine, 322 um,
which leaves 1.5 um between each row of partitions and the die edge. The
top's own memories and cells take 6,351 um² of the 40,217 um² outside the
partitions (16%), so the outline is set by the partitions and channels.

9. Floorplan
============

9.1 Partition
-------------

Coordinates are in um from the partition's south-west corner, in its own R0
orientation. The eight memories stand in two rows of four against the north
edge, one column per field, with field f in column f counted from the west.
Each column holds the field's memory for addresses 0 to 255 in the upper row
and 256 to 511 in the lower row. The memories are placed R0, so their pins
face west onto the 6 um channel beside each column.

============================  ==================  ==================
Object                        x                   y
============================  ==================  ==================
memory column f               6 + 22.72 f         62 to 146
stream decoder of field f     below column f      about 40 to 62
context table, merge          middle              about 12 to 40
request pins                  4 to 40             south edge
configuration pins            42 to 70            south edge
clock pin                     56                  south edge
response pins                 72 to 100           south edge
============================  ==================  ==================

Reset and scan pins stand beside the clock pin. Pins are on M5.

9.2 Top
-------

Coordinates are in um from the die's south-west corner. The partitions
``u_part0`` (north-west) and ``u_part1`` (north-east) are placed R0 with
their pins facing south onto the spine, and ``u_part2`` and ``u_part3``
below them are mirrored (MX) with their pins facing north onto the spine.

=====================  ============  ==============  ===========
Object                 x             y               Orientation
=====================  ============  ==============  ===========
``u_part2``            44 to 156     1.5 to 147.5    MX
``u_part3``            168 to 280    1.5 to 147.5    MX
spine                  44 to 280     147.5 to 177.5
``u_part0``            44 to 156     177.5 to 323.5  R0
``u_part1``            168 to 280    177.5 to 323.5  R0
north channel          156 to 168    177.5 to 325
south channel          156 to 168    0 to 147.5
descriptor memories    2 x 2 group   120.5 to 204.5  MY
                       in 4 to 40
action memory          about 300     79.2 to 245.8   R0
                       to 320.3
=====================  ============  ==============  ===========

The spine carries dispatch, the request and response registers of the four
partitions and the ring interface. The west column holds the key pins at
spine height, the ingress FIFO and the four descriptor memories, whose pins
face east toward dispatch. The east column holds the reorder buffer, the
action memory centred on the spine with its pins facing west, and the result
pins. The ring pins stand on the north edge above the north channel, through
which the ring reaches the spine. Clock, reset and scan pins stand on the
south edge below the south channel. Top signals cross the partitions on M6
and M7, and the channels between the partitions are plain.

10. Clocking
============

The core clock tree starts at the south-centre ``clk`` pin, runs up the
south channel to a trunk along the spine and drives the four partition clock
pins, the top's flops and its five memories. Memory clock pins are balanced
with the flops, not on a tree of their own. Each partition clock pin is
driven early by that partition's own insertion delay, so that the sinks of
both levels arrive together. The targets below are the requirement's limits
and the planned arrivals, which are estimates until clock tree synthesis.

============================================================================  ======================
Item                                                                          Value
============================================================================  ======================
insertion, ``clk`` pin to any flop or memory clock pin, partitions included   595 ps at most
skew between any two such pins                                                100 ps at most
planned arrival at every sink                                                 450 ps, within 50 ps
partition insertion, clock pin to sinks                                       about 200 ps
planned arrival at partition clock pins                                       about 250 ps
============================================================================  ======================

The ring clock has its own tree, from the south-centre ``ring_clk`` pin up
the south channel to the ring interface in the spine and on up the north
channel to the ring port registers. It is not balanced with the core clock.
In ``shift`` both clocks run at 10 ns on the same trees, and every clock
gate is enabled by ``scan_en``.

11. Partition port budgets
==========================

Every partition port is budgeted against the partition's clock pin with the
partition's own tree propagated. The budgets below hold for every pin except
the clock, and must be met in all four placed instances.

=========  ===========  ===========
Ports      Maximum      Minimum
=========  ===========  ===========
inputs     400 ps       30 ps
outputs    400 ps       30 ps
=========  ===========  ===========

Both sides of every crossing are registered, at the partition pins (edges 4
and 9 of section 3.3) and in the spine. The input budget is derived as
follows.

=============================================================  ==========
Part of the input path                                         Delay
=============================================================  ==========
top sink arrival after the partition clock pin (section 10)    200 ps
spine register clock to output, slow corner                    50 ps
up to 150 um of buffered wire to the partition pin             100 ps
margin for skew and derate                                     50 ps
total, the input budget                                        400 ps
=============================================================  ==========

The partition's own pin-to-register paths keep 941 - 400 - 28 = 513 ps
against an ideal clock, over 500 ps. The output budget is the same 400 ps,
which leaves a partition register, clocked about 200 ps after the pin, about
300 ps for its clock-to-output and the wire to its pin. The top's share of an
output crossing is at most 100 ps of wire and the setup of a spine register.
The minimum of 30 ps covers hold at the fast corner, where a register's
clock to output and the shortest wire give at least that. The budgets are
rebalanced from flat timing.

12. Power
=========

The partition routes and brings out its supplies on M1 to M5, with its
supply pins on M5. The top builds its mesh on M8 and M9 and reaches the
partitions through M6 and M7 straps over them. The static IR-drop limit of
3% per rail is shared out between the levels as follows, at the slow-corner
supply of 0.63 V.

===========  ======  =======
Level        Share   Drop
===========  ======  =======
partition    1%      6.3 mV
top          2%      12.6 mV
total        3%      18.9 mV
===========  ======  =======

The IR analysis takes 3.5 mW for each code memory, 2.0 mW for each
descriptor memory and 6.0 mW for the action memory, all estimates. The top's
analysis adds each hardened partition's own measured power to its
instances. The block is assumed to be fed from VDD and VSS bumps on M9 in a
staggered array of 50 um pitch over the whole block, VDD and VSS alternating
along each row and each row offset by 25 um from the one before, which puts
seven rows of seven bumps over the 325 um outline.

13. Scan
========

Every functional flop is a scan flop with a synchronous reset, and the
reset synchronizers are bypassed by ``test_mode``. The 20 chains are on
``scan_in`` and ``scan_out`` [19:0] as follows.

================  ========================================================
Chains            Contents
================  ========================================================
0                 the top's ring-domain flops, alone
1 to 3            the top's core-domain flops
4 + 4p to 7 + 4p  the four chains of partition p, on its ``scan_in`` and
                  ``scan_out`` [3:0]
================  ========================================================

No chain crosses a clock domain. At the estimates of section 8 a partition
chain holds about 400 flops and a top core chain about 1,300, which shift
in 13 us at 10 ns.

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
``CONTEXTS`` lookups at a time (6 as built). Tables are written, and status is
read, over a daisy-chained register ring on its own clock.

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

A count of 0 in any field is an empty bitmap, and the lookup ends as a miss in
its first step without reading a code. Such a lookup still takes a context and
an S0 slot (section 3.3). A count above 512 is treated as 512. Code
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
The stages are as follows.

=======  =========  ============================================================
Stage    Name       Work
=======  =========  ============================================================
S0       issue      choose the context that issues, or a new request, and drive
                    the address of each field's current code to its memories
S1       read       memory access, four codes registered, together with the
                    lowest-numbered field whose code is sparse and that code's
                    four indices
S2       decode     rule ranges, masks and index lists, and the membership of
                    each registered sparse index in the other three codes
S3       merge      window, AND, first-set detect, hit or advance
=======  =========  ============================================================

Every step reads the current code of each field again, so a context holds
only each field's code address and remaining count.

Requests reach the contexts through a four-entry request queue, which is
bypassed while it is empty. The request at the head of the queue is given the
lowest-numbered free context in every cycle in which a context is free.
Contexts are ranked by the order in which they were given their requests, and
in each cycle the ready context that was given its request first issues. A
context is ready again in the cycle after its S3, unless its lookup ended
there. A new request issues in the cycle in which it is given a context when
no other context is ready. Otherwise it is ready at once and, as the latest,
ranks below every other ready context.

A configuration write takes the S0 slot of the cycle after it is registered
at the partition pins, and no context issues in that cycle. A request can
still be given a context in that cycle. A request registered at the pins
together with a configuration write therefore issues one cycle later and
reads the new word.

3.3 Latency
-----------

Latency counts from the clock edge that samples ``key_valid`` to the edge that
launches ``res_valid``. A lookup of one step without contention takes 13
cycles, as follows.

====  ==========  ===========================================================
Edge  Unit        Event
====  ==========  ===========================================================
0     ingress     key registered at the port
1     dispatch    key leaves the ingress FIFO with its partition and reorder
                  slot reserved, descriptor memories capture the four labels
2     descriptor  descriptors registered
3     dispatch    request registered for the reserved partition
4     partition   request registered at the partition pins
5     partition   S0 ends, memories capture the code addresses
6     partition   S1 ends, codes registered
7     partition   S2 ends, decode registered
8     partition   S3 ends, result registered
9     partition   response registered at the partition pins
10    reorder     response registered near the reorder buffer, with its
                  slot predecoded for the write select of the 64 entries
11    reorder     entry written, head retires, action memory captures the rule
12    action      action registered
13    result      ``res_valid`` and ``res_data`` launched
====  ==========  ===========================================================

Each further step adds 4 cycles. A lookup with a count of 0 takes a context
and an S0 slot like any other and passes through S1 to S3 without reading a
code. Its response is registered at edge 9, so it also takes 13 cycles.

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
read status         2, 3   replaced by the counter's [15:0] and [31:16];
                           in a read frame that ends before word 3, word 2
                           is free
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

Status is a set of 32-bit core counters, listed below. Each event is
registered once before it is counted, so every counter counts its event one
core cycle after it.

=======  ==================  ====================================================
Counter  Name                Counts
=======  ==================  ====================================================
0        keys                keys accepted at the key port
1        hits                results launched with hit set
2        misses              results launched with hit clear
3        writes              ring writes completed by the core, a write repeated
                             across a core reset counting twice
4        dispatch_stalls     cycles in which the key at the head of the ingress
                             FIFO waited because no partition credit or no
                             reorder slot was free
5        cycles              core clock cycles out of reset
6        key_drops           keys sampled out of reset that found no room in the
                             ingress FIFO (release 1.1; reserved in release 1.0)
7        reserved            read as 0
=======  ==================  ====================================================

The ingress gives a one-cycle drop event for a key at the port that is
neither passed straight to the head register, taken into it, nor stored.
That is a key that meets a held head key, a full store and no key leaving.
Like the other events it is registered once before it is counted.

A cycle in which a descriptor write holds the head key back is not counted
by ``dispatch_stalls``, unless no partition credit or no reorder slot is free
in it as well. Counters wrap at 2^32 and clear on core reset.

The ring side keeps a shadow copy of all counters (six in release 1.0,
seven from release 1.1), taken at one core
cycle and refreshed by the same kind of handshake as a write. The shadow is
held from a read header that this block takes through word 3 of that frame,
so the two halves of a counter, and all counters of one frame, come from one
copy. Later words of the frame, and frames taken by other blocks, do not
hold it. The copy that a read returns was taken no more than 24 ``ring_clk``
cycles before the read's header, as the interface description (section 5.4)
states, whatever the length of the block's earlier read frames.

The shadow has no reset. After a ring reset, a read whose header comes
before edge 30 of the rise may return the copy taken before the reset, which
after power-up is unknown. From edge 30 the bound of 24 cycles holds again.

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
``res_valid`` is reset, but ``res_data`` is not and holds the last result,
which is meaningful only with ``res_valid`` high. The status acknowledge
has no reset, so a core reset never withdraws it while the ring side still
requests a copy, and every shadow copy comes from one core cycle (design
review, section 3).

A ring reset holds the ring outputs idle (frame low, data zero), loses frames
that arrive, and withdraws a pending write. After a ring reset ends, the
block ignores its input, and forwards nothing, until it has seen the frame
flag low, so that it never takes part of a frame as a header. Software must
repeat its writes after a ring reset. A ring reset leaves the status shadow
as it was (section 4.3).

The memories have no reset. After power-up the descriptor, code and action
tables are unknown, and every word that a key can read must be written
before the key is sent. A lookup that reads an unwritten word gives an
unspecified result, but it still ends and returns its result in order.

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

The reorder buffer holds a tag and a result in each of its 64 entries. At
edge 10 each partition's response is registered together with its slot,
predecoded on the way from the partition pins into two one-hot groups of
eight that are cleared when the response is not valid. The write select of
an entry is the AND of one bit from each group. Each partition has the
following two predecode registers, which share the response's synchronous
reset.

===============  =====  =================================================
Register         Bits   Contents
===============  =====  =================================================
``slot_low``     8      one-hot of ``rsp_slot[2:0]``, zero when not valid
``slot_high``    8      one-hot of ``rsp_slot[5:3]``, zero when not valid
===============  =====  =================================================

The arrival path from the pins thus holds a 3-to-8 decode with a fan-out
of 8, where a select decoded in full would put a 6-to-64 decode with a
fan-out of 256 into the top's 550 ps share of the response ports (section
11). At edge 11 an entry whose select bit is set takes that response, so its
clock-gate enable and its result input are an AND2 and one AND-OR level
behind registers. The head retires in the same edge, and a response for the
head's own slot is passed straight from the response register.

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
The bench's measurement at the chosen value of ``CONTEXTS`` is given in
section 8.1.

8. Sizes
========

8.1 Partition
-------------

The first synthesis of the partition at ``CONTEXTS`` = 6 gave 10,512 cells,
of which 1,692 are flops, 43 are clock gates and 8 are the code memories.
The hand-off estimate was about 22,000 cells. Trial syntheses with generic
mapping gave about 8,000, 8,800 and 9,600 cells at ``CONTEXTS`` = 2, 4 and
6, about 400 cells for each further context, so 6, the largest value
accepted, is the one nearest the estimate. The bench's workload run measures
0.7722 keys per cycle at this value, against the 0.6 required and the
model's 0.794 (section 7.3).

The flop count is close to the one expected from the registers of section
3.2, which was about 1,600 at ``CONTEXTS`` = 4 and 86 for each further
context, or about 1,770 at 6. The estimate was high in its combinational
logic, and no logic was added to approach it.

The outline follows from the synthesized areas at 52% utilization. The
areas are as follows.

==================================  ======  ===========
Item                                Count   Area, um²
==================================  ======  ===========
code memory, 16.72 x 42.00          8       5,617.9
standard cells, synthesized         10,382  1,376.6
scan flops in place of plain flops  1,692   123.3
total                                       7,117.8
==================================  ======  ===========

At 52% the core needs 13,688.1 um². At an aspect of 1.3 (height over width)
that is 102.61 um wide, rounded up to whole sites and rows, 102.654 x
133.650 um (13,719.7 um²). The synthesized cells and memories fill 51.9% of
it, and 52.0% once the tap cells are inserted at the floorplan. The die adds
a margin of 1.08 um all round, 104.814 x 135.810 um (aspect 1.296). The mean
area of a synthesized cell is 0.133 um², against the 0.13 um² assumed before
synthesis.

The four memory columns take 4 x 16.72 = 66.9 um of the 102.8 um core width,
and the four channels on their pin side, the one west of field 0 included,
share the rest, about 9 um each. The plan's 6 um channels overflowed in
global routing (design review, finding B6). The two rows take 84 um of the
133.7 um height, which leaves 48.6 um below the array, less a 1 um halo,
for the logic. Rows are cut across the channels, so that they carry wires
alone. The flow derives the outline in this way from every synthesis, until
it is fixed at RTL freeze.

8.2 Top
-------

The top's synthesized netlist holds 12,781 cells, counting the four
partition instances and its five memories. Of these, 4,070 are flops, 4 are
reset-synchronizer flops with an asynchronous clear and 154 are clock gates.
The reorder buffer holds 2,025 of the flops, and the ingress FIFO with the
key port 860. The hand-off estimate was about 12,000 cells of the top's own,
which its 12,772 standard cells match closely.

The four partitions and the top hold about 55,000 cells in all
(4 x 10,512 + 12,781, less the four partition instances), against the
hand-off estimate of about 100,000. The estimate was high, and nothing was
padded to approach it.

The top's areas are as follows.

=================================  ======  ==============  ===========
Item                               Count   Unit area, um²  Area, um²
=================================  ======  ==============  ===========
partition, 104.814 x 135.810       4       14,234.8        56,939.2
descriptor memory, 8.36 x 42.00    4       351.1           1,404.5
action memory, 20.33 x 166.60      1       3,387.0         3,387.0
standard cells, with scan flops    12,772                  2,370.4
total                                                      64,101.1
=================================  ======  ==============  ===========

Across, the outline holds the west column (28 um), two partitions with the
12 um channel between them and the east column (46 um), 295.844 um, which is
rounded up to whole sites, 295.866 um. Upward it holds two partitions and the
30 um spine, 301.620 um, which is rounded up to whole rows, 301.860 um. The
die adds 1.08 um all round, 298.026 x 304.020 um. The top's own memories and
cells take 7,161.9 um² of the 32,312.3 um² outside the partitions (22%), so
the outline is set by the partitions, the columns and the spine.

The west column holds the four descriptor memories stacked in one column
(8.36 um wide), a 6 um channel on their pin side toward the partitions, and
13.7 um beside the west edge for the key port. Stacked, the memories are
168.5 um tall, which fits beside the spine within the height of the
partitions, and the column is 16 um narrower than a group of two by two
would need. The east column holds a 6 um channel beside the partitions, the
action memory (20.33 um wide) and 19.7 um for the result registers and pins.

9. Floorplan
============

The outlines, placements and pins below are those that the flow's scripts
set. The figures of section 9.3, and the regions in which the logic lies,
were measured in the placement run of 2026-12-22 (runs/).

9.1 Partition
-------------

Coordinates are in um from the partition's south-west corner, in its own R0
orientation. The core spans 1.08 to 103.842 across and 1.08 to 134.730
upward. The eight code memories stand in two rows of four, flush with the
north and east edges of the core, one column per field with field 0 at the
west. Each field's first memory (addresses 0 to 255) is in the lower row,
next to the logic below it, and its second (256 to 511) is in the upper row.
The memories are placed R0, so their pins face west, onto the channel of
about 9 um between two columns or, for field 0, between the core's west edge
and the array.
The two rows stand 0.48 um apart, since the upper memory's lowest pin lies
on its lower edge. Positions are rounded down onto the site grid across and
onto the M4 track pitch upward. The memories stand as follows.

=======  ===================  ===================  ===================
Field    x                    y, addresses 0-255   y, addresses 256-511
=======  ===================  ===================  ===================
0        10.098 to 26.818     50.208 to 92.208     92.688 to 134.688
1        35.748 to 52.468     50.208 to 92.208     92.688 to 134.688
2        61.344 to 78.064     50.208 to 92.208     92.688 to 134.688
3        86.994 to 103.714    50.208 to 92.208     92.688 to 134.688
=======  ===================  ===================  ===================

The pins stand on M5 along the south edge, on tracks clear of the supply
straps, and the logic lies below the array. The pins and the regions that
hold the middle 90% of each group's registers in the first placement run,
with the plan's 6 um channels, are listed below; they were not measured
again after the channels were widened.

=========================================  =====================  ==========
Object                                     x                      y
=========================================  =====================  ==========
request pins                               2.1 to 33.6            south edge
configuration pins                         33.6 to 49.3 and       south edge
                                           55.6 to 71.3
``rst_n``, ``scan_en``, ``test_mode``,     49.3 to 51.9           south edge
``scan_in``
``clk``                                    52.5                   south edge
``scan_out``                               53.0 to 55.1           south edge
response pins                              73.4 to 99.7           south edge
request queue                              11 to 33               4 to 17
context table                              17 to 39               10 to 43
code registers and sparse selection        41 to 75               38 to 58
decode                                     48 to 72               8 to 33
merge and response registers               50 to 71               2 to 13
=========================================  =====================  ==========

9.2 Top
-------

Coordinates are in um from the die's south-west corner, from the placement
run of 2026-12-22, whose partition was 0.108 um wider than the frozen one.
The top's outline and the east positions follow the partition's width in
every run. The core spans 1.08
to 296.946 across and 1.08 to 302.940 upward. The partitions ``u_part0``
(north-west) and ``u_part1`` (north-east) are placed R0 with their pins
facing south onto the spine, and ``u_part2`` and ``u_part3`` below them are
mirrored (MX) with their pins facing north onto the spine. The east
partitions start a whole number of M5 track pitches (0.048 um) after the
west ones, rounded down, so the channel between them is 11.958 um and never
wider than 12 um. The north row is rounded down onto the row grid, so the
spine is 29.970 um tall. The descriptor memories are mirrored (MY) with
their pins facing east, field 0 at the top, and the four are centred on the
spine. The action memory is placed R0 with its pins facing west and is
centred on the spine. The partitions, memories and channels stand as
follows.

====================  ====================  ====================  ===========
Object                x                     y                     Orientation
====================  ====================  ====================  ===========
``u_part2``           29.088 to 134.010     1.080 to 136.890      MX
``u_part3``           145.968 to 250.890    1.080 to 136.890      MX
spine                 29.088 to 250.890     136.890 to 166.860
``u_part0``           29.088 to 134.010     166.860 to 302.670    R0
``u_part1``           145.968 to 250.890    166.860 to 302.670    R0
north channel         134.010 to 145.968    166.860 to 302.940
south channel         134.010 to 145.968    1.080 to 136.890
``u_desc0``           14.736 to 23.096      193.860 to 235.860    MY
``u_desc1``           14.736 to 23.096      151.740 to 193.740    MY
``u_desc2``           14.736 to 23.096      109.620 to 151.620    MY
``u_desc3``           14.736 to 23.096      67.500 to 109.500     MY
``u_action``          256.896 to 277.226    68.580 to 235.180     R0
====================  ====================  ====================  ===========

The pins on the west and east edges are on M4, and those on the north and
south edges on M5. They stand as follows.

=======================================  ======  ==================
Pins                                     Edge    Span
=======================================  ======  ==================
``key_valid``, ``key_data``,             west    y 131.9 to 171.9
``key_credit``
``res_valid``, ``res_data``              east    y 126.9 to 176.9
``ring_in_frame``, ``ring_in_data``      north   x 135.0 to 139.8
``ring_out_frame``, ``ring_out_data``    north   x 140.2 to 145.0
``scan_in``                              south   x 134.5 to 138.4
``rst_n``, ``scan_en``, ``ring_clk``     south   x 138.5 to 139.7
``clk``                                  south   x 140.0
``ring_rst_n``, ``test_mode``            south   x 140.3 to 141.5
``scan_out``                             south   x 141.6 to 145.5
=======================================  ======  ==================

The spine carries what has a one-cycle path to the partitions' pins or the
dispatch: dispatch with the request registers, the response registers, the
reorder buffer, and in its west half the configuration block and the status
event registers, whose decoded write strobes and events reach dispatch and
the reorder buffer in the same cycle. The ingress FIFO lies at the west end
of the spine and in the west column beside the key pins, the reorder buffer
in the spine's east half, and the result registers between the action memory
and the result pins. From release 2.0 the units without such a path stand
north of the spine. The ring stop with its synchronizers lies in the channel
between the north partitions, below the ring pins. The status counters with
their snapshot, and the ring's shadow, lie in the west column above the
descriptor memories, so that only the shadow's read word crosses u_part0.
Global placement holds these units in regions, which are removed before
legalisation, and the floorplan check holds each in its area. The core's
reset synchronizer stands at the south edge of the spine, above the clock
pin. Top signals cross the partitions on M6 and M7.

9.3 Placement run
-----------------

The placement run of 2026-12-22 (runs/) measured the figures below at the
slow corner, with 5% derates, 28 ps of setup uncertainty and ideal clocks.

=====================  ============================  ============================
Figure                 Partition                     Top
=====================  ============================  ============================
die, um                104.922 x 135.810             298.026 x 304.020
core, um               102.762 x 133.650             295.866 x 301.860
utilization            52.6% at the floorplan, tap   72.2%, the partitions
                       cells included                counted as macros
setup slack            +110.6 ps                     +126.3 ps
worst setup path       request queue head to code    reorder response slot to
                       memory enable (S0)            the done flags
total negative slack   0                             0
SLVT share of cells    0% (limit 25%)                0% (limit 25%)
=====================  ============================  ============================

Hold is repaired after clock tree synthesis. At placement, with ideal
clocks, the worst hold slack at the fast corner is -2.6 ps in the partition
(code memory write data) and +1.3 ps at the top.

10. Clocking
============

The core clock tree starts at the south-centre ``clk`` pin, runs up the
south channel to a trunk along the spine and drives the four partition clock
pins, the top's flops and its five memories. Memory clock pins are balanced
with the flops, not on a tree of their own. Each partition clock pin is
driven early by that partition's own insertion delay, so that the sinks of
both levels arrive together. The targets below are the requirement's limits
and the planned arrivals, which are estimates until clock tree synthesis.
The placement run of section 9.3 ends before clock tree synthesis and times
ideal clocks.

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
the south channel and across the spine to the ring interface and the ring
port registers in the north channel. It is not balanced with the core clock.
In ``shift`` both clocks run at 10 ns on the same trees, and every clock
gate is enabled by ``scan_en``.

After the top's detailed route, a clock ECO in the final stage corrects
arrivals that the tree was built to from estimates, with the router's
parasitics at the slow corner. Only threshold flavours change: the kit's
LVT, RVT and SLVT cells of one kind share their layout, so no wire moves.
Buffers that clock only memories go to a slower flavour while their memory
is clocked earlier than 35 ps before the top's flop mean, and never past
5 ps before it; a leaf buffer whose registers are all clocked over 20 ps
after the mean, one of them over 40 ps, goes to a faster flavour. A memory
clocked later than 5 ps before the mean gets faster buffers in the same way.
On the fifth top layout the ECO swapped 15 buffers; the action memory moved
from 83.3 to 59.3 ps before the flop mean, the limit of its own two buffers.

Right after the tree, a leaf whose registers' clock slew passes 55 ps at the
slow corner, on the placement estimate, is split where its registers lie
furthest apart: the far group gets a buffer of its own at its centre, driven
from the same net, so that its registers stay at their tree level. On the
first end-to-end layout a leaf of the dispatch's gated request clock held
registers from x = 25 to 142 um, and four of them had 63.6 ps of clock slew
at TT, against sign-off's limit of 60 ps.

11. Partition port budgets
==========================

Every partition pin except ``clk``, ``scan_en`` and ``test_mode`` is
budgeted against the partition clock, counted from the mean clock arrival
at the partition's registers, which is the clock edge itself while clocks
are ideal. The budgets must be met in all four placed instances. ``rst_n``
is budgeted like the other inputs, because it comes from a register at the
top. ``scan_en`` and ``test_mode`` have no budget: they are static within a
mode, and no run times their change. The budgets are as follows.

===================================================  =====  =========  ==========================
Ports                                                Mode   Latest     Earliest change
===================================================  =====  =========  ==========================
``req_*``, ``cfg_*``, ``rst_n``                      func   550 ps     30 ps after the mean
``scan_in``                                          func   550 ps     10 ps after the mean
``rsp_*``, ``scan_out``                              func   550 ps     10 ps before the mean
``req_*``, ``cfg_*``, ``rst_n``                      shift  5.0 ns     30 ps after the mean
``rsp_*``                                            shift  4.5 ns     30 ps before the mean
``scan_in``, ``scan_out``                            shift  4.5 ns     30 ps after, before
``scan_en``, ``test_mode``                           both   none       none: static within a mode
===================================================  =====  =========  ==========================

For an input, the latest figure is when it may arrive at the pin. For an
output, it is how much of the period the top needs after the pin, so the
partition must drive the pin within 941 - 28 - 550 = 363 ps of the mean. In
``shift`` the partition clock runs at 10 ns, and the other inputs and
outputs take 50% and 45% of it, like the top's key and result ports. Each
partition chain is a chain of the top, whose scan ports reach the
partition's through top buffers alone, with no register between. The top's
own scan ports take 4.0 ns of the period, so the partition's take 4.5 ns: in
flat timing of the eda1d17 build the scan inputs arrived up to 4,195.0 ps
after the mean and the scan outputs left the top 4,275.0 ps of the period,
against a first budget of 4.0 ns, while those crossings kept 5.6 ns of
slack.

The first budgets, 400 ps and 30 ps each way, followed from the spine
floorplan: a spine register within about 150 um of buffered wire of every
pin that it serves, with 100 ps of skew, 50 ps of clock to output and 150 ps
of reserve. Flat timing of the end-to-end build of commit eda1d17 then
measured both sides of every crossing in all four instances. The table
below gives, for each crossing of the func mode, the worst figure of the
top (from flat timing, worst of the four instances), what the partition's
own paths need (from the partition alone with its constraints), and the
margin that each level keeps under the old and the new budget.

==========================  =========================  ==================  ===========  =================  =================
Crossing                    Top, worst instance        Partition needs     Budget       Margin, top        Margin, partition
==========================  =========================  ==================  ===========  =================  =================
inputs, latest arrival      368.7 ps                   136 to 143 ps;      400 -> 550   31.3 -> 181.3 ps   370 -> 220 ps;
                                                       272 ps (``rst_n``)                                  241 -> 91 ps
inputs, earliest change     44.5 ps                    15.2 ps             30           14.5 ps            14.8 ps
outputs, top's share        358.9 ps                   154 ps              400 -> 550   41.1 -> 191.1 ps   359 -> 209 ps
outputs, earliest change    needed until -53.6 ps      changes from        -30 -> -10   23.6 -> 43.6 ps    62.9 -> 42.9 ps
                                                       +32.9 ps
==========================  =========================  ==================  ===========  =================  =================

The partition's needs are 941 - 28 - budget - slack, from its own slack at
the slow corner behind its inputs (``req_*``, ``cfg_*``, ``rst_n``) and
ahead of ``rsp_*``, and for hold its slack at the fast corner against the
old 30 ps. Each new budget lies about halfway between what the two levels
need, so that each keeps a similar margin, and no level keeps less than
40 ps. The input hold budget was already halfway and stays. ``rst_n`` has the
inputs' budget although it needs more behind its pin, because its 91 ps
suffice.

The partition's timing views give only what its own paths need, which is
looser than these budgets, so the top's flow holds the budgets itself, in a
block of its constraints that sign-off, flat timing and the top's timing
models leave out. At the partitions' clock pins it sets 48 ps of setup
uncertainty (20 ps above sign-off's) and 55 ps of hold uncertainty (47 ps
above), it times the partitions' early arcs at 50%, and it places a setup
data check of -805 ps from each partition's clock pin to each of its
inputs but ``scan_en`` and the scan ports. The check counts from the clock
pin's early arrival, which carries the early derate of 0.95, less the
48 ps of uncertainty, with the common clock path's pessimism given back. At
SS in release 2.2's build (commit 2214bf2) that let an input arrive 3.7 ps
later than the 550 ps budget, counted from the mean of the pin's early and
late arrivals as flat timing counts it (``u_part0`` and ``u_part2``). The check
keeps hold repair from carrying an input far past the budget. Flat timing
judges the budgets in all four instances.

The partition's timing views give every input a slew limit of 320 ps, the
kit's limit on the cells behind the pins. Without it neither level judged
that slew, and a long top-level wire brought up to 529 ps to a partition's
input hold buffer. Flat timing judges the slew at every pin of both levels.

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
analysis adds to each partition instance the power that the partition's own
sign-off run measured, its memories included.

The block is assumed to be fed from 16 um VDD and VSS bumps on M9, on a
50 um array from (25, 25) um of the die, with VDD and VSS alternating like a
checkerboard (VDD where the column number plus the row number is even). On
the 297.810 x 304.020 um die this gives six rows of six bumps, 18 of each
net. M8 and M9 carry no signals, so each holds pairs of straps at the
layer's greatest width, 2 um, VDD and then VSS 1 um apart, every 6.25 um,
the first VDD strap centred 3.75 um from the die's edge. Eight pairs fall on
each bump pitch, and a VDD bump covers two straps of its own net wholly, a
VSS bump three. In the top's IR analysis each bump feeds each of those
straps at five points 4 um apart, because a single point for each bump
overstates the drop. ``flow/acl_top/bumps.py`` generates these feed points
for the top's sign-off configuration. Up to the end-to-end build of commit
eda1d17 it took the first strap to start at 3.75 um, where pdngen centres
it, so every feed point lay on a strap's edge, 1 um from its centre.

The analysis feeds a hardened block at the centre of each shape of its
supply pins. The partition's abstract therefore gives each M5 supply strap
both whole and in pieces of 5.4 um, the pitch of the top's M6 straps, so
that the partition's current enters along its straps as its rows draw it.
With whole straps alone, each partition's current of about 76 mA entered
at the straps' midpoints, which overstated the drop there.

13. Scan
========

Every functional flop is a scan flop, and every functional reset is
synchronous. The flow swaps each flop for its scan twin after the floorplan,
and stitches the chains by location after global placement: the flops of
each clock domain are ordered along a snake through the placement and cut
into chains of equal length. The kit's scan flop has only an inverted
output, so each stage inverts, and a chain of odd length returns its input
inverted. No chain ends on the first stage of a synchronizer. The four flops with an
asynchronous clear, two in each reset synchronizer, stay plain flops, and
``test_mode`` bypasses them. The 20 chains are on ``scan_in`` and
``scan_out`` [19:0] as follows.

================  ========================================================
Chains            Contents
================  ========================================================
0                 the top's ring-domain flops, alone
1 to 3            the top's core-domain flops
4 + 4p to 7 + 4p  the four chains of partition p, on its ``scan_in`` and
                  ``scan_out`` [3:0]
================  ========================================================

No chain crosses a clock domain. With the synthesized counts of section 8, a
partition chain holds 423 flops and chain 0 the 323 flops of the top's ring
domain. Each of chains 1 to 3 holds about 1,250 of the top's 3,747
core-domain flops, and shifts in about 12.5 us at 10 ns. In the scan
run of 2026-12-22 (runs/) the placed design has 423 flops in each partition
chain, 323 in chain 0 and 1,249 in each of chains 1 to 3. A shift
simulation of the placed netlists flushes a random pattern through every
chain at 10 ns with ``scan_en`` and ``test_mode`` high.

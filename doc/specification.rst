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
first ``count`` indices, and the indices above ``count`` are ignored.

Codes of one bitmap must be in ascending order: every rule held by a code lies
above every rule held by the code before it. Bitmaps of different labels may
share codes, since a descriptor only names a start and a count.

A code is malformed when its type is reserved, a fill has first above last, a
literal has an empty mask, or a sparse code has a count of 0 or above 4. A
malformed code ends the lookup as a miss in the step that decodes it.
Indices of a sparse code that are not ascending are not detected, and the
result of such a lookup is unspecified, but the lookup still ends.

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
is forwarded as it came and its write is discarded. A taken write that finds
the previous write still pending is not accepted, and the block sets the
drop mark in the forwarded header.

The ring side passes a committed write to the core by a four-phase request
and acknowledge through two-flop synchronizers, with the write held stable.
The core acknowledges only after the destination memories have captured the
write: the descriptor or action memory at the top, or the code memories of
all four partitions. A ring master must wait for a write to complete before
it sends the next write to the same block, or the later write is dropped.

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

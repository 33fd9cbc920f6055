=====================================
SWANSEA-ACL lookup engine: interface
=====================================

This description covers what is seen at the pins of ``acl_top`` and
``acl_part`` and through the register ring. The data formats, the ring
frames and the lookup itself are those of the SWANSEA-ACL datasheet
(sections 2 to 4), and the numbers here are the ones a testbench checks.

Clock edges are counted on the clock of the port concerned. For a reset,
edge 1 is the first rising edge at which the reset synchronizer samples the
new level of the reset pin, and edge n is the n-th such edge.

1. Ports
========

1.1 Top
-------

Every input and output of the top is registered at the port. The ports are
as follows.

====================  ===  =====  ========  ===============================================
Port                  Dir  Width  Clock     Use
====================  ===  =====  ========  ===============================================
``key_valid``         in   1      clk       a key is offered in this cycle
``key_data``          in   48     clk       key (datasheet, section 2.1)
``key_credit``        out  1      clk       one pulse returns one credit
``res_valid``         out  1      clk       a result is given in this cycle
``res_data``          out  67     clk       result (datasheet, section 2.1)
``ring_in_data``      in   16     ring_clk  ring word from the previous block
``ring_in_frame``     in   1      ring_clk  frame flag of that word
``ring_out_data``     out  16     ring_clk  ring word to the next block
``ring_out_frame``    out  1      ring_clk  frame flag of that word
``clk``               in   1                core clock, 941 ps
``ring_clk``          in   1                ring clock, 10 ns, asynchronous
``rst_n``             in   1                core reset, low active, asynchronous at the pin
``ring_rst_n``        in   1                ring reset, low active, asynchronous at the pin
``scan_en``           in   1                0 in ``func``, 1 in ``shift``
``test_mode``         in   1                0 in ``func``, 1 in ``shift``
``scan_in``           in   20               scan chains (datasheet, section 13)
``scan_out``          out  20               scan chains
====================  ===  =====  ========  ===============================================

``res_data`` is meaningful only in a cycle with ``res_valid`` high.

1.2 Partition
-------------

All partition pins are synchronous to ``clk``. Field f of a request lies at
``req_start`` [9f+8:9f] and ``req_count`` [10f+9:10f]. The pins are as
follows.

================  ===  =====  ===============================================
Port              Dir  Width  Use
================  ===  =====  ===============================================
``req_valid``     in   1      a request is given in this cycle
``req_slot``      in   6      reorder slot, returned with the response
``req_start``     in   36     first code address of each field
``req_count``     in   40     code count of each field, 0 to 512
``rsp_valid``     out  1      a response is given in this cycle
``rsp_slot``      out  6      slot of the request
``rsp_hit``       out  1      hit
``rsp_rule``      out  11     winning rule, meaningful with ``rsp_hit`` high
``cfg_valid``     in   1      a code write is given in this cycle
``cfg_field``     in   2      field of the code write
``cfg_addr``      in   9      code address
``cfg_data``      in   64     code
``clk``           in   1      core clock
``rst_n``         in   1      registered synchronous reset from the top
``scan_en``       in   1      scan enable
``test_mode``     in   1      test mode
``scan_in``       in   4      scan chains
``scan_out``      out  4      scan chains
================  ===  =====  ===============================================

A request or code write given while ``rst_n`` is low is ignored.

Each request gives exactly one response, in completion order, not in
request order. The partition has no ready output. The top sends a request
only while it holds one of the partition's ``CONTEXTS`` + 4 credits, so the
partition accepts every request. A code write is given to all four
partitions in the same cycle, and each takes the S0 slot of the cycle after
the write is registered at its pins (datasheet, section 3.2).

2. Key port
===========

The parser holds credits, and sends a key (``key_valid`` high with
``key_data``) only while it holds one, spending one credit per key. Every
pulse of ``key_credit`` (high for one cycle) gives back one credit. The
parser starts with no credits after its own reset. The parser must be reset
with the block's core: it counts no pulse launched at edges 1 and 2 after
``rst_n`` falls, and counts every pulse from the one launched at edge 8
after ``rst_n`` rises. The block returns 16
credits after its core reset (section 4.1) and then one credit for every key
that leaves its 16-entry ingress FIFO. A key leaves the FIFO at the edge at
which the descriptor memories capture its labels, which is edge 1 of the
datasheet's latency table (section 3.3) for a key that meets no other
traffic. Its credit pulse is launched at the next edge, unless an earlier
credit is still owed then, because credits are returned in order and at most
one pulse per cycle. A key can be sent in every cycle while credits last.

A key sampled at edge n is accepted when it finds room in the ingress FIFO,
whether or not the parser held a credit for it. It finds room when fewer
than 16 keys are waiting in the FIFO just after edge n, so that a key
leaving at edge n no longer counts, or when one of them leaves at edge
n + 1, whose place the new key then takes. A key that finds no room
is dropped. It gets no result and no credit, and status counter 0 does not
count it. From release 1.1, status counter 6 counts it (section 5.4). A key
offered while the core is in reset is ignored in the same way, and is
counted by neither counter. The block never stalls the parser by any other
means.

3. Result port
==============

Every accepted key gives exactly one result, unless a core reset discards
it, and results leave in the order of their keys. A result is one cycle of
``res_valid`` high, and there is no back-pressure. A miss returns hit 0,
rule 0 and action 0 with the key's tag.

A lookup that meets no other traffic launches its result after the latency
of the datasheet (section 3.3), counted from the edge that samples its key.
Each code write that takes an S0 slot while the lookup is in its partition
adds at most one cycle, and waiting for the reorder head, for a context or
for a credit adds more.

4. Resets
=========

A pulse on either reset pin that is shorter than the synchronizer still
resets its domain in full, and the tables of the fall and of the rise both
hold, each counted from its own edge 1.

4.1 Core reset alone
--------------------

Core reset does not touch the ring domain. The edges below are edges of
``clk`` after ``rst_n`` changes at the pin.

============================================  ======================================
Event                                         Edge
============================================  ======================================
``rst_n`` falls: last results launched        edges 1 and 2
``rst_n`` falls: top logic in reset           from edge 3 (partitions from edge 4)
``rst_n`` rises: top logic runs               from edge 5 (partitions from edge 6)
first ``key_credit`` pulse                    launched at edge 8
16th ``key_credit`` pulse                     launched at edge 23
first key that the block accepts              sampled at edge 5
first key allowed by the credit protocol      sampled at edge 10
============================================  ======================================

A result launched at edge 1 or 2 after ``rst_n`` falls is correct. Every
other key in flight, including keys sampled at edges 1 and 2, is discarded
without a result, and no credit is returned for it. Memory contents are
kept, and the status counters clear. A ring write that the ring side has
accepted stays pending through the reset, and the core performs it after
the reset ends, possibly a second time, which is harmless because every
write is idempotent. A status read during a core reset returns the last
copy taken before the reset or the cleared counters. Each copy is taken in
one core cycle, either before the reset or during it, since a core reset
leaves the status handshake as it stands. Software should read status again
after a core reset.

4.2 Ring reset alone
--------------------

Ring reset does not touch the core. Keys and results go on, and no lookup
is disturbed. The edges below are edges of ``ring_clk`` after ``ring_rst_n``
changes at the pin.

========================================  ======================================
Event                                     Edge
========================================  ======================================
``ring_rst_n`` falls: ring outputs idle   from edge 3 (frame low, data 0)
``ring_rst_n`` rises: ring logic runs     from edge 5
first header that the block can take      sampled at edge 6, with
                                          ``ring_in_frame`` low at edge 5
========================================  ======================================

Frames that arrive after edge 2 of the fall, and before the block has seen
the frame flag low after the rise, are lost whole and forwarded as nothing. The
block never takes part of a frame as a header. A write pending at a ring
reset is withdrawn, and the core may or may not have performed it. If the
core performs a withdrawn write, it does so before the block accepts its
next write. The first write taken from edge 6 of the rise on is accepted.
Software repeats its writes after a ring reset.

5. Register ring
================

5.1 Forwarding
--------------

A word and its flag sampled on ``ring_in_*`` at a ring edge are driven on
``ring_out_*`` from the next edge, whether or not the block takes the frame.
Headers are forwarded as the datasheet (section 4.1) states, with the taken
bit set by the block that takes the frame and the hop count of every other
header reduced by one. Between frames the outputs carry frame low and data
0.

5.2 Commands
------------

A frame holds a header, then the words of its command (datasheet, section
4.1), then at least one word with the flag low. A write takes effect when its
last word arrives, and a shorter frame writes nothing. The ring write of
each kind reaches the memories as follows.

==================  ============================  ===========================
Command             Address word                  Memory
==================  ============================  ===========================
write descriptor    field, label                  that field's descriptor
write code          field, code address           that field's code memory in
                                                  all four partitions
write action        rule                          the action memory
read status         counter                       none, words 2 and 3 of the
                                                  frame are replaced
==================  ============================  ===========================

5.3 Write completion
--------------------

The ring side holds one write at a time. After the frame of a taken write
ends, the master waits at least 8 ``ring_clk`` cycles, counting the word with
the flag low that ends the frame, before the header of the next write to the
same block. Other frames may pass in that time. The write
request and its acknowledge each cross two synchronizer flops in both
phases, at most six ring cycles, and the core's own work takes at most eight
core cycles, so the handshake is idle again within 8 ring cycles while
``rst_n`` is high. A taken write that arrives while the previous one is
still pending comes back with the drop mark set and writes nothing, and the
master sends it again. Status reads are taken at any time.

5.4 Status
----------

Status counters are 32 bits wide, wrap at 2^32 and clear on core reset.
Each counts one event per core cycle at most, as follows.

=======  ===================  =================================================
Counter  Name                 Counts
=======  ===================  =================================================
0        keys                 keys accepted at the key port
1        hits                 results launched with hit set
2        misses               results launched with hit clear
3        writes               ring writes completed by the core, a write
                              repeated across a core reset counting twice
4        dispatch_stalls      cycles in which the oldest key was ready but
                              no credit or no reorder slot was free
5        cycles               core cycles out of reset
6        key_drops            keys dropped at the key port for want of room
                              in the ingress FIFO (release 1.1; reserved and
                              read as 0 in release 1.0)
7        reserved             read as 0
=======  ===================  =================================================

A key counts as dropped when ``key_valid`` is high at an edge at which the
core is out of reset and the key finds no room (section 2). A key that
arrives at the edge at which a stored key leaves takes its place, so it is
accepted and counted by counter 0, never by counter 6. A key offered while
the core is in reset is counted by neither. Every key sampled out of reset
is therefore counted exactly once, by counter 0 or by counter 6. A ring
reset alone leaves both counting.

A read returns the ring side's shadow, a copy of all counters (six in
release 1.0, seven from release 1.1) taken at one core cycle, so counter 0
and counter 6 of one copy add up to the keys sampled out of reset up to
that cycle. The shadow is held from a taken read header through word 3 of
its frame. The copy that a read returns was taken no more than 24
``ring_clk`` cycles before the read's header.

6. Meeting requests
===================

Where two requests meet on one address or resource, the outcome is as
follows. Where the order is stated as free, software must keep the two apart
if it needs one of the outcomes.

====  ==============================  ============================================
Case  Requests                        Outcome
====  ==============================  ============================================
1     ring code write, and a lookup   The write takes the S0 slot. A lookup in
      reading the same code memory    flight that reads codes being rewritten may
                                      see old and new codes. Its result is then
                                      unspecified, but it ends and returns a
                                      result in order. Lookups that read no
                                      rewritten code are unaffected.
2     code write, and a context       No context issues in that cycle. The context
      ready to issue                  issues one cycle later, and no lookup is
                                      lost.
3     descriptor write, and a key     The write takes the descriptor memories for
      reading descriptors             one cycle, in which no key reads them. A key
                                      read after that cycle sees the new
                                      descriptor. Between a write and a key that
                                      arrive at about the same time, the order is
                                      free.
4     action write, and a retire      The write takes the action memory for one
                                      cycle, in which no entry retires. A retire
                                      after that cycle reads the new action.
                                      Between a write and a retire at about the
                                      same time, the order is free.
5     status read, and counter        The shadow holds a consistent copy taken at
      updates                         one core cycle, so both halves of a counter
                                      and all counters of one frame come from one
                                      cycle.
6     a second write, while one is    The second write gets the drop mark and
      pending                         writes nothing.
7     core reset, during a write      The write completes after the core reset
      handshake                       (section 4.1).
8     ring reset, with a write        The write is withdrawn and may or may not
      pending                         reach the memories (section 4.2).
9     key, with the ingress FIFO      The key is dropped, unless a key leaves
      full                            the FIFO at the next edge, whose place it
                                      takes (section 2).
====  ==============================  ============================================

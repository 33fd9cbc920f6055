==========================================
Partition clock tree of 2026-12-22
==========================================

The partition's tree was built by ``make cts-part`` from the placed database
of the placement run, with ``BUFx12_ASAP7_75t_L`` as the only clock buffer and
clock wires estimated as M5 (``set_wire_rc -clock -layer M5``). Repair after
the tree works on the slow and fast corners together with a hold margin of
15 ps (``HOLD_SLACK_MARGIN`` of the shared stage settings).

Memory clock pins
=================

The tree builder puts every sink that is not a register on a tree of its own.
Here that tree took the 43 clock gates and would have taken the eight code
memories too::

    [INFO CTS-0011]  Clock net "clk" for macros has 43 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 223 sinks.

The memories' clock pins are therefore disconnected before the tree is built
and connected after it, each through a buffer of its own beside the pin. Three
ways of connecting them were tried. The latencies below are the mean of early
and late arrival at the slow corner, placement parasitics, 1,700 clock pins.

The following table compares them.

==========================================  ===========  ===========  ==========
Memory clock connection                     Flops (ps)   Memories     Hold
                                                         (ps)         buffers
==========================================  ===========  ===========  ==========
Straight onto the nearest leaf net          from 224     up to 438    1,229
Buffer beside the pin, one level up         242 to 318   314 to 335   707
Buffer beside the pin, two levels up        240 to 288   301 to 320   743
==========================================  ===========  ===========  ==========

The first row was read from ``report_clock_latency`` on the earlier
placement, which gives the extremes only. Four memories on one leaf net
loaded it enough to put them 214 ps after the earliest flop. The last row
is the one kept (``flow/common/cts_repair.tcl``). The memories remain
30 to 50 ps after the latest flop, because the buffer of each hangs on a
root-level net some 40 um away.

Results
=======

The stage report (``4_clocked.rpt``) gives the following, with placement
parasitics and propagated clocks::

    before repair slow  setup WNS    54.3 ps  TNS       0.0 ps  hold WNS   -32.4 ps  TNS   -6746.7 ps
    before repair fast  setup WNS   312.1 ps  TNS       0.0 ps  hold WNS   -44.3 ps  TNS   -3450.8 ps
    after repair slow  setup WNS    53.0 ps  TNS       0.0 ps  hold WNS    15.0 ps  TNS       0.0 ps
    after repair fast  setup WNS   311.2 ps  TNS       0.0 ps  hold WNS    14.4 ps  TNS       0.0 ps

The insertion delay and skew at each corner are given below.

=============================  ==========  ==========
Figure                         slow        fast
=============================  ==========  ==========
Mean latency, all clock pins   264.6 ps    150.6 ps
Earliest flop                  240.5 ps    134.2 ps
Latest flop                    287.9 ps    166.7 ps
Latest memory                  319.9 ps    207.1 ps
Spread, memories included      79.4 ps     72.9 ps
=============================  ==========  ==========

The mean latency is some 15 ps over the 250 ps that the partition may take
of the chip's 595 ps, and the spread leaves only 20 ps of the chip's 100 ps
of skew to the top. Hold repair inserted 743 buffers, most of them on the
memories' address, enable and write-data inputs, which need about 50 ps of
hold at every corner.

Timing with routed wires
========================

With global-route parasitics (attempt 4 of the routing record) the memories'
clock arrives far later than placement parasitics predicted. The root net
``clknet_0_clk_regs`` reaches the buffers beside the memories' clock pins,
which sit near the top of each memory in the crowded channels, and its branch
to them alone takes 255 ps at the fast corner::

    18.9  112.7 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
   254.6  367.3 ^ clkbuf_memory_u_bank_f0.u_codes_lo.u_macro/Y (BUFx12_ASAP7_75t_L)
     4.2  371.5 ^ u_bank_f0.u_codes_lo.u_macro/clk (fakeram_256x64)

The memories' clock then lies 280 ps after the earliest flop at the slow
corner, which fails hold at the memories' address inputs and setup on the
memories' read paths::

    GRT slow  setup WNS  -152.3 ps  TNS   -8892.9 ps  hold WNS   -48.8 ps  TNS   -1940.8 ps
    GRT fast  setup WNS   145.3 ps  TNS       0.0 ps  hold WNS  -142.0 ps  TNS  -29792.9 ps

The memories' buffers should be placed at the foot of each channel, next to
the leaf buffers that serve the stream decoders, so that only a two-pin net
driven by a BUFx12 climbs the channel. This was not run.

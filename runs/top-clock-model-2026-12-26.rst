Top clock tree stage: the repair's clock wire model (trial)
===========================================================

This trial is a second attempt at the cause of the key inputs' setup
(SWANSEA-ACL releases, section 6; runs/spares-2026-12-26.rst, "Setup and
hold at the key inputs"). The tree stage repairs hold against a placement
estimate that models every clock wire as plain M5 (``cts_prepare.tcl``),
while the top's trunk nets are routed as wide wires on M6 and M7
(``clock_ndr.tcl``). It ran on the databases of the development build of
release 2.1 (top to its route at commit 0b26ee5, final stage at 508d08a),
whose top placement has the same stage inputs as the head of main. It
was judged at the tree stage and at global route, and was not routed.
The flow is unchanged: release 2.1 keeps the M5 model.

Estimate against sign-off
-------------------------

``top-clock-model-2026-12-26/clock_arrivals.tcl`` wrote each register's
clock arrival on that build's tree stage database (``4_cts.odb``) under
three clock wire models, and on its final database under sign-off's
extracted parasitics (``signoff/acl_top/parasitics``, FF and SS).
``top-clock-model-2026-12-26/compare.py`` gives how much later than
sign-off each model reads a register, relative to the mean of the 3,878
registers of ``clk`` (spares left out). The key registers are the 48
``port_key`` bits and ``port_valid``. The compare script was seen to stop
on a file with an unparsed line.

===================================  ========================  ========================  ====================
Clock wire model                     Key registers, FF early   Key registers, SS late    All registers, rms
===================================  ========================  ========================  ====================
M5 (the flow)                        +9.1 to +16.4 ps          +20.7 to +32.6 ps         7.2 / 11.2 ps
M6                                   -1.2 to +6.2 ps           +8.6 to +18.3 ps          6.3 / 9.8 ps
M6 at three widths (R 0.00395, C     -18.3 to -6.1 ps          -5.4 to +3.8 ps           9.2 / 12.7 ps
0.20 per um)
===================================  ========================  ========================  ====================

With the M5 model the estimate reads the key registers 12.5 ps late on
average at FF against the other registers, which is what the tree stage's
hold repair pays for in buffers. The M6 model reads them within -1.2 to
+6.2 ps of sign-off and is the nearest over all registers too. A negative
figure means an estimate that reads the register earlier than sign-off,
where hold repair falls short.

The trial
---------

The tree stage ran again on the build's top placement with the M6 model
set after the tree and the memories' clock pins are settled, and before
the port budgets and the repair, then global route. The change was::

    flow/acl_top/config.mk:      export REPAIR_CLOCK_LAYER  = M6
    flow/common/cts_repair.tcl:  if {[info exists ::env(REPAIR_CLOCK_LAYER)]} {
                                     set_wire_rc -clock -layer $::env(REPAIR_CLOCK_LAYER)
                                 }   (ahead of "set ::clock_tree_built 1")

==========================================  ====================  ====================
Figure                                      Development build     Trial (M6)
==========================================  ====================  ====================
hold buffers at the tree stage              866                   812
of them on input ports to registers         179                   156
of them top to partition                    162                   183
of them scan hops / inside one level        256 / 183             240 / 153
tree stage after repair, setup SS / hold    -0.5 / +12.0 ps       +3.7 / +11.7 ps
FF
hold buffers added at global route          39                    161
hold buffers after global route             905                   973
setup after global route's repair, SS       +0.2 ps               -5.3 ps (u_part0/scan_in[0])
hold buffers on the 49 key inputs (probe)   195                   171
==========================================  ====================  ====================

The tree stage gave the key inputs 24 fewer hold buffers, but global
route's repair, on its own estimate, then added 161 hold buffers (39
before), some on the key inputs (``port_key[29]``, ``[4]``, ``[21]``
among the endpoints of its log), and left setup at -5.3 ps. The trial was
not routed, so it has no sign-off figures.

Global route's estimate
-----------------------

The same probe, with the build's tree stage database routed again by
``global_route`` with the stage's arguments and read by
``estimate_parasitics -global_routing``, reads the key registers +8.9 to
+15.5 ps late at FF (mean +12.2) and +15.4 to +32.6 ps at SS, against an
rms of 4.6 ps over all registers: the same misread as the tree stage's M5
model, so a model that agrees with sign-off at the tree stage alone moves
the hold buffers to the next stage. With the resistance of M6 and M7 set
to a third (the trunks' triple width) the key registers still read +11.7
ps late on average at FF.

Tracing the clock of ``port_key[5]`` and of a register at the mean
(``u_reorder.g_entry[15].tag[10]``) pin by pin, global route's estimate
reads the key register 47.3 ps later than sign-off at FF and the mean
register 31.8 ps later. After the last pin the two paths share
(``wire3947``'s output, 10.7 ps late in the estimate) it adds 21.1 ps on
the mean register's path and 36.6 ps on the key register's: 6.5 ps over
the five delay buffers ahead of ``clkbuf_regs_0_clk``, 12.3 ps over that
buffer and the register tree's four levels below it, 8.1 ps on the trunk
wire from ``clkbuf_3_0_0_clk_regs`` to ``wire3951`` (21.1 ps in sign-off,
29.2 ps estimated), 3.4 ps on the trunk wire from there to the leaf
buffer, and 6.3 ps in ``wire3951``, the leaf buffer and the leaf. The
trunk nets have doubled spacing on M4 to M7 and triple width on M6 and M7,
which neither estimate models.

What is open
------------

The key inputs' hold repair needs one estimate that agrees with sign-off
in both the tree stage and global route, or the global route's repair
barred from the key inputs' hold with a proof of what sign-off reads
there. The top's setup and hold targets of release 2.1 stay open
(``spares_key_setup`` in ``signoff/pending``).

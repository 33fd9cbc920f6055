Port skew of the top: the west key registers' clock branch
===========================================================

The layout of commit 39cddfe (runs/top-layout-2026-12-26.rst) failed the
sign-off item ``clocks: port_skew/func`` at TT (48.8 ps) and FF (53.3 ps):
the clock of a port register may stand at most 5% of the period, 47.05
ps, from the mean clock arrival of the registers. This record gives the
cause that was read in that layout, the move tried on a copy of its final
database, and what the probe read after it.

Cause
-----

The probe ``runs/top-branch-2026-12-26/port_regs.tcl`` loads a final
database with the sign-off constraints of the func mode, reads or
extracts its parasitics, and prints the mean clock arrival of the clk
flops, each port register's arrival against it with its leaf buffer, and
the leaf buffers. On the final database of the 39cddfe build, with
sign-off's own FF parasitics, it read the mean at 234.05 ps and
``u_ingress.port_key[30]`` at +53.4 ps, the figures of sign-off's
report. It finds port registers by walking from the clk ports through
cells without a clock pin, and found 118 where sign-off counts 124; the
six it misses were not read. The port registers it found fall in three
groups at FF:

- the result registers, +1.7 to +11.2 ps;
- 22 key registers and ``port_valid`` on the leaves of ``wire3871``
  (``clkbuf_leaf_0``, ``_1`` and ``_2``), +29.1 to +31.8 ps;
- 26 key registers and ``key_credit`` on six leaves of ``wire3872``
  (``clkbuf_leaf_6``, ``_7``, ``_8``, ``_10``, ``_11``, ``_12``), +49.4 to
  +53.4 ps; 28 port registers stood over the limit.

``wire3871`` and ``wire3872`` are twin BUFx16f buffers at x = 69 and 64
um, y = 165.5 um, each feeding leaves at the west edge about 60 um away.
Their outputs came 20.4 ps apart at FF (216.2 and 236.6 ps). The stage
of ``wire3871`` took 35 ps from its driver's output, that of
``wire3872`` 58 ps. ``wire3872``'s input net, driven by
``clkbuf_3_1_0_clk_regs`` at (135, 204) um, also runs to
``clkbuf_leaf_split_2`` at (4, 111) um, and ``wire3872`` sees that long
net's slew and wire delay. ``wire3871``'s net, from
``clkbuf_3_0_0_clk_regs`` at (135, 199) um, holds only it and a load cell.
Every buffer from the late leaves up to the tree's third level was
already SLVT, so threshold swaps could not close the gap
(runs/top-layout-2026-12-26.rst).

Move
----

``flow/common/eco_branch.tcl`` hangs a named clock buffer on the output
net of another clock buffer of the same clock root and routes the two
changed nets again in a window. It was run with
``ECO_BRANCH_MOVES=wire3872:clkbuf_3_0_0_clk_regs`` on a copy of the
39cddfe build's final database (8 threads). Its report::

    wire3872 (64.7, 165.6): from clknet_3_1_0_clk_regs to clknet_3_0_0_clk_regs, driven by clkbuf_3_0_0_clk_regs (135.6, 199.4)
    2 nets routed in 9.8 min on 8 threads

The window's detailed route ended with no violation (its DRC report is
empty).

Result
------

The probe on the result, with parasitics extracted by the flow's rules
in the probe's session:

======================  ==============  =============
Corner                  Before          After
======================  ==============  =============
FF, latest port reg     +53.4 ps        +40.0 ps
FF, wire3871's leaves   +29.1 to +31.8  +35.8 to +38.5
FF, registers over      28              0
SS, latest port reg     +43.2 ps        +33.8 ps
======================  ==============  =============

At FF the flops' mean moved from 234.05 to 233.91 ps. The leaves of
``wire3871`` came about 7 ps later, since ``clkbuf_3_0_0_clk_regs`` now
drives both twins. TT was not probed (the flow's sessions load only the
slow and fast Liberty); it lay between SS and FF in the 39cddfe build.

This is a probe on a database that had been through every ECO of the
final stage. In the flow the move runs before the clock, slew, setup and
hold ECOs, which then read the new arrivals; the layout that counts is
that of the build with the move in its final stage, and its sign-off.

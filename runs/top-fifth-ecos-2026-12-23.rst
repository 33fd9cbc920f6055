===========================================================
Top fifth attempt: clock and hold ECOs on the routed layout
===========================================================

The fifth attempt (top-fifth-2026-12-23) routed to 0 router violations, but
its sign-off failed routing, DRC and LVS where the hold ECO had written the
database, and port skew by 2.4 ps. Flat skew was 135.1 ps at SS against 100.
This run keeps the fifth attempt's route (``5_route.odb``, unchanged) and
redoes only the final stage, with the ECOs of commits ad66309 and bb5b032,
by ``make -o build/acl_part/stamps/final.sha final-top``. The partition is
run B throughout.

Router patches
==============

A database written from a session that has run ``extract_parasitics`` lost
most of its wiring. Each database below was read by ``openroad`` and
written as DEF (scratch runs, not part of the flow):

========================================================  ===========  ==============
Database                                                  NEW points   RECT patches
========================================================  ===========  ==============
``5_route.odb``, read and written                         462,679      31,781
``5_route.odb`` after ``extract_parasitics`` and a write  106,456      205
``6_final.odb`` of this run                               462,679      31,781
========================================================  ===========  ==============

``flow/common/eco_hold.tcl`` now lists its swaps in ``6_eco_swaps.txt`` and
writes no database; ``flow/common/eco_apply.tcl`` reads ``6_1_fill.odb``
afresh, checks each listed instance's master and swaps it. Its first run
failed, as it should, on ``u_descriptor.count[29]$_DFF_P_``: the list was
parsed as a Tcl list, which dropped the backslashes that the database's
names hold before brackets. It now splits lines on blanks.

Clock ECO
=========

A flat probe of the fifth attempt (every register clock pin under ``clk``,
slow corner, merged SPEF) showed one outlier: the action memory's clock pin
at 303.6 ps, 43 ps before the next pin (346.5 ps) and 83 ps before the top's
flop mean. Its buffer hangs on the first level of the register tree, and its
net to the memory takes 69 ps. The rest of the top's pins spread from 346.5
to 438.7 ps, the latest on nine leaves below ``clkbuf_3_5_0_clk_regs``, which
also clock ``u_result.res_valid``. The action memory's read paths have 707
ps of setup slack and its input hold 135.6 ps (SS) and 44.0 ps (FF), so a
later clock costs nothing there.

``flow/common/eco_clock.tcl`` runs first in the final stage, with the slow
corner alone and the router's parasitics. It swaps buffers that clock only
memories to the slower flavour while a memory is earlier than its window
(``MEMORY_CLOCK_WINDOW``, -35 to -5 ps against the flop mean) and undoes a
swap that would take it past the late edge; then it swaps every leaf whose
registers all come over 20 ps late, with one over 40 ps, to the faster
flavour, in up to three rounds. Excerpt of ``6_eco_clock.rpt``::

    before: flop mean 386.9 ps over 3749 flops, 5 memories
    before: u_action.u_macro/clk           303.6 ps (-83.3)
    before: u_desc0.u_macro/clk            350.7 ps (-36.2)
    before: u_desc3.u_macro/clk            347.0 ps (-39.9)
    clkbuf_memory_u_action.u_macro  BUFx12_ASAP7_75t_L  -> BUFx12_ASAP7_75t_R   memory at -83.3 ps
    clkbuf_macro_tap_0              BUFx12_ASAP7_75t_L  -> BUFx12_ASAP7_75t_R   memory at -68.8 ps
    clkbuf_leaf_38_clk_regs         BUFx12_ASAP7_75t_L  -> BUFx12_ASAP7_75t_SL  round 1, registers late by up to 50.1 ps
    ...
    after: flop mean 386.6 ps, latest flop u_reorder.done[21]$_SDFF_PN0_/CLK at +41.6 ps
    after: u_action.u_macro/clk           327.3 ps (-59.3)
    15 cells swapped

Five memory buffers went to RVT and ten leaves to SLVT. The descriptor
memories came into their window (-6.6 to -16.7 ps); the action memory is
still 24 ps early of it, since both of its own buffers are RVT now and the
next buffer up also clocks the register tree. The hold ECO then swapped the
same three cells as on the fifth attempt. Its summary after the swaps read
-632.5 ps of setup, an artefact of the swapped cells' nets losing their
parasitics in that session; the final report's fresh extraction is below.

Results
=======

Final report (``6_final_timing.rpt``, each corner with its own SPEF): setup
+12.1 / +220.8 ps, hold +11.8 / +6.2 ps (slow / fast), TNS 0.

``make signoff-top SIGNOFF_ARGS=--record SIGNOFF_CORES=7`` on this layout,
with the pending rows of the fifth attempt still in place, ended::

    SIGNOFF FAIL acl_top (not signed off): 25 passed; failed: routing, drc, lvs, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Each of the four failed only on its pending row, which matched nothing:
router violations 0, DRC 0 beyond the 18 stock rules (162,007 stock markers
in the 186 of 930 windows the deck ran), LVS clean, port skew 42.95 ps at SS
(limit 47.05). The rows were removed and sign-off run again, with the same
command, on the same layout::

    SIGNOFF PASS acl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of the table below and of ``runs/signoff.csv``.

=======================================  =========================  =========================
Item                                     Fifth attempt              With both ECOs
=======================================  =========================  =========================
Setup WNS, SS / TT / FF                  +12.0 / +155.2 / +221.1    +12.1 / +154.4 / +221.1
Hold WNS, SS / TT / FF                   +18.8 / +12.9 / +6.1       +11.8 / +12.9 / +6.2
Router markers, DRC, LVS                 about 18,000, 13,900, 4    0, 0, clean
Port skew at SS (limit 47.05 ps)         49.5 ps                    42.95 ps
Clock skew among registers (sign-off)    92.3 ps                    81.8 ps
Power at TT, IR drop                     245.8 mW, 1.34%            245.8 mW, 1.34%
Flat skew at SS / FF (limit 100 ps)      135.1 / 96.6 ps            103.9 / 84.8 ps
Flat insertion at SS (limit 595 ps)      469.1 ps                   462.0 ps
Flat setup, SS / FF                      +9.1 / +229.0 ps           +9.3 / +229.1 ps
Flat hold, SS / FF                       +18.8 / +0.5 ps            +11.8 / +0.5 ps
=======================================  =========================  =========================

Own checks on this layout: ``CHECK_STAGE=6_final make check-scan-top``
flushed 20 of 20 chains; ``make check-slvt-top`` 1.3% SLVT (221 of 16,834
cells); ``make check-floorplan-top`` 30 passed.

Flat skew still misses by 3.9 ps: the action memory at 327.3 ps against a
partition flop at 431.2 ps. The top's own pins now spread from 327.3 to
428.2 ps. Threshold swaps can't close it without moving the partitions'
clock against their budgets, which already miss (below); the memory's
buffer needs a tap lower in the register tree, which is a change to
``cts_repair.tcl`` and a new route. The partitions' budgets in flat timing
are unchanged by this run, since the partition branch of the tree was not
touched: inputs as early as -0.4 ps after the mean clock at FF (budget
30 ps), ``u_part1`` and ``u_part3`` inputs up to 413.4 ps at SS (budget
400 ps), and outputs that need hold to +18.7 ps at FF (budget -30 ps).

Layout picture
==============

``runs/acl_top_routed.png`` is drawn from this run's GDS by
``PICTURE_HIDE=80,85,90 $PYTHON_EXE flow/common/layout_picture.py GDS
$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp runs/acl_top_routed.png 700``,
with the M8/M9 mesh and its vias left out so that the layout below shows.

Final stage of the next commit
==============================

The commit after bb5b032 changes the final stage's scripts: the clock ECO
also speeds up a memory clocked later than its window, and takes that
window from its own variable (``ECO_MEMORY_WINDOW``, -35 to -5 ps), so that
the tree's window may be set wider; the hold ECO reads the extraction again
before its closing summary. ``make -o build/acl_part/stamps/final.sha
final-top`` redid the final stage on the same route: it made the same 15
clock and 3 hold swaps (the swap lists are identical), and its final report
gave the same figures (setup +12.1 / +220.8 ps, hold +11.8 / +6.2 ps). The
hold ECO's summary after its swaps now reads setup +12.1 / +207.4 ps and
hold +9.2 / +6.2 ps. Sign-off was not run again on this output; the GDS
differs from the signed-off one in its bytes (its header holds the date),
and no geometric comparison was made.

Tree window for the next build
==============================

The tree builder placed the action memory's buffer by placement-parasitic
estimates: level 4 of the register tree gave +0.7 ps against the flop mean
and level 5 -55 ps, so with the window of -35 to -5 ps it swung between them
for ten rounds and ended on level 5, which extraction put at -83 ps. A trial
of the tree and global route stages on the fifth attempt's placement, with
``MEMORY_CLOCK_WINDOW`` = -35 to +10 ps (a scratch run,
``make do-4_1_cts do-4_cts do-5_1_grt`` on 4 threads), settled in six rounds
with the action memory on level 4 at -14.8 ps and the descriptor memories at
-26 to -34 ps, all inside:

============================================  ==============  ==============
At the tree and global route                  Fifth attempt   Trial
============================================  ==============  ==============
Action memory, estimate against flop mean     -55 ps          -14.8 ps
Setup WNS after the tree's repair             -18.8 ps        -11.2 ps
Setup WNS after global route's repair         +1.7 ps         +4.7 ps
Hold buffers added at global route            156             117
Global route wire length                      271,565 um      271,149 um
Global route overflow                         0               0
============================================  ==============  ==============

The top's configuration takes that window from the commit after this run's
sign-off. It has not been routed: the next full build is its first.

Partition budgets in the flow
=============================

Flat timing on this layout (``make check-flat``) found the partitions'
inputs changing from -0.4 ps (``u_part0``, ``req_count[6]``, fast corner)
to 413.4 ps (``u_part1``, ``req_start[9]``, slow corner) after the mean
clock at the partition's registers, against budgets of 30 to 400 ps. The
worst flat hold slack, +0.5 ps at ``u_part0/request_count[6]``, lies behind
that earliest input. The partitions' timing views carry only what their own
paths need, so the top's repair had no reason to keep the budgets. The top's
constraints now give the partitions' clock pins, in the flow alone, 35 ps
more hold uncertainty (43 ps) and 20 ps more setup uncertainty (48 ps);
sign-off and flat timing, which set ``SIGNOFF_MODE``, keep the plain 8 and
28 ps. The partitions' output arcs are timed early at 70% rather than 95%
of their delay in the flow, some 50 ps earlier on the fast view's 210 ps clock to output, for the
output budget: the top may need a partition's outputs held until at most 30
ps before the mean clock at its registers, and flat timing found it needing
them until 18.7 ps after it, at the fast corner. Trials of the tree and
global route stages with the wider memory window, then the input margins,
then both budgets' margins (the last trial's constraints took the 70% from
an environment variable, which the committed file writes as a number), gave:

============================================  ============  ============  ============
At the tree and global route                  Window only   And inputs    And outputs
============================================  ============  ============  ============
Hold repair at the tree, buffers              2,545         2,642         2,711
Setup WNS after global route's repair         +4.7 ps       +5.4 ps       +1.4 ps
Hold buffers added at global route            117           113           98
Global route wire length                      271,149 um    271,599 um    272,133 um
Global route overflow                         0             0             0
============================================  ============  ============  ============

The margins cost 166 hold buffers at the tree and 0.4% of wire. Whether
they keep the budgets is judged by flat timing after the next route.

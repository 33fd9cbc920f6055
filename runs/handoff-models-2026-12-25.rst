Hand-off models on release 1.1, 2026-12-25
==========================================

The hand-off's timing models were made late and early, with sign-off's
derates, and its port check was widened to every port of both levels. Both
ran on the databases and sign-off of release 1.1 (build of commit
b52752e), with ``HANDOFF_TOP_RESULTS`` and ``HANDOFF_SIGNOFF`` naming them
and ``HANDOFF_TOP_CONFIG=acl_top_eco1``.

Cause
-----

Release 1.1 handed off one model per corner from ``write_timing_model``,
which leaves the derates out, and its port check compared the top's slow
model with sign-off at the worst port of each kind only. The model read up
to 49.0 ps above sign-off, and up to 12 ps above the block timed without
derates. The second gap had causes of its own: the port budgets counted
from one mean arrival where sign-off counts from its reference register's
early or late arrival (340.9 and 358.2 ps after ``clk`` at SS without
derates, apart because of the kit's pin capacitance ranges), the model was
written with an ideal edge at every pin (clock latencies 4.7 ps short of
those behind sign-off's driver), its one clock-to-output arc held the
latest path for hold as well (19.9 ps at ``res_data[16]``), and the check
had neither the clock pin's driver nor sign-off's own budgets.

Fix
---

``flow/handoff/model_figures.tcl`` takes every port's figures with
sign-off's derates and drivers, less the drivers' own delay, in a session
apart from ``write_timing_model``. In one shared session the output
drivers kept the delays timed without their 5 fF load even with the
parasitics read again, and the partition's outputs came out 13 ps early.
``flow/handoff/model_derate.py`` sets the figures into the written model:
the latest arrivals into the late model, the earliest into the early one,
the derated margins into both. ``flow/handoff/port_check.py`` times the
models with sign-off's constraints, setup on the late and hold on the early
model.

Results
-------

``make handoff HANDOFF_JOBS=3`` ran in 4 min 22 s and, once more after the
last edits, in 4 min 54 s. The port check of the release 1.1 models, one
per corner for both checks, took 2.9 s. Model less sign-off, over both
levels, both modes and the three corners, is as follows.

=============  ============================  ====================================
Check          Release 1.1 models            Models of this revision
=============  ============================  ====================================
input setup    +5.4 to +357.5 ps, 12 FAIL    -139.9 to 0.0 ps, 12 pass
input hold     +6.5 to +30.0 ps, 12 FAIL     0.0 ps, 12 pass
output setup   +6.8 to +45.7 ps, 12 FAIL     0.0 ps, 12 pass
output hold    +15.1 to +50.5 ps, 12 FAIL    0.0 ps, 12 pass
=============  ============================  ====================================

Lines of the two reports for the top at SS in the func mode, release 1.1's
models first (columns as in ``check/port_comparison.tsv``, tabs shown as
spaces)::

  acl_top func slow input setup 88 0 80.4 scan_in[10] 65.0 scan_in[10] +217.65 rst_n +9.95 scan_in[16] FAIL
  acl_top func slow output hold 106 0 91.5 res_data[16] 56.8 res_data[16] +50.52 scan_out[2] +23.49 ring_out_data[11] FAIL
  acl_top func slow input setup 88 0 65.0 scan_in[10] 65.0 scan_in[10] +0.00 scan_in[9] -139.90 rst_n pass
  acl_top func slow output hold 106 0 56.8 res_data[16] 56.8 res_data[16] +0.00 scan_out[9] +0.00 key_credit pass

The only port where the new models read below sign-off is ``rst_n`` at the
top, by 139.9 ps at SS and 66.7 ps at FF in the func mode: there sign-off's
report gives ``rst_n`` only the endpoints whose worst path starts at it,
its recovery checks.

Not checked
-----------

The check takes the drivers' delays and the reference register's arrival
from the figures' session, so it judges the models' arcs but not their pin
capacitances. The clock tree path arcs are ``write_timing_model``'s, written
with an ideal edge at the clock pin, scaled by 0.95 and 1.05; no check of
the project reads them. The written models' clock-to-output tables lie 12.2
to 15.2 ps (SS) and 6.5 to 7.3 ps (FF) below those of the flow's partition
views, all else alike, since the hand-off's session reads the parasitics
again after the constraints. The hand-off takes only their change with load.

Layout of the status copy change (commit 39cddfe)
=================================================

Commit 39cddfe changes the ring stop's shadow hold (``rtl/acl_ring.sv``;
runs/status-age-2026-12-26.rst) and the comments and port groups of both
levels' constraints for ``scan_en`` and ``test_mode``, with the same
timing. It was laid out as a new run of both levels: one ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of that commit with an empty build
folder (a link to a new folder under ``/var/cache``), an empty ``HOME`` and
only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set. It
started at 14:51:58 UTC and ended at 17:51:49 UTC with ``10 passed, 2
failed``::

    PASS  check-part-layout  (0.0 min, build/ci/check-part-layout.log)
    PASS  check-fourstate  (0.0 min, build/ci/check-fourstate.log)
    PASS  check-slvt-part  (0.0 min, build/ci/check-slvt-part.log)
    PASS  check-slvt-top  (0.0 min, build/ci/check-slvt-top.log)
    PASS  check-floorplan-part  (0.1 min, build/ci/check-floorplan-part.log)
    PASS  check-floorplan-top  (0.1 min, build/ci/check-floorplan-top.log)
    PASS  check-scan-part  (0.1 min, build/ci/check-scan-part.log)
    PASS  check-status-age  (0.2 min, build/ci/check-status-age.log)
    PASS  check-scan-top  (1.0 min, build/ci/check-scan-top.log)
    FAIL  check-flat  (1.8 min, build/ci/check-flat.log)
    PASS  signoff-part  (5.8 min, build/ci/signoff-part.log)
    FAIL  signoff-top  (19.3 min, build/ci/signoff-top.log)
    10 passed, 2 failed

Stages
------

==========================  ===============  ==========================
Stage                       Ended (UTC)      Time
==========================  ===============  ==========================
partition to GDS            15:19:38         27.7 min (route 19.8 min)
partition timing views      15:20:09         0.5 min
top to global route         15:30:43         10.6 min
top detailed route          16:56:05         85.4 min on 12 threads
top final stage             17:26:08         30.1 min
views, checks and sign-off  17:51:49         25.7 min
==========================  ===============  ==========================

The partition's RTL and timing are unchanged, and its final DEF has the
checksum of release 2.1 (``check-part-layout``: 3ef87949...); its
generated budgets equal the committed ones, with ``scan_en`` and
``test_mode`` left out. The top's netlist changed in the ring stop, and
its layout is new: 16,428 placed cells against release 2.1's 15,903. The
tree stage added 974 hold buffers (release 2.1: 866) and global route's
repair 129 (39).

Router: the first pass left 8,543 markers (release 2.1: 9,166; release
2.1's target at most 8,600), then 1,542, 1,117, 52, 1, 1 and 0. The
iterations took 15.6, 23.8, 15.0, 12.5, 8.9, 0.0 and 8.7 minutes, 85.2 in
all as the flow's log counts it (target of release 2.1 at most 85). Global
route ended with no overflow. The final stage's leaf ECO moved three
registers, one a session, and routed their nets in 3.3, 2.9 and 16.8
minutes.

Sign-off
--------

::

    SIGNOFF PASS acl_part: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF FAIL acl_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, faults, record
    FAIL  clocks       14 of 16 items passed, 264 s
            fail port_skew/func/TT/clk: 0.048833 ns (at most 0.04705), u_ingress.port_key[30]$_DFF_P_/CLK at 0.3323, mean 0.2834; 11 of 124 port registers over
            fail port_skew/func/FF/clk: 0.053341 ns (at most 0.04705), u_ingress.port_key[30]$_DFF_P_/CLK at 0.2874, mean 0.234; 28 of 124 port registers over

======================================  ==========================  ==========================
Figure                                  Partition                   Top
======================================  ==========================  ==========================
setup WNS, SS / TT / FF, func           +34.3 / +194.0 / +235.3 ps  +32.7 / +158.3 / +198.6 ps
hold WNS, SS / TT / FF, func            +10.7 / +12.0 / +11.3 ps    +23.4 / +18.3 / +12.1 ps
port skew                               14.1 ps                     48.8 ps at TT, 53.3 ps at FF
                                                                    (limit 47.05): fails
clock slew at TT                        21.2 ps                     40.5 ps
power at TT, workload                   53.06 mW                    246.23 mW, partitions in
IR drop, worst rail                     0.23%                       1.59%
placed cells (spares in)                11,382                      16,428
DRC, router violations                  0, 0                        0, 0
======================================  ==========================  ==========================

Every other check of both levels passed, the bench, coverage and mutants
on the changed RTL included.

Port skew
---------

The late port registers are the ingress key registers on the west edge.
At FF, ``u_ingress.port_key[30]`` is clocked 306.9 ps (late) after ``clk``
through ``clkbuf_3_1_0_clk_regs`` (SLVT), ``wire3872`` (BUFx16f, SLVT,
61.7 ps) and ``clkbuf_leaf_6_clk_regs`` (SLVT, 53.9 ps), against 284.3 ps
for ``u_ingress.port_key[0]`` through ``clkbuf_3_0_0_clk_regs``,
``wire3871`` (37.2 ps) and ``clkbuf_leaf_0_clk_regs``. ``wire3872`` stands
at x = 64 um and drives nine leaf buffers at the west edge (x = 2 to
10 um, y = 129 to 170 um), so the branch is set by its wire, which scales
little between corners: the final stage's clock ECO, run at SS, left the
latest port register at +43.2 ps there (limit of the ECO 28 ps), with
every buffer from the leaf to ``clkbuf_3_1_0`` already of the fastest
flavour. Run again at FF on the final database it found no swap for
``port_key[30]`` (+53.5 ps). The registers under ``wire3871``'s leaves
(y = 129 to 135 um) are 12 to 40 um from the late ones. With the two
buffers above ``clkbuf_3_1_0_clk_regs`` (``clkbuf_2_0_0_clk_regs`` and
``clkbuf_1_0_0_clk_regs``) made SLVT in a copy of the final database of
commit 53e8eb2, ``signoff run --only clocks`` passed port skew at TT and
read 51.0 ps at FF (27 of 124 over), so threshold swaps alone do not reach
the limit. A fix needs the
tree stage to bring the west port registers onto a short branch, or an ECO
that moves them to earlier leaves and routes those clock nets again; neither
was made in this session.

Flat timing
-----------

Flat timing failed one item::

    shift fast:   scan_in   inputs latest  4150.2 at u_part1 (at most 4500), earliest    28.1 at u_part3 (at least 30)
    FAIL: shift fast: u_part3 scan_in inputs change 28.1 ps after the mean clock, budget 30

The path runs from ``scan_in[16]`` through ``wire1186`` (BUFx6f, RVT,
already the slowest flavour) to ``u_part3/scan_in[0]``, so no threshold
swap on it adds delay; the partition's own need there keeps 62.1 ps. With
``clkbuf_memory_u_part3`` alone one flavour faster in a copy of the final
netlist (no wire moves), flat timing read 29.8 ps; with
``clkbuf_macro_tap_4``, which clocks the four partitions alone, also one
flavour faster, it read 30.4 ps and passed, with flat setup at SS +16.6 ps
(+15.4 before) and the other figures within 0.5 ps. Commit 53e8eb2 makes
both swaps in the top's final stage (``flow/common/eco_partition_clock.tcl``).
A session of the top's flow can't read this figure: with sign-off's
constraints and the shift budget added as an output delay it read -77.2 ps
at the same pin, since its port arrivals count from the mean clock of the
top's registers alone and its hold check carries the flow's uncertainty.

The rest of flat timing at SS / FF: setup +15.4 / +189.1 ps, hold +23.4 /
+11.3 ps, insertion 450.4 / 307.2 ps, skew 91.1 / 83.6 ps (at most 100).

Final stage at commit 53e8eb2
-----------------------------

In the same clone and build folder, ``git pull`` of commit 53e8eb2 (which
also brings the documents of commit 7d44853; neither feeds a stage before
the top's final stage) and ``make signoff SIGNOFF_ARGS=--record`` at
17:57 UTC found every stage up to the top's detailed route up to date and
ran the top's final stage again (ended 18:27:24 UTC), then the views, the
checks and sign-off, ending at 18:51:36 UTC with ``11 passed, 1 failed``.
The build folder of commit 39cddfe was copied aside before. The partition
ECO's report::

    u_part3: clkbuf_memory_u_part3 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
    u_part3: clkbuf_macro_tap_4 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
    2 buffers swapped to a faster flavour

Flat timing passed::

    shift fast:   scan_in   inputs latest  4150.4 at u_part1 (at most 4500), earliest    30.4 at u_part3 (at least 30)
    flat timing: PASS

with setup +16.6 / +189.1 ps and hold +23.4 / +11.3 ps (SS / FF),
insertion 450.4 / 307.2 ps and skew 91.1 / 83.6 ps. Sign-off of the top
failed port skew as before (48.9 ps at TT, 53.4 ps at FF); its other
figures moved by less than 0.2 ps: setup +32.7 / +158.5 / +198.6 ps and
hold +23.4 / +18.3 / +12.1 ps (SS / TT / FF), power 246.24 mW, IR drop
1.59%. The partition signed off again.

Setup data check of the flow-only block
---------------------------------------

``runs/top-layout-2026-12-26/data_check.tcl`` read this build's final
database and extraction with the flow's constraints (``make`` of ORFS with
``RUN_SCRIPT`` set to it, ``PROBE_ODB`` and ``PROBE_SPEF``). At SS the
check at ``u_part0/req_valid`` reads::

       0.6  181.4 ^ u_part0/clk (acl_part)
     -48.0  133.4   clock uncertainty
      14.9  148.3   clock reconvergence pessimism
     805.0  953.3   data check setup time
            953.3   data required time

The pin's early and late arrivals are 181.4 and 206.1 ps, their mean
193.8 ps, so the 550 ps budget ends at 193.8 + 206.2 + 550 = 950.0 ps,
3.4 ps before the check (``u_part2``: 952.2 against 948.8 ps). The
datasheet (section 11) and the integration notes (section 9.2) give that
figure.

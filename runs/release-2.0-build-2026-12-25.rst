Release 2.0: release build
==========================

Release 2.0 is the layout of the build of commit ed82b9d. Both levels
ended SIGNOFF PASS, and every own check passed, flat timing of both levels
among them. The partition's final DEF has release 1.0's checksum
(``check-part-layout``, 6ab8281c...). The top is a new layout of release
1.1's function in the same outline, pins, supplies and partition positions.

Build
-----

Commit 44eb5ab was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS=--record`` ran there with an empty HOME
(``env -i``) from 18:21. After the top's detailed route the run was
stopped, and ``make signoff SIGNOFF_ARGS=--record`` ran again in the same
clone at commit ed82b9d, which changes the top's final stage (a windowed
leaf ECO, runs/top-gate-clocks-2026-12-25.rst) and nothing that an earlier
stage reads. The stages' content digests agreed: every stage of both
levels up to the route was reported up to date, or was redone to the same
digest after an intermediate commit had touched a comment of the top's
flow settings. The final stage and every check then ran at ed82b9d::

    stage: route is up to date
    stage: final done in 13.6 min
    PASS  check-flat  (1.8 min, build/ci/check-flat.log)
    PASS  signoff-part  (5.5 min, build/ci/signoff-part.log)
    PASS  signoff-top  (17.6 min, build/ci/signoff-top.log)
    11 passed, 0 failed

The top's stages took these times, 12 threads from the tree on.

=============  ==========  ==================================================
Stage          Minutes     Note
=============  ==========  ==================================================
Synthesis      0.3
Floorplan      1.1
Placement      3.2         global placement with the regions, then repair
Clock tree     1.4         4 delay buffers bypassed, 23 clock gates delayed
Global route   2.5         no overflow
Detailed route 79.2        8,295 after the first pass; 1,508, 1,122, 45, 2,
                           2 and 0 after the next six
Final stage    13.6        leaf ECO of 2 registers in two windowed sessions
                           (3.5 and 3.1 min on 8 threads), then the clock,
                           slew, setup and hold swaps
=============  ==========  ==================================================

The detailed route shared the machine with a development build's
sign-off and hand-off for part of its run.

Sign-off
--------

::

    SIGNOFF PASS acl_part: 30 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, faults, record

Sign-off wrote its figures to ``runs/signoff.csv`` (commit f423f78). The
top's figures against release 1.1:

==================================  ==========================  ==========================
Figure                              Release 1.1                 Release 2.0
==================================  ==========================  ==========================
Setup WNS, SS / TT / FF             +17.2 / +156.3 / +207.0 ps  +22.7 / +144.4 / +191.7 ps
Hold WNS, SS / TT / FF              +10.7 / +13.1 / +4.2 ps     +15.8 / +11.1 / +6.1 ps
Port skew (limit 47.05 ps)          37.3 ps at SS               32.2 ps at FF
Clock slew at TT (limit 60 ps)      42.8 ps                     39.3 ps
Power at TT, workload               245.6 mW                    246.0 mW
IR drop, VDD / VSS                  1.29% / 1.10%               1.43% / 1.41%
Placed cells                        15,214                      15,568
Hold buffers, final layout          744                         904
==================================  ==========================  ==========================

The worst setup path at SS is ``key_data[3]`` to
``u_ingress.port_key[3]``, and the worst hold at FF is +6.1 ps. The
mutant draw of the top caught 29 of 30 (one proved equivalent, two set
aside) and 19 of 20 control mutants, with lines and branches at 100%.

Own checks
----------

=======================  ======  ==================================================
Check                    Result  Figures
=======================  ======  ==================================================
check-part-layout        pass    partition DEF as release 1.0
check-floorplan-part     pass
check-floorplan-top      pass    34 items, the three region items among them
check-scan-part          pass    4 chains of 423 flops
check-scan-top           pass    20 chains: 355, 1,292, 1,292, 1,292 and 16 of 423
check-slvt-part          pass    0.5%
check-slvt-top           pass    2.0%
check-fourstate          pass    9 items
check-flat               pass    see below
=======================  ======  ==================================================

Flat timing of both netlists, func mode:

========================================  ==================  ==================  ==========
Figure                                    SS                  FF                  Limit
========================================  ==================  ==================  ==========
Setup WNS                                 +13.7 ps            +188.2 ps           0
Hold WNS                                  +15.8 ps            +6.1 ps             0
Insertion delay                           438.5 ps            286.9 ps            595 ps
Skew across the hierarchy                 84.7 ps             64.6 ps             100 ps
Outputs' share at the top, worst          399.3 ps (u_part2)  211.1 ps            550 ps
Inputs, latest and earliest               496.1, 60.3 ps      237.3, 34.1 ps      550, 30 ps
========================================  ==================  ==================  ==========

The shift mode gave setup +626.3 / +762.5 ps and hold +15.8 / +6.1 ps
(SS / FF), with the scan ports inside their budgets.

Hand-off and release runs
-------------------------

``make handoff`` in the same clone wrote 112 files and the manifest. The
port check passed on 48 rows with no port where a model reads more slack
than sign-off::

    # input setup: model less sign-off at most +0.00 ps (scan_in[9]), most pessimistic -83.09 ps (rst_n, acl_top func slow input setup)
    # port_check: PASS, 48 rows, 0 failures

``signoff run --release`` then ran at commit f423f78 for the partition and
then the top, each with its own ``--out`` (``build/release/acl_part`` and
``build/release/acl_top``), with the lock and the record compared::

    SIGNOFF PASS acl_part: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, antenna, faults

CI (``.ci/run``) passed 18 of 18 steps on a clean clone of commit a8afa14,
which adds this record, in about 7 minutes.

Respin targets
--------------

==============================================  ================  ==================  ==================
Figure                                          Release 1.1       Target              Release 2.0
==============================================  ================  ==================  ==================
First-pass router violations, top               9,046             at most 4,500       8,295
Top detailed route, 12 threads                  81 to 86 min      at most 45 min      79.2 min, 0 at the
                                                                                      end, no overflow
Top final stage                                 55 min            at most 15 min      13.6 min, windowed
                                                                                      routes only
Top setup WNS, SS                               +17.2 ps          at least +30 ps     +22.7 ps
Flat setup WNS, SS, func                        +13.9 ps          at least +25 ps     +13.7 ps
Top hold WNS, FF                                +4.2 ps           at least +9.6 ps    +6.1 ps
Top hold buffers, final layout                  744               no more             904
Power at TT, workload, with the partitions      245.6 mW          no more             246.0 mW
Model less sign-off slack, worst port of each   +49.0 ps          at most 0           +0.00 ps; most
kind                                                                                  pessimistic -83.09
==============================================  ================  ==================  ==================

Setup at the top and in flat timing is set by the key inputs, whose
three hold buffers a bit the tree stage adds against a placement estimate
that reads the ingress port registers 20 to 28 ps late. The first pass
reads 8,295 against 7,086 in the first build, whose placement came before
the predecoded write select; its markers were not counted by type and bin
in this build.

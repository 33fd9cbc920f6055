Release 2.1: release build
===========================

Release 2.1 is the build of commit 6ac44af. It ran as one ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of that commit with an empty
build folder (a link to a new folder under ``/var/cache``), an empty
``HOME``, and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
set. Every stage of both levels, from synthesis to the checks, ran in that
one invocation at that commit; the commits made on main while it ran
changed only ``runs/``, which feeds no stage. It started at 03:11:58 UTC
and ended at 06:09:18 UTC with ``11 passed, 0 failed``::

    PASS  check-part-layout  (0.0 min, build/ci/check-part-layout.log)
    PASS  check-fourstate  (0.0 min, build/ci/check-fourstate.log)
    PASS  check-slvt-part  (0.0 min, build/ci/check-slvt-part.log)
    PASS  check-slvt-top  (0.0 min, build/ci/check-slvt-top.log)
    PASS  check-floorplan-part  (0.1 min, build/ci/check-floorplan-part.log)
    PASS  check-floorplan-top  (0.1 min, build/ci/check-floorplan-top.log)
    PASS  check-scan-part  (0.1 min, build/ci/check-scan-part.log)
    PASS  check-scan-top  (1.0 min, build/ci/check-scan-top.log)
    PASS  check-flat  (1.8 min, build/ci/check-flat.log)
    PASS  signoff-part  (5.6 min, build/ci/signoff-part.log)
    PASS  signoff-top  (18.3 min, build/ci/signoff-top.log)
    11 passed, 0 failed

Stages
------

==========================  ===============  ==========================
Stage                       Ended (UTC)      Time
==========================  ===============  ==========================
partition to GDS            03:38:43         26.7 min (route 19.0 min)
partition timing views      03:39:16         0.6 min
top to global route         03:46:59         7.7 min
top detailed route          05:23:35         96.3 min on 12 threads
top final stage             05:44:49         21.2 min
views, checks and sign-off  06:09:18         24.5 min
==========================  ===============  ==========================

The partition's final DEF has the checksum of the development build
(``check-part-layout``: 3ef87949...), and so has the top's, compared by
hand (``6_final.def``, md5 9526ef42... in both builds). The release build
therefore reproduced the development build's layouts at both levels
(runs/spares-2026-12-26.rst), and its figures below equal that build's,
save the route's time (96.3 minutes against 99.0, when the development
build's route shared the machine with a first-pass run for its first 33
minutes).

Sign-off
--------

With ``--record``, sign-off wrote the record (``runs/signoff.csv``)
instead of comparing it, so ``record`` is not applicable in this run; the
release runs below compare it::

    SIGNOFF PASS acl_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS acl_top: 30 passed; not applicable: frozen, antenna, faults, record

======================================  ==========================  ==========================
Figure                                  Partition                   Top
======================================  ==========================  ==========================
setup WNS, SS / TT / FF, func           +34.3 / +194.0 / +235.3 ps  +26.2 / +152.4 / +200.7 ps
hold WNS, SS / TT / FF, func            +10.7 / +12.0 / +11.3 ps    +4.4 / +8.7 / +6.9 ps
setup WNS, SS / FF, shift               +4,726.2 / +4,844.3 ps      +587.7 / +743.6 ps
power at TT, workload                   53.06 mW                    246.25 mW, partitions in
IR drop, VDD / VSS                      0.21 / 0.23%                1.48 / 1.30%
port skew / clock slew at TT            14.1 / 21.2 ps              44.4 ps at FF / 31.5 ps
placed cells (spares in)                11,382                      15,903
DRC, router violations                  0, 0                        0, 0
======================================  ==========================  ==========================

Flat timing (``check-flat``) of the top with the four partitions'
netlists and parasitics:

=====================================  ==================  ==================  ==========
Figure                                 SS                  FF                  Limit
=====================================  ==================  ==================  ==========
setup WNS, func                        +15.6 ps            +183.9 ps           0
hold WNS, func                         +14.4 ps            +9.0 ps             0
insertion delay                        483.4 ps            321.7 ps            595 ps
skew across the hierarchy              85.7 ps             73.9 ps             100 ps
outputs' share at the top, worst       407.1 ps (u_part2)  223.2 ps            550 ps
inputs, latest and earliest            497.9, 58.1 ps      287.0, 38.1 ps      550, 30 ps
=====================================  ==================  ==================  ==========

The shift mode gave setup +587.7 / +743.6 ps and hold +14.4 / +9.0 ps
(SS / FF), with the scan ports inside their budgets (latest 4,212.6 ps
against 4,500, earliest 30.6 ps against 30).

Router
------

The first pass left 9,166 markers (release 2.0: 8,295; target at most
8,600), then 1,560, 1,184, 61, 4, 2, 2 and 0. The eight iterations took
14.8, 22.7, 15.3, 11.2, 8.5, 8.3, 2.0 and 12.8 minutes: the last four
markers took 31.6 minutes, and the fifth and sixth iterations ran on one
thread (8.5 and 8.3 minutes of processor time). Global route ended with no
overflow.

Spare groups
------------

From the floorplan check on each level's final database:

=================================================  =================  =================
Figure                                             Top                Partition
=================================================  =================  =================
groups (at least 24 / 12)                          28                 16
spare cells, share of placed cells (1 to 3%)       364, 2.29% of      208, 1.83% of
                                                   15,903             11,382
inputs on their tie                                812 of 812         464 of 464
greatest distance from a logic cell (30 / 20 um)   28.1 um            17.3 um
tied spare flops left out of the scan items        56                 32
=================================================  =================  =================

The overview picture drawn from this build's final databases
(``runs/acl_top_overview.png``) is the same file as the development
build's ``runs/spares-top-2026-12-26.png``.

Hand-off and release runs
-------------------------

``make handoff`` then ran in the same clone and build folder, after
``git pull`` of commit 90b291c, which adds this build's sign-off record
(``runs/signoff.csv``) and changes no stage input, so that no stage ran
again. It wrote 114 files and the manifest in 3 minutes. The port check
passed on 48 rows, with no port where a model reads more slack than
sign-off::

    # input setup: model less sign-off at most +0.00 ps (scan_in[9]), most pessimistic -68.46 ps (rst_n, acl_top func slow input setup)
    # input hold: model less sign-off at most +0.00 ps (scan_in[9]), most pessimistic +0.00 ps (cfg_addr[0], acl_part func fast input hold)
    # port_check: PASS, 48 rows, 0 failures

Each level's spare table (``spares/acl_top_spares.tsv`` and
``spares/acl_part_spares.tsv``) equals the integration notes' tables
(section 11.2), compared group by group. The top's GDS as handed off
holds 404,175 distinct shapes, against 421,554 in the final GDS, and 157
cells under ``acl_part`` matched the partition's own GDS.

``signoff run --release`` then ran at commit 90b291c, after the hand-off,
for the partition and then the top, each with its own ``--out``
(``build/release/acl_part`` and ``build/release/acl_top``), with the lock
and the record compared::

    SIGNOFF PASS acl_part: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, antenna, faults

``make picture-overview`` and ``make picture-part`` on this build's final
databases drew ``runs/acl_top_overview.png`` and ``runs/acl_part_routed.png``.

Against release 2.0
-------------------

=============================================  ================  ==================  ==================
Figure                                         Release 2.0       Target of 2.1       Release 2.1
=============================================  ================  ==================  ==================
spare groups, top / partition                  0 / 0             at least 24 / 12    28 / 16
spare cells, share, top / partition            --                1 to 3%             2.29 / 1.83%
distance to a group, top / partition           --                at most 30 / 20 um  28.1 / 17.3 um
first-pass router violations, top              8,295             at most 8,600       9,166
top detailed route, 12 threads                 79.2 min          at most 85 min      96.3 min, 0 at the
                                                                                     end, no overflow
top setup WNS at SS                            +22.7 ps          at least +30 ps     +26.2 ps
flat setup WNS at SS, func                     +13.7 ps          at least +25 ps     +15.6 ps
top hold WNS at FF                             +6.1 ps           at least +9.6 ps    +6.9 ps
power at TT, workload, with the partitions     246.0 mW          at most 246.5 mW    246.25 mW
hold buffers, top's final layout               904               (2.0's 744)         905
partition setup / hold at SS                   +44.3 / +11.3 ps  0 or better         +34.3 / +10.7 ps
flat insertion / skew at SS                    438.5 / 84.7 ps   595 / 100 ps        483.4 / 85.7 ps
port skew, worst corner                        32.2 ps           47.05 ps            44.4 ps at FF
clock slew at TT                               39.3 ps           60 ps               31.5 ps
IR drop at the top, VDD / VSS                  1.43 / 1.41%      2%                  1.48 / 1.30%
=============================================  ================  ==================  ==================

Release 2.1 meets the spare targets, power and every target of the
requirements, and misses the first pass, the route time, top and flat
setup and top hold at FF, which stay in ``signoff/pending``
(``spares_first_pass``, ``spares_route_minutes``, ``spares_key_setup``).
Setup at the top and in flat timing is set by the key inputs' hold
buffers (SWANSEA-ACL releases, section 6.2, and
runs/top-clock-model-2026-12-26.rst); top hold at FF by the scan hop from
``scan_in[2]`` to ``u_reorder.g_entry[48].tag[10]``, as in the
development build.

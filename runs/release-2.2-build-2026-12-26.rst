Release 2.2: release build
===========================

Release 2.2 is the build of commit 2214bf2. It ran in a clean clone with an
empty build folder (a link to a new folder under ``/var/cache``), an empty
``HOME``, and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
set, as ``make signoff SIGNOFF_ARGS=--record`` in two invocations:

- The first started at 19:51:32 UTC at commit 28ad713 and built both levels
  through the top's detailed route. Its final stage was stopped as it
  began, at 22:02:08 UTC.
- The clone then moved to commit 2214bf2, whose changes since 28ad713 are
  the final stage's (``flow/common/eco_constraints.tcl`` and the Makefile's
  final-stage recipe) and ``runs/``. The second invocation found every
  stage through the top's route up to date by its digest of inputs and
  command, ran the top's final stage, the views and the checks, and ended
  at 23:09:55 UTC with ``12 passed, 0 failed``::

    PASS  check-part-layout  (0.0 min, build/ci/check-part-layout.log)
    PASS  check-fourstate  (0.0 min, build/ci/check-fourstate.log)
    PASS  check-slvt-part  (0.0 min, build/ci/check-slvt-part.log)
    PASS  check-slvt-top  (0.0 min, build/ci/check-slvt-top.log)
    PASS  check-floorplan-part  (0.1 min, build/ci/check-floorplan-part.log)
    PASS  check-floorplan-top  (0.1 min, build/ci/check-floorplan-top.log)
    PASS  check-status-age  (0.2 min, build/ci/check-status-age.log)
    PASS  check-scan-part  (0.2 min, build/ci/check-scan-part.log)
    PASS  check-scan-top  (1.0 min, build/ci/check-scan-top.log)
    PASS  check-flat  (1.8 min, build/ci/check-flat.log)
    PASS  signoff-part  (5.9 min, build/ci/signoff-part.log)
    PASS  signoff-top  (19.6 min, build/ci/signoff-top.log)
    12 passed, 0 failed

Stages
------

The stages ended as below (stamp times). Another build of the top used
the machine for about 50 minutes of the route.

==========================  ===============  ==========================
Stage                       Ended (UTC)      Time
==========================  ===============  ==========================
partition to GDS            20:18:56         27.4 min (route 19.0 min)
partition timing views      20:19:26         0.5 min
top to global route         20:30:33         11.1 min
top detailed route          22:01:54         91.4 min on 12 threads
top final stage             22:43:50         41.4 min
views, checks and sign-off  23:09:55         26.1 min
==========================  ===============  ==========================

The partition's final DEF has release 2.1's checksum
(``check-part-layout``: 3ef87949...). The top's route reproduced that of
the build of commit 39cddfe (runs/top-layout-2026-12-26.rst), whose inputs
are the same: the same markers at the end of each iteration and the same
wire length, 303,524 um. The final stage differs from that build's by the
clock branch move (runs/top-branch-2026-12-26.rst), the partition clock
swaps and the ECO sessions' order of parasitics and constraints
(runs/top-eco-order-2026-12-26.rst). It moved three registers to nearer
leaves, one a session, moved the branch and routed its two nets in 9.3
minutes on 8 threads, and swapped 343 cells for setup, among them the key
inputs' hold buffers (HB4xp67 from RVT to LVT on ``key_data[43]``'s path,
whose hold at FF the session read at 40.6 ps after the swaps).

Sign-off
--------

With ``--record``, sign-off wrote the record (``runs/signoff.csv``)
instead of comparing it, so ``record`` is not applicable in this run; the
release runs below compare it::

    SIGNOFF PASS acl_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS acl_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

The figures of both levels are given below.

======================================  ==========================  ==========================
Figure                                  Partition                   Top
======================================  ==========================  ==========================
setup WNS, SS / TT / FF, func           +34.3 / +194.0 / +235.3 ps  +38.3 / +158.7 / +199.4 ps
hold WNS, SS / TT / FF, func            +10.7 / +12.0 / +11.3 ps    +23.4 / +18.3 / +12.1 ps
setup WNS, SS / FF, shift               +4,726.2 / +4,844.3 ps      +620.4 / +760.7 ps
power at TT, workload                   53.06 mW                    246.24 mW, partitions in
IR drop, VDD / VSS                      0.21 / 0.23%                1.55 / 1.49%
port skew, SS / TT / FF                 14.1 / 12.1 / 11.5 ps       27.7 / 32.6 / 37.9 ps
clock slew at TT                        21.2 ps                     40.5 ps
placed cells (spares in)                11,382                      16,428
DRC, router violations                  0, 0                        0, 0
======================================  ==========================  ==========================

Top setup at SS is set by ``key_data[27]`` into ``u_ingress.port_key[27]``
and top hold at FF by the scan hop from ``u_ring.g_word[4]`` into
``u_ring.g_word[5]``. Port skew is worst at FF on
``u_ingress.port_key[30]``, 37.9 ps after the registers' mean (limit
47.05 ps).

Flat timing (``check-flat``) of the top with the four partitions'
netlists and parasitics is given below.

=====================================  ==================  ==================  ==========
Figure                                 SS                  FF                  Limit
=====================================  ==================  ==================  ==========
setup WNS, func                        +21.0 ps            +189.0 ps           0
hold WNS, func                         +23.4 ps            +11.3 ps            0
insertion delay                        450.4 ps            295.1 ps            595 ps
skew across the hierarchy              91.1 ps             72.7 ps             100 ps
outputs' share at the top, worst       384.2 ps (u_part0)  225.1 ps            550 ps
inputs, latest and earliest            485.5, 82.1 ps      249.3, 41.5 ps      550, 30 ps
=====================================  ==================  ==================  ==========

The shift mode gave setup +620.4 / +760.7 ps and hold +23.4 / +11.3 ps
(SS / FF), with the scan ports inside their budgets (latest 4,208.9 ps
against 4,500; the earliest change at a partition's scan inputs is 30.2 ps
after its clock at FF, at ``u_part3``, against at least 30).

Router
------

The first pass left 8,543 markers (release 2.1: 9,166; target at most
8,600), then 1,542, 1,117, 52, 1, 1 and 0. The detailed route took 90.4
minutes in the router's own count (target at most 85); the build of
commit 39cddfe, with the same markers, took 85.2.
Global route ended with no overflow.

Against release 2.1
-------------------

The release's figures are compared below with release 2.1's and its
targets.

=============================================  ==================  ==================  ==================
Figure                                         Release 2.1         Target of 2.1       Release 2.2
=============================================  ==================  ==================  ==================
first-pass router violations, top              9,166               at most 8,600       8,543
top detailed route, 12 threads                 96.3 min            at most 85 min      90.4 min (85.2 in
                                                                                       the 39cddfe build)
top setup WNS at SS                            +26.2 ps            at least +30 ps     +38.3 ps
flat setup WNS at SS, func                     +15.6 ps            at least +25 ps     +21.0 ps
top hold WNS at FF                             +6.9 ps             at least +9.6 ps    +12.1 ps
power at TT, workload, with the partitions     246.25 mW           at most 246.5 mW    246.24 mW
hold buffers, top's final layout               905                 (2.0's 744)         1,103
flat insertion / skew at SS                    483.4 / 85.7 ps     595 / 100 ps        450.4 / 91.1 ps
port skew, worst corner                        44.4 ps at FF       47.05 ps            37.9 ps at FF
clock slew at TT                               31.5 ps             60 ps               40.5 ps
IR drop at the top, VDD / VSS                  1.48 / 1.30%        2%                  1.55 / 1.49%
=============================================  ==================  ==================  ==================

Release 2.2 meets release 2.1's targets of first pass, top setup, top hold
and power, and misses the route's time (90.4 minutes on a shared machine,
85.2 for the same route in the build of commit 39cddfe) and flat setup
(+21.0 ps). Flat setup at SS is set by the same key input as the
top's, ``key_data[27]``, whose budget in flat timing counts from the mean
clock of both levels' registers (the top's registers at 370.8 ps, the
partitions' at 387.4 to 398.0 ps at SS). The top's final layout holds
1,103 hold buffers, of which the tree stage added 974 and global route's repair 129.

Hand-off and release runs
-------------------------

``make handoff`` then ran in the same clone and build folder, after
``git pull`` of commit f186b92, which adds this build's sign-off record
(``runs/signoff.csv``) and changes no stage input, so that no stage ran
again. It wrote 114 files and the manifest. The port check passed on 48
rows, with no port where a model reads more slack than sign-off::

    # input setup: model less sign-off at most +0.00 ps (scan_in[9]), most pessimistic -71.43 ps (ring_rst_n, acl_top func slow input setup)
    # input hold: model less sign-off at most +0.00 ps (scan_in[9]), most pessimistic +0.00 ps (cfg_addr[0], acl_part func fast input hold)
    # port_check: PASS, 48 rows, 0 failures

The pin order and the partition budgets that it wrote equal those in
``doc/handoff/``, compared file by file.

``signoff run --release`` then ran at commit ed97354, which adds the
pending list with release 2.2's figures and changes no stage input, for
both levels side by side, each with its own ``--out``
(``build/release/acl_part`` and ``build/release/acl_top``), with the lock
and the record compared::

    SIGNOFF PASS acl_part: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS acl_top: 31 passed; not applicable: frozen, antenna, faults

A first release run of the partition from the same clone passed but
compared no lock, since the clone lies outside the folder that holds the
lock, and the top's first release run was stopped. A link beside the clone
then put the lock in reach, and both levels ran again as above.

``make picture-overview`` and ``make picture-part`` on this build's final
databases drew ``runs/acl_top_overview.png`` and
``runs/acl_part_routed.png``; the partition's picture is the same file as
release 2.1's.

Setup data check of the flow-only block
---------------------------------------

``runs/top-layout-2026-12-26/data_check.tcl`` read this build's final
database and sign-off's SS extraction with the flow's constraints. At
``u_part0/req_valid`` the check stands at 947.8 ps, and the pin's early
and late clock arrivals are 175.9 and 199.9 ps, so the 550 ps budget ends
at 187.9 + 206.2 + 550 = 944.1 ps, 3.7 ps before the check (``u_part2``:
946.7 against 943.0 ps). The datasheet (section 11) and the integration
notes (section 9.2) give that figure. ``u_part1`` and ``u_part3`` were not
read.


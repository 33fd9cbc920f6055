Port budgets in the top's ECO sessions: parasitics before the SDC
=================================================================

The build of commit 28ad713 (the branch move of
runs/top-branch-2026-12-26.rst in the top's final stage) signed off both
levels, with top setup at SS of +21.6 ps, from ``key_data[43]`` to
``u_ingress.port_key[43]``. Sign-off read that path's hold at FF at +55.5
ps, and its data path holds three HB4xp67 hold buffers of RVT. Yet the final
stage's setup ECO, which takes every endpoint under 40 ps at SS, did not
list it. This record gives the cause that was read, and the change.

Probe
-----

``runs/top-eco-order-2026-12-26/order.tcl`` loads the final database of
that build as the final stage's ECO sessions do: both corners, the top's
SDC, and sign-off's extracted parasitics read for each corner. It reads
them in one of two orders (``PROBE_ORDER``): the SDC first, as
``flow/common/eco_setup.tcl``, ``eco_slew.tcl`` and ``eco_hold.tcl`` did,
or the parasitics first, as sign-off does. It then reports the setup of
``u_ingress.port_key[43]``'s data pin at SS and its hold at FF.

================================  ============  ============
Order                             Setup at SS   Hold at FF
================================  ============  ============
SDC, then parasitics              +53.5 ps      +32.7 ps
parasitics, then SDC              +24.5 ps      +58.4 ps
sign-off (one corner a session)   +21.6 ps      +55.5 ps
================================  ============  ============

The key inputs' budget counts from the registers' mean clock arrival,
which the SDC's ``at_mean_arrival`` gives as a reference pin, chosen from
the arrivals that the session sees when the SDC is read. Read before the
parasitics, it chose a pin whose extracted clock, as the reports time it,
comes 29.0 ps earlier at SS and 25.7 ps earlier at FF than that of the pin
chosen with the parasitics read first (reference latency 364.2 against
393.2 ps at SS, 195.9 against 221.6 ps at FF; sign-off's session at SS
read 396.0 ps). The ECO sessions therefore read the key inputs 29 ps better in setup at
SS and 26 ps worse in hold at FF than sign-off. With the parasitics read
first, the session is within 3 ps of sign-off on both.

Change
------

The top's final stage names ``flow/common/eco_constraints.tcl`` as
``PROJECT_SDC`` for the slew, setup and hold ECO sessions, with
``ECO_BASE_SDC`` set to ``flow/acl_top/acl_top.sdc``. It extracts the
parasitics, reads them for each loaded corner and then reads
``ECO_BASE_SDC``; each ECO script then extracts and reads its own
parasitics as before. A session run this way on the same database
(``PROJECT_SDC`` set to that file, 4 threads) read +24.5 ps and +58.4 ps,
the figures of the second row.

The shared ECO scripts are unchanged, so the partition's final stage, and
its layout, stay as they are; its own sessions still read the SDC first
(SWANSEA-ACL releases, open items).

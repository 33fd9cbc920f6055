Reorder buffer: registered write select
=======================================

The worst setup path of release 1.1's top (+17.2 ps at SS) ran from the
registered response slot, ``u_reorder.response_slot``, through one buffer
of 112 loads and the slot compare of every entry, to an entry's clock-gate
enable. The compare sat after the register that the cycle count fixes, so
moving it elsewhere behind that register could not shorten the path.

Change
------

At edge 10 the response registers now also take each entry's one-hot
write select, ``response_select[p][entry]``, decoded from ``rsp_valid`` and
``rsp_slot`` on the arrival path from the partition pins, where the top
uses 365.4 ps of its 550 ps share at SS. The 256 select flops share the
response's synchronous reset. An entry's clock-gate enable is now the OR of
its four select bits, and its result mux one AND-OR level from registers.
``response_slot`` stays, for the head compare only, which now drives 24
bits instead of 64 entries. Ports and cycle behaviour are unchanged. A new
assertion, ``select_decoded``, ties each select register to the registered
valid and slot.

================================  ===============  ===============
Figure                            Release 1.1      Release 2.0
================================  ===============  ===============
Flops of the top (synthesis)      4,171            4,427
Flops of the reorder buffer       2,025            2,281
Clock gates                       154              154
================================  ===============  ===============

Proof
-----

``make check-reorder-equiv`` proves the new unit sequentially equivalent
to the unit of release 1.1 (``rtl/acl_reorder.sv`` at commit 855a55f,
written to the build folder by git) with eqy, in 101 partitions, each
entry's clock-gate enable compared on its own through an open clock-gate
model (``tests/formal/acl_clock_gate_enable.sv``). An unknown or
timed-out partition fails it. The first cycle after power-up is not
compared, since the 1.1 side's register copies start unknown there. On
commit 1efa434::

    eqy PASS in 25 s on 4 jobs, 101 partitions: 101 PASS

``make check-reorder-equiv-bad`` crosses the selects of entries 5 and 6 of
partition 2 in a copy, and passes only if exactly those two partitions are
found not equivalent; it did so in 26 s. The proof was also seen to fail
on a copy whose select registers had no reset (all 64 entries) and on one
with a single result gate's enable changed (that entry and the done flags).
Both targets run in ``make ci``.

The locked bench passed on the new RTL (12 runs, 0.7722 keys per cycle,
13 cycles uncontended), as did ``make check-fourstate``. The bench on the
netlists and scan shift through every chain are judged in the release
build's sign-off (runs/release-2.0-2026-12-25.rst).

Effect on the layout
--------------------

At global route the reorder buffer left the list of endpoints under 30 ps
at SS, where release 1.1's worst path had been. The select registers reach
the result registers behind their clock gates through one AND-OR level,
where release 1.1's decode gave those paths more depth. The top's hold
buffers at global route rose from 713 to about 1,000 in the same runs, in
which the clock tree also grew deeper (runs/top-regions-2026-12-25.rst);
how much of the rise each cause brings was not measured.

Predecode
---------

In the release build's flat timing the partitions' ``rsp_slot`` outputs
used up to 717 ps of the cycle at SS before the top's registers, against
the 550 ps budget of the datasheet (SWANSEA-ACL lookup engine: datasheet,
section 11), where the top had used 365 ps before the select was
registered. Each slot bit fanned out to a full 6-to-64 decode of 256 select
flops on the arrival path.

The response registers now take the slot predecoded instead, in two one-hot
groups of eight per partition, ``slot_low`` from ``rsp_slot[2:0]`` and
``slot_high`` from ``rsp_slot[5:3]``, each cleared when ``rsp_valid`` is
low and both with the response's synchronous reset. An entry's select for
a partition is ``slot_high[p][entry / 8] & slot_low[p][entry % 8]``, one
AND2 ahead of the existing AND-OR level, and the arrival path holds a 3-to-8
decode with a fan-out of 8. ``select_decoded`` now ties both groups to the
registered valid and slot. Ports and cycle behaviour are unchanged.

The synthesis of the top (``make synth-top``) gives the following figures.

================================  ===============  ===============
Figure                            Full select      Predecode
================================  ===============  ===============
Flops of the top (synthesis)      4,427            4,235
Flops of the reorder buffer       2,281            2,089
Cells of the top                  13,793           12,978
Cell area of the top              7,008.5 um2      6,902.9 um2
Clock gates                       154              154
================================  ===============  ===============

The proof passed on the new unit, and the crossed copy, now made from the
AND2 line, failed in entries 5 and 6 alone::

    eqy PASS in 20 s on 4 jobs, 101 partitions: 101 PASS
    eqy FAIL in 21 s on 4 jobs, 101 partitions: 2 FAIL, 99 PASS

It also failed on copies with bits 1 and 2 of every partition's high group
crossed (entries 8 to 23), with bits 3 and 4 of partition 1's low group
crossed (the 16 entries 3 and 4 of each group of eight) and with the
predecode registers not reset (all 64 entries). The sign-off's lock,
design, bench (12 runs, 0.7722 keys per cycle, 13 cycles uncontended),
coverage and mutants items passed, and so did ``make check-fourstate``. The
two mutants that survive lie in the partition's literal decode and the
status counters, outside the reorder buffer.

The arrival time at the new registers was not measured, because the top was
not placed and routed again with this change.

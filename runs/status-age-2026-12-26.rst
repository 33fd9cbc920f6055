Status copy after long read frames
==================================

A status read's copy must have been taken no more than 24 ``ring_clk``
cycles before the read's header (datasheet, section 4.3; interface
description, section 5.4). Release 2.1's ring stop held the shadow through
every word of a taken read frame, extra words included, so a long frame
delayed the refresh that the core's copy was waiting for. When the frame
ended, the shadow loaded a copy taken before it began, and the next round of
the handshake ended just as the following read's header arrived, whose own
hold then kept the same old copy. The datasheet excepted only a read whose
previous read frame was long, but the stale copy also reached a read after
a minimal one.

Bench
-----

``tests/status/acl_status_age_tb.sv`` (``make check-status-age``) drives the
top's RTL in Icarus at the rated periods (941 ps and 10 ns), with no key
traffic, and sends at hop 0:

- for 1, 2 and 3 low words between M and R, and for 0, 20, 40, 80 and 150
  extra words: a read L of counter 5 with the extra words, one low word, a
  minimal read M of counter 5, the low words, a minimal read R of counter 5;
- two reads with 40 extra words one low word apart, then four minimal reads
  with a write frame for a block three hops on between each two.

Counter 5 counts core cycles out of reset. The bench counts core edges after
``rst_n`` rises, and a read passes when its value lies between the bench's
count 24 ring cycles before the header, less 8 core cycles for the reset
synchronizer, and the count at the header. All 51 reads are judged against
the 24-cycle bound, as the datasheet now states it for every read.

Runs
----

On release 2.1's ring stop (commit 00a9d34's ``rtl/acl_ring.sv``, built by
``make check-status-age-bad`` from a copy of the present file with the old
hold line; the run on the file of 00a9d34 itself gave the same lines):

::

    FAIL  M after L of 20 extra words                    cycles 1685, expected 1701 to 1964: copy 26.3 ring cycles older than the header
    FAIL  R 1 low words after M, L of 20 extra words     cycles 1685, expected 1754 to 2017: copy 31.2 ring cycles older than the header
    FAIL  M after L of 150 extra words                   cycles 4926, expected 6324 to 6587: copy 156.3 ring cycles older than the header
    FAIL  R 1 low words after M, L of 150 extra words    cycles 4926, expected 6377 to 6640: copy 161.3 ring cycles older than the header
    FAIL  minimal read 0 after two long reads            cycles 19793, expected 19979 to 20242: copy 42.3 ring cycles older than the header
    33 passed, 18 failed

Every M after a long L failed (as the old exception allowed), and so did R
one low word after M for every L with extra words, and the first minimal
read after the two long reads. R two or three low words after M passed.

Change (commit 39cddfe): a taken read frame holds the shadow from its header
through word 3, the last word that carries the counter, and no longer
through its extra words. A minimal frame holds it exactly as before.

::

    PASS  M after L of 150 extra words                   cycles 6552, copy 3.3 ring cycles older than the header
    PASS  R 1 low words after M, L of 20 extra words     cycles 1971, copy 4.3 ring cycles older than the header
    PASS  minimal read 3 after two long reads            cycles 20431, copy 12.2 ring cycles older than the header
    51 passed, 0 failed

The oldest copy of the 51 was 12.3 ring cycles old. The locked bench passed
unchanged on the changed RTL (sign-off's bench 16 of 16, coverage 3 of 3,
mutants 2 of 2, ``--only lock,design,bench,coverage,mutants``), its
``status_reset`` test included. That test's holding read frame of 12 words
no longer holds the shadow past word 3, so the refreshes after it no longer
come at a fixed distance from its end, as the locked test's comment says.
By reasoning, its sweep of the core reset over 121 core cycles (about 11
ring cycles) still spans more than one round of the handshake (about 6 ring
cycles), so the resets still meet every phase of a refresh; no run measured
that.

``make check-status-age-bad`` keeps the first run as a check: it passes
only when the bench fails on the copy with the old hold, with the read one
low word after M behind 20 extra words among the failures. Both targets run
in CI and ``make check-status-age`` in ``make signoff``.

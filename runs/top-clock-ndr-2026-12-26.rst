Top clock trunks: the wide-wire rule on short trunks only (trial)
=================================================================

This trial asks whether the top's clock trunk rule (``clock_ndr.tcl``:
double spacing on M4 to M7 and triple width on M6 and M7 for every clock
net that drives only buffers, clock gates and macros) sets release 2.1's
first-pass router count, which misses its target (9,166 markers, target at
most 8,600; runs/release-2.1-build-2026-12-26.rst). It ran on the release
build's top placement (the development build's ``3_place.odb``, which is
the same file), through the tree stage, global route and the router's first
pass (``make first-pass-top`` with 12 threads), and was judged there; its
detailed route was started afterwards and stopped (below). The flow is
unchanged.

Cause looked at
---------------

In release 2.1's first pass, 1,130 of the 9,166 markers involve one of
the 463 nets under the rule, 559 of them on M4, 261 on M5 and 127 on M6;
980 more involve other clock nets. 394 of the rule's nets have a
half-perimeter under 40 um, 295 of them behind clock gates, and they
appear 752 times among the markers' nets. On a trunk under 40 um the
rule's spacing saves about 1 to 2 ps by an estimate of the wire's
resistance and capacitance, so the trial kept the rule for the long
trunks alone.

Change of the trial
-------------------

``clock_ndr.tcl`` skipped trunk nets whose pins span less than
``CLOCK_NDR_MIN_UM`` = 40 um (half-perimeter, at the tree stage): 69 nets
took the rule, 394 kept the default.

Result
------

==========================================  ====================  ====================
Figure                                      Release 2.1           Trial
==========================================  ====================  ====================
nets under the rule                         463                   69
first-pass markers                          9,166                 9,060
of them on the 463 nets of release 2.1      1,130                 1,368
of them on other clock nets                 980                   1,003
of them on no clock net                     7,056                 6,689
markers from x = 150 to 256 um              4,447                 4,650
hold buffers added at global route          39                    232
hold buffers after global route             905                   1,098
setup after global route's repair, SS       +0.2 ps               +0.1 ps
==========================================  ====================  ====================

The markers on the nets that left the rule rose from 1,130 to 1,368, and
the count fell by 106 in all, far from the 566 the target needs. The rule's
spacing is not what sets the first pass: those clock nets meet the
markers where the spine's east half is crowded, with the rule or without
it; release 2.0's first-pass record (runs/top-first-pass-2026-12-25.rst)
found the router's recheck markers and the scan flops' M2 pins the
largest groups there. Global route's repair also
added 193 more hold buffers.

Detailed route
--------------

The last two markers of release 2.1's route, which took its last three
iterations, were M6 spacing markers of one net under the rule,
``clknet_0_u_reorder.g_entry[36].tag_clk`` (20.7 um of half-perimeter),
which the trial left on the default rule. The trial's detailed route
(``do-5_2_route`` on 12 threads, alone on the machine) was therefore run
to see whether the route's tail goes with it:

=====================  ==================================  ==================================
Iteration              Release 2.1: markers after, time    Trial: markers after, time
=====================  ==================================  ==================================
0 (first pass)         9,166, 14.8 min                     9,060, 17.0 min
1                      1,560, 22.7 min                     1,812, 28.0 min
2                      1,184, 15.3 min                     1,288, 17.7 min
3                      61, 11.2 min                        91, 16.2 min
total so far           64.0 min                            78.9 min
=====================  ==================================  ==================================

The trial was slower at every iteration and had more markers left after
each. At 78.9 minutes with 91 markers left, against 64.0 minutes and 61
markers for release 2.1, it could not end under the target of 85 minutes,
so it was stopped in its fifth iteration. It gives no route time and no
sign-off figures. The rule stays as in release 2.1, which port skew at the
result registers needs (44.4 ps against 47.05).

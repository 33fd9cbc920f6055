Top route: cause of the first pass's violations
===============================================

The top's detailed router leaves about 9,000 violations after its first
pass in every build since eda1d17, and the whole route takes 75 to 82
minutes on 12 threads. This record finds where those violations come
from, on the build of commit 07fe936 (clean clone, empty build folder).

Run
---

The top's global route of that build was copied, and the first pass alone
(``detailed_route -droute_end_iter 0 -output_drc``) ran on it with 3
threads beside the build. It gave the build's own count on 12 threads.
The partition's first pass ran the same way as a reference::

    [INFO DRT-0199]   Number of violations = 9046.
    [INFO DRT-0267] cpu time = 02:15:42, elapsed time = 00:45:35, memory = 9456.79 (MB)

The markers were parsed, binned over the die at 10 um and matched with the
cells and nets under them by short scratch scripts, which are not part of
the flow and are not committed. No second pass and no full route of a
changed layout was run.

Counts
------

The first pass's markers by type and layer are as follows.

=======================  ======  ===========
Type                     Layer   Count
=======================  ======  ===========
End-of-line keep-out     M2      3,180
Recheck                  M2      891
Short                    M2      780
End-of-line spacing      M2      611
Metal spacing            M2      197
All types                M3      1,306
All types                V3-M7   2,014
All types                other   67
Total                            9,046
=======================  ======  ===========

The spine east of the channel between the partitions holds 4,658 markers
(1,674 M2 keep-outs) and the east column 2,099 (990), most of them in the
channel mouths beside the action memory. The worst 10 um bins lie at
x = 210 to 240 um and x = 280 um, y = 140 to 160 um.

Cause
-----

Of the 3,180 M2 keep-outs, 2,715 (85%) lie between two nets on pins of one
cell, and 2,208 of those sit in seven AO and OA masters whose four to
seven inputs stand on neighbouring M1 columns, 54 nm apart. A via from
each pin lands an M2 pad 28 nm long, and two pads one column apart on one
track leave 26 nm end to end, where M2's end-of-line rule asks 31 nm. Cell
spacing cannot help such a marker, and the top already keeps two free
sites between neighbours.

=====================  ======  ======================
Master                 Cells   M2 keep-outs in cell
=====================  ======  ======================
AO221x1_ASAP7_75t_L    747     1,443
AO32x1_ASAP7_75t_R     709     417
OA22x2_ASAP7_75t_R     753     243
four others            110     105
=====================  ======  ======================

Of the AO221x1 cells, 742 drive the D pins of the reorder buffer's result
registers, and 697 of the AO32x1 cells feed them. Together they form the
four-way select that writes one partition's response into each result bit.
Over 355 bins, the M2 keep-outs follow the count of these cells
(correlation 0.93) more than the signal pins (0.77) or the utilization
(0.54). The global route fills 30% of M2's tracks, 42% of M3's and 41% of
M4's in the spine's east half. The supply vias, the M2 rails, the 713 hold
buffers, the clock buffers, their dummy loads and the tap cells each carry
a few markers at most.

Trial
-----

The top was rebuilt from synthesis to global route with those seven
masters in ``DONT_USE_CELLS``, and the first pass was run again. Synthesis
then built each result bit from one OR2x2 and two OAI22x1, whose bent pins
give the router more places to land.

=======================================  ===========  ===========
Figure                                   As built     Trial
=======================================  ===========  ===========
Cell area after synthesis                6,804 um2    6,903 um2
Hold buffers, tree and global route      713          978
Setup WNS at SS after global route       +2.7 ps      +0.035 ps
First pass violations                    9,046        6,651
M2 end-of-line keep-outs                 3,180        891
Markers, spine east of the channel       4,658        3,396
Markers, east column                     2,099        791
=======================================  ===========  ===========

The trial also brought 299 new M1 spacing markers, and a second group of
markers over the reorder buffer's tag registers at x = 140 to 180 um,
mostly M2 shorts and M4 spacing where scan enable nets are named, grew
from 1,664 to 2,063. That group was not studied.

Outcome
-------

The change is not taken into the flow. The trial's setup slack after
global route is gone, it needs 265 more hold buffers, and its route was
not run to the end, so its gain in route time is not measured. The cause
and the trial stand as an open item of the README, together with the scan
enable group.

Top route: first pass of the release layout
===========================================

The top's detailed router leaves about 9,000 violations after its first
pass. This record gives that pass on the released layout by type, layer,
area of the floorplan and 10 um bin, with pictures, as the reference
against which the next spin of the top is judged.

Run
---

The global route of the release 1.1 base build (commit dd0b891) was copied
with its SDC into an empty build folder, beside the same build's partition
views and outline. The router's first pass ran alone on it on 3 threads,
with the arguments that the flow's route stage builds and an iteration
limit of 0 (``flow/common/first_pass.tcl``, the first step of ``make
first-pass-top``). It writes the marker report into the top's reports
folder and no database. It took 47.4 minutes in all and gave the count of
that build's own route on 12 threads::

    [INFO DRT-0199]   Number of violations = 9046.
    [INFO DRT-0267] cpu time = 02:18:27, elapsed time = 00:46:29, memory = 10185.77 (MB), peak = 10980.49 (MB)

The counts and pictures below come from ``make first-pass-markers
FIRST_PASS_PICTURES=runs FIRST_PASS_TAG=before``, its second step. The
cell density of a bin is the standard-cell area in it (tap cells counted,
fillers and decaps not) over its free area, the part inside the core and
outside every block. A marker is counted in the area and bin that hold the
centre of its box.

Counts
------

The first pass's markers by type and layer are as follows. The router's
own table splits them the same way.

=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======
Type                     M1     M2     M3     M4     M5     M6     M7     Vias   Total
=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======
End-of-line keep-out     0      3,180  258    231    51     43     1      0      3,764
Recheck                  8      891    582    155    48     20     2      0      1,706
Short                    0      780    239    163    73     188    9      0      1,452
Metal spacing            25     197    161    292    116    96     9      0      896
End-of-line spacing      0      611    66     49     12     14     0      0      752
Cut spacing              0      0      0      0      0      0      0      360    360
Cut short                0      0      0      0      0      0      0      75     75
Rectangle only           0      0      0      0      0      39     2      0      41
All types                33     5,659  1,306  890    300    400    23     435    9,046
=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======

The areas are taken from the partitions' boxes. The spine lies between the
two rows of partitions and is split at the middle of the channel between
them, and the columns lie west and east of the partitions over the die's
full height.

====================  ===============  ===============  =======  ====================  =========
Area                  x (um)           y (um)           Markers  M2 end-of-line        Share (%)
                                                                 keep-outs
====================  ===============  ===============  =======  ====================  =========
Spine, west half      29.1 to 139.9    136.9 to 166.9   909      246                   10.0
Spine, east half      139.9 to 250.7   136.9 to 166.9   4,725    1,695                 52.2
North channel         133.9 to 145.9   166.9 to 304.0   301      81                    3.3
South channel         133.9 to 145.9   0.0 to 136.9     16       3                     0.2
West column           0.0 to 29.1      0.0 to 304.0     908      165                   10.0
East column           250.7 to 297.8   0.0 to 304.0     2,099    990                   23.2
Over the partitions                                     88       0                     1.0
Total                                                   9,046    3,180                 100.0
====================  ===============  ===============  =======  ====================  =========

The east column's figures equal those of the record "Top route: cause of
the first pass's violations" (section Counts). That record found 4,658
markers in the spine east of the channel, by a boundary that its scratch
scripts drew slightly differently. The 88
markers over the partitions lie on M4 to M6 and their vias. The worst 10 um
bins are the following.

===========  ===========  =======  ==============================  ============
x (um)       y (um)       Markers  Most common                     Cell density
===========  ===========  =======  ==============================  ============
230 to 240   150 to 160   316      M2 end-of-line keep-out (141)   35%
210 to 220   150 to 160   309      M2 end-of-line keep-out (149)   35%
170 to 180   150 to 160   286      M4 metal spacing (36)           56%
160 to 170   150 to 160   275      M4 metal spacing (31)           59%
230 to 240   140 to 150   232      M2 end-of-line keep-out (126)   33%
280 to 290   160 to 170   222      M2 end-of-line keep-out (114)   37%
280 to 290   150 to 160   212      M2 end-of-line keep-out (120)   34%
170 to 180   140 to 150   189      M2 end-of-line keep-out (36)    44%
240 to 250   140 to 150   188      M2 end-of-line keep-out (93)    33%
150 to 160   150 to 160   176      M2 end-of-line keep-out (36)    44%
===========  ===========  =======  ==============================  ============

The bins with the most M2 keep-outs are not the densest. The two densest
bins of the die (56 and 59%) lie at x = 160 to 180 um, y = 150 to 160 um,
where M4 spacing leads. That is where the earlier record places its second
group of markers, over the reorder buffer's tag registers.

Pictures
--------

``top-first-pass-before.png`` shows the markers as red dots over the cell
density per 10 um bin, and ``top-density-before.png`` the density alone,
both 800 pixels wide. They are generated by ``scripts/route_markers.py``
from the marker report and from the bins that ``scripts/density_bins.py``
writes from the global route, and each names its generator and sources in
a PNG text chunk. ``make density-top DENSITY_ODB=...`` draws the density
of any of the top's databases, such as a placement.

Checks
------

The parser was seen to fail on a copy of the report with one garbled line
(line 13,569, ``on Layer M4`` changed to ``on Lyr M4``)::

    route_markers: build/acl_top/scratch/5_2_first_pass_drc_garbled.rpt:13569: unparsed line (a marker's box expected): '\tbbox = (239.3890, 155.5920) - (239.4730, 155.6160) on Lyr M4'
    make: *** [Makefile:286: first-pass-markers] Error 1

``make first-pass-markers FIRST_PASS_REPORT=...`` ended with status 2 and
wrote neither a picture nor a summary. It failed the same way on a missing
report, an empty one and one cut off after a marker's sources. An empty
report fails by design, so a first pass without violations must be judged
from the router's log.

After: release 2.0
------------------

The first pass ran the same way, on 10 threads, on the global route of
attempt F of runs/top-regions-2026-12-25.rst, whose flow is that of the
release build of commit 1efa434. The release build's own global route
writes the same DEF (SHA-256 f08c318b...), and its route stage's first
iteration on 12 threads gave the same count in 15.2 minutes::

    [INFO DRT-0199]   Number of violations = 7086.

Its markers by type and layer are as follows.

=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======
Type                     M1     M2     M3     M4     M5     M6     M7     Vias   Total
=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======
End-of-line keep-out     0      895    310    257    78     57     0      0      1,597
Recheck                  5      1,092  645    219    95     22     1      0      2,079
Short                    0      666    271    218    101    154    9      0      1,419
Metal spacing            293    152    158    279    142    77     12     0      1,113
End-of-line spacing      0      158    77     59     16     12     0      0      322
Cut spacing              0      0      0      0      0      0      0      423    423
Cut short                0      0      0      0      0      0      0      89     89
Rectangle only           0      0      0      0      0      31     13     0      44
All types                298    2,963  1,461  1,032  432    353    35     512    7,086
=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======

The markers by area compare with the release layout as follows.

====================  ==========  ==========  ======================  ======================
Area                  Before      After       M2 end-of-line          M2 end-of-line
                                              keep-outs, before       keep-outs, after
====================  ==========  ==========  ======================  ======================
Spine, west half      909         404         246                     15
Spine, east half      4,725       3,046       1,695                   433
North channel         301         171         81                      3
South channel         16          10          3                       0
West column           908         1,766       165                     264
East column           2,099       1,674       990                     180
Partitions            88          15          0                       0
Total                 9,046       7,086       3,180                   895
====================  ==========  ==========  ======================  ======================

The M2 end-of-line keep-outs fell by seven in ten, since the registered
write select and the barred masters leave no AO221x1, AO32x1 or OA22x2
cell. The west column gained markers, as the status counters, their
snapshot and the ring's shadow now stand above the descriptor memories.
The largest groups left are the router's recheck markers (2,079) and the
scan flops' pins: under SDFHx1 cells lie 1,332 M2 markers, a share that
release 1.1's scan flops had too (1,249). The worst bins lie at x = 170 to
200 um, y = 140 to 160 um, over the reorder buffer's tag and result
registers, where M4 spacing and end-of-line keep-outs lead.

``top-first-pass-after.png`` and ``top-density-after.png`` are drawn the
same way from the release 2.0 global route. The target of at most 4,500
markers is not met; runs/top-regions-2026-12-25.rst gives the attempts.

====
Runs
====

Each run that decided something has a record beside this file. The table
below gives the stage that each run reached and its figures there. Setup is
at the slow corner and hold at the fast corner unless the entry names both
(slow / fast). Overflow is the global router's total, and DRC counts the
detailed router's violations at the end of its last iteration.

Runs of the partition are listed below.

=================================  =============  ===================  ============  =================  ========  =======  ===============
Run                                Stage reached  Setup WNS (ps)       TNS (ps)      Hold WNS (ps)      Overflow  DRC      Area
=================================  =============  ===================  ============  =================  ========  =======  ===============
placement-2026-12-22               place          +110.6               0             -2.6 (ideal)       --        --       52.6% util.
acl_part-routing-2026-12-22, 1     global route   +59.2 / +331.1       0             +15.2 / +15.1      3,658     --       --
acl_part-routing-2026-12-22, 2     global route   +59.2 / +331.1       0             +15.2 / +15.1      1,805     --       --
acl_part-routing-2026-12-22, 3     global route   +53.0 / +311.2       0             +15.0 / +14.4      0         --       --
acl_part-routing-2026-12-22, 4     GDS (boxed)    -75.8 / +220.6       -1,905.4      +9.9 / -61.3       0         3,977    7,347 um2, 53%
first-pass-2026-12-22, A           sign-off       +34.1 / +358.0       0             +8.8 / +9.3        0         4        7,329 um2, 53.6%
first-pass-2026-12-22, B           sign-off       +41.8 / +352.1       0             +13.9 / +11.3      0         0        7,326 um2
top-route-2026-12-23, B            sign-off       +41.8 / +352.1       0             +14.0 / +11.3      0         0        7,326 um2
end-to-end-2026-12-23              sign-off       +41.8 / +352.1       0             +14.0 / +11.3      0         0        7,326 um2
closure-2026-12-24                 sign-off       +12.7 / +235.6       0             +7.9 / +10.5       0         0        7,256 um2
build-2026-12-24                   sign-off       +44.3 / +235.6       0             +11.3 / +11.2      0         0        7,254 um2
=================================  =============  ===================  ============  =================  ========  =======  ===============

The clock tree of runs 3 and 4 is described in acl_part-clock-tree-2026-12-22.
Setup and hold of runs 1 to 3 are those after repair at the tree, with
placement parasitics. Run 4 gives the extracted figures of the final report
(``6_final_timing.rpt``, each corner with its own SPEF). Its detailed route
was cut to two iterations, so its layout is not a sign-off candidate.

Runs A and B give the final report's extracted figures, and their area is
that of the cells and memories. Run B is the first partition layout without
a router violation; its sign-off ended SIGNOFF OPEN, and SIGNOFF PASS with
the bench of commit 9d66239 (sign-off's own figures in that row).

Runs of the top are listed below. Setup and hold of top 1 and 2 are those
after repair at the tree, with placement parasitics, and those of top 3 the
final report's extracted figures; DRC is the router's count at the end of its
first pass.

=================================  =============  ===================  ============  =================  ========  =======  ===============
Run                                Stage reached  Setup WNS (ps)       TNS (ps)      Hold WNS (ps)      Overflow  DRC      Area
=================================  =============  ===================  ============  =================  ========  =======  ===============
placement-2026-12-22, second       place          +58.3                0             +1.3 (ideal)       --        --       72.2% util.
first-pass-2026-12-22, top 1       clock tree     -0.8 / +186.1        -0.8          +17.2 / +14.5      --        --       5,629 hold buffers
first-pass-2026-12-22, top 2       detailed       as top 1             --            as top 1           0         8,254 *  density 0.60
first-pass-2026-12-22, top 3       GDS (boxed)    +25.7 / +203.9       0             +4.1 / -8.0        0         9,229    density 0.45
top-route-2026-12-23, top 4        sign-off       +15.6 / +214.6       0             -9.1 / -3.9        0         0        density 0.40
top-fifth-2026-12-23, top 5        sign-off       +12.0 / +221.0       0             +18.8 / +6.1       0         0 *      density 0.40
top-fifth-ecos-2026-12-23, 5 ECO   sign-off       +12.1 / +220.8       0             +11.8 / +6.2       0         0        density 0.40
end-to-end-2026-12-23, top 6       sign-off       +22.6 / +232.4       0             +6.4 / +7.6        0         0        density 0.40
end-to-end-2026-12-23, top 7       sign-off       +22.4 / +222.1       0             +16.0 / +8.6       0         0        density 0.40
closure-2026-12-24, top 8          detailed       as top 7             --            as top 7           0         13,977*  density 0.40
closure-2026-12-24, top 9          sign-off       -15.0 / +196.4       -21.7         -10.2 / -2.7       0         9,007    density 0.40
build-2026-12-24, top 10           sign-off       +17.8 / +207.3       0             +11.3 / +9.7       0         9,046    density 0.40
build-2026-12-24, top 10 ECO       sign-off       +17.5 / +207.4       0             +11.3 / +9.6       0         19       density 0.40
release-1.1-2026-12-25, 4ec7ec2    final stage    -289.0 / +194.5      -273.3        -28.9 / -42.2      --        1,574    +318 cells
release-1.1-2026-12-25, 96b3fe1    sign-off       +17.2 / +194.7 *     0             +11.2 / +2.2 *     --        1,032    +378 cells
release-1.1-2026-12-25, b52752e    sign-off       +17.2 / +207.0       0             +10.7 / +4.2       --        1,090    +387 cells
top-first-pass-2026-12-25, before  first pass     --                   --            --                 0         9,046    density 0.40
top-regions-2026-12-25, A          place          -55.2                0             --                 --        --       density 0.40
top-regions-2026-12-25, E          first pass     +0.2 (grt)           0             +12.0 (grt)        0         8,239    1,024 hold buf.
top-regions-2026-12-25, F          first pass     +0.0 (grt)           0             +11.8 (grt)        0         7,086    1,058 hold buf.
top-regions-2026-12-25, G          first pass     +0.2 (grt)           0             +12.0 (grt)        0         6,926    density 0.32
top-regions-2026-12-25, H          global route   +13.4 (place)        --            --                 overflow  --       density 0.40
top-regions-2026-12-25, I          global route   +1.5 (grt)           0             +12.1 (grt)        0         --       1,032 hold buf.
release-2.0-2026-12-25, 1efa434    sign-off       +10.2 / +207.8       0             -10.5 / -7.5       0         7,086    16,750 cells
release-2.0-second-build, 8997260  detailed       +0.1 (tree)          0             +11.7 (tree)       0         14,413   959 hold buf.
release-2.0-build, ed82b9d         sign-off       +22.7 / +191.7       0             +15.8 / +6.1       0         8,295    15,568 cells
top-partition-margins-2026-12-26   constraints    --                   --            --                 --        --       --
spares-2026-12-26, 508d08a         sign-off       +26.2 / +200.7       0             +4.4 / +6.9        0         9,166    15,903 cells
top-clock-model-2026-12-26, M6     global route   -5.3 (grt)           -5.3          +12.1 (grt)        0         --       973 hold buf.
release-2.1-build, 6ac44af         sign-off       +26.2 / +200.7       0             +4.4 / +6.9        0         9,166    15,903 cells
top-clock-ndr-2026-12-26, 40 um    first pass     +0.1 (grt)           0             +12.1 (grt)        0         9,060    1,098 hold buf.
top-layout-2026-12-26, 39cddfe     sign-off       +32.7 / +198.6       0             +23.4 / +12.1      0         8,543    16,428 cells
top-eco-order-2026-12-26, 28ad713  sign-off       +21.6 / +199.4       0             +23.4 / +12.1      0         8,543    16,428 cells
release-2.2-build, 2214bf2         sign-off       +38.3 / +199.4       0             +23.4 / +12.1      0         8,543    16,428 cells
=================================  =============  ===================  ============  =================  ========  =======  ===============

The region rows (top-regions-2026-12-25) give setup and hold at SS and FF
on the global route's parasitics, or setup at placement where the run
stopped there, and DRC is the count of the router's first pass run alone.
The release-2.0 row is the first build of release 2.0 from an empty
folder, with sign-off's figures (SS / FF) and the first pass of its route.
The second build (release-2.0-second-build-2026-12-25) gives setup at SS
and hold at FF after repair at the tree, and was stopped during its
detailed route with 304 violations left after six iterations. The
release build (release-2.0-build-2026-12-25) gives sign-off's figures
(SS / FF) and the first pass of its route; its clock tree step is recorded
in top-gate-clocks-2026-12-25.

The spares row (spares-2026-12-26) is the development build of release
2.1 with spare groups at both levels, partition and top: sign-off's
figures of the top (SS / FF) and the first pass of its route. Its
partition signed off at +34.3 ps of setup and +10.7 ps of hold at SS.

The release 2.1 row (release-2.1-build-2026-12-26) is the release build
of release 2.1, one ``make signoff`` from an empty folder at commit
6ac44af: sign-off's figures of the top (SS / FF) and the first pass of its
route. It reproduced the spares development build's layouts at both
levels, so its figures equal that row's, and its route took 96.3 minutes.

The clock trunk row (top-clock-ndr-2026-12-26) is a trial of the top's
wide-wire clock rule on trunks of 40 um or more only, on release 2.1's
top placement, judged after global route's repair and at the router's
first pass run alone; its hold buffers are those after global route. Its
detailed route, slower than release 2.1's at every iteration, was stopped
in its fifth iteration with 91 markers left after 78.9 minutes.

The clock model row (top-clock-model-2026-12-26) is a trial of the tree
stage's hold repair with the clock wires estimated as M6, on the top
placement of the spares development build, judged after global route's
repair on that stage's estimate (the development build read +0.2 ps of
setup there, with 905 hold buffers). It was not routed.

The layout row (top-layout-2026-12-26) is the layout of the status copy
change, one ``make signoff`` from an empty folder at commit 39cddfe:
sign-off's figures of the top (SS / FF) and the first pass of its route.
Its partition is release 2.1's and signed off; its top failed sign-off on
port skew alone (53.3 ps at FF against 47.05), and flat timing on one
budget item, which the final stage of commit 53e8eb2, run again on the
same route, mended (flat timing PASS).

The branch record (top-branch-2026-12-26) is a probe of the clock branch
move on a copy of the final database of the build of commit 39cddfe: the
port registers' arrivals at FF and SS before and after, with no table row.
The order row (top-eco-order-2026-12-26) is the build of commit 28ad713,
in the build folder of commit 39cddfe with the same stages up to the
route, whose final stage had the branch move and the ECO sessions' old
order: sign-off's figures of the top (SS / FF), both levels SIGNOFF PASS.
Its record gives the probe that found the ECO sessions' reference pin.

The release 2.2 row (release-2.2-build-2026-12-26) is the release build of
release 2.2 from an empty folder, stages through the route at commit
28ad713 and the final stage and checks at 2214bf2: sign-off's figures of
the top (SS / FF) and the first pass of its route, which reproduced the
39cddfe build's route.

The status copy record (status-age-2026-12-26) gives the bench runs of the
ring stop before and after the change.

The partition margins row (top-partition-margins-2026-12-26) is no run of
its own. It records the margins that the top's flow alone keeps at the
partitions' pins, with the figures of the runs that it names.

The figure marked * is the count at 90% of the first pass, when the run was
stopped; on top 5 it is the router's own count, while sign-off found about
18,000 markers where the hold ECO had dropped the router's patches. Tops 4
and 5 give the final report's extracted figures. Top 5 ECO is the same route
with the final stage redone: clock and hold ECOs by threshold swaps, written
without extraction (top-fifth-ecos-2026-12-23).

The end-to-end rows are builds in a clean clone with an empty build folder
(end-to-end-2026-12-23), with sign-off's own figures: the partition rebuilt
to run B's layout, and tops 6 and 7 are the top's sixth and seventh layouts,
from commits 616e32f and eda1d17. Top 6 ended SIGNOFF FAIL on clock slew
(63.6 ps at TT, limit 60); top 7 ended SIGNOFF PASS, with flat timing and
the partitions' budgets met.

The closure rows (closure-2026-12-24) are builds in the same clone, with
sign-off's own figures for the partition and top 9. Top 8 had double-width
clock trunks on M4 and M5 too and was stopped during its second pass (its
first-pass count, marked with a star, is the router's); top 9 gives the router's count
after its first pass.

The build rows (build-2026-12-24) are the clean build of commit 07fe936,
with sign-off's own figures; the top's DRC is the router's count after its
first pass. The partition ended SIGNOFF PASS and top 10 SIGNOFF FAIL on
clock slew alone (63.0 ps at TT at four registers, limit 60), with flat
timing and the partitions' budgets met. Top 10 ECO is the same route with
the final stage redone at commit a0afbcd, whose leaf ECO moved 12 registers
to nearer leaves and routed 8 nets again (19 violations after the router's
first pass over the routed top, then 0); it ended SIGNOFF PASS at both
levels and is release 1.0 (flat excerpt in flat-release-2026-12-24.rpt).
The first pass of top 10 is
analysed in top-route-cause-2026-12-24, with a trial that barred the
reorder buffer's pin-dense masters (6,651 violations after the first pass,
not routed further).

The release 1.1 rows (release-1.1-2026-12-25) are the ECO of functional
change 1 on the released top, in the clean build's clone. Their setup and
hold are the flow's extraction after the final stage's swaps (marked with a star)
or sign-off's own; DRC is the router's count after its first pass in the
ECO's window, and the area column gives the cells added. Commit 4ec7ec2
missed setup by 289.0 ps at SS on counter 6's ripple carry and hold at the
new scan hops; commit 96b3fe1 failed only on the slew of scan enable pins;
commit b52752e ended SIGNOFF PASS at all three configurations.

The first-pass row (top-first-pass-2026-12-25) is the router's first pass
alone, on 3 threads, on the global route of the release 1.1 base build. It
gives that pass by type, layer, area and bin, with pictures, as the
reference for the next spin of the top.

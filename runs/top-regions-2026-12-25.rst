Top floorplan of release 2.0: regions and first pass
====================================================

Release 1.1's top held most of its cells in the 30 um spine, and the
router's first pass left 9,046 markers there and in the east column
(runs/top-first-pass-2026-12-25.rst). Release 2.0 keeps the outline,
pins, partitions and straps, and draws the placement regions again from the
data flow: what has a one-cycle path to the partitions' pins or the
dispatch stays in the spine, with the configuration block and the status
event registers in its west half, and the ring stop, the ring's shadow and
the status counters with their snapshot move north. Each attempt below was
judged at placement and global route in a build folder of its own, with
the reorder buffer's registered write select (runs/reorder-select-2026-12-25.rst)
from attempt B on, and the router's first pass was run alone on the global
route of the last three (``flow/common/first_pass.tcl``, 5 to 10 threads).

Attempts
--------

Placement slack is at SS with ideal clocks (``3_6_report``), global-route
slack with propagated clocks and the global route's parasitics. Release
1.1's base build is given the same way.

====  ==========================================  ==========  ==========  ========  ===========
Run   Regions and settings                        Placement   Global      Hold      First pass
                                                  setup (ps)  route (ps)  buffers   markers
====  ==========================================  ==========  ==========  ========  ===========
1.1   none, ring synchronizers moved by the hook  +9.0        +2.7        713       9,046
A     all four units in the north channel         -55.2       --          --        --
B     counters and snapshot north of the          +4.3        --          --        --
      descriptor memories, ring stop and shadow
      in the north channel
C     B, configuration and status events held     +11.7       failed      --        --
      in the spine's west half
E     C, the shadow joins the counters            +23.3       +0.2        1,024     8,239
F     E, seven AND-OR and OR-AND masters barred   +8.4        +0.0        1,058     7,086
G     F, placement density 0.32 (0.40)            +8.7        +0.2        1,002     6,926
H     F, reorder tag registers held in the        +13.4       overflow    --        --
      spine's west half
I     F, with the predecoded write select         +24.3       +1.5        1,032     --
      (commit 37f7f21)
====  ==========================================  ==========  ==========  ========  ===========

In A the counters' carry logic was strung along 130 um of the 12 um
channel (worst path ``u_status.counter[39]`` to ``counter[63]`` through four
wire buffers). B moved the counters to the free area of the west column
above the descriptor memories and left the configuration registers east of
the spine's middle (34 of 91 in the west half). In C the global-route
stage stopped in legalisation (DPL-0036): repair had put buffers on the
224 snapshot-to-shadow wires along their straight line inside u_part0,
beyond the legaliser's default reach of 100 rows. Every legalisation of the
placement, tree and global-route stages now gets a reach of 1,100 sites
and 260 rows (``LEGALIZER_REACH``), and in E the shadow stands with the
counters, so that only its 32-bit read word crosses u_part0. E passed
global route without overflow at 8.7% of capacity.

E's first pass left 8,239 markers. Its M2 end-of-line keep-outs fell from
3,180 to 1,710, since the registered select maps the result mux to OA22x2
instead of AO221x1 and AO32x1; OA22x2 cells still held 1,076 M2 markers
and the scan flops 1,325. F bars the seven masters whose four to seven
inputs stand on neighbouring M1 columns, as the cause record's trial did,
and its first pass left 7,086: 895 M2 end-of-line keep-outs, 3,046
markers in the spine's east half, 1,766 in the west column and 1,674 in
the east column, while the spine's west half held 404. The scan flops'
1,332 M2 markers and the router's recheck markers (1,092 on M2, 645 on M3)
are now the largest groups. SDFHx1 to SDFHx3 share one pin layout, so no
flavour of the scan flop changes its pin access.

G spread the cells further at a placement density of 0.32. Its first pass
left 6,926 markers, 160 fewer than F, for 41 um2 more cell area, and the
spine's west half stayed nearly empty, since the placer keeps the logic
near the partitions' pins and the action memory.

H held the reorder buffer's tag registers, which only the retire reads,
in the empty west half of the spine. It placed at +13.4 ps, but the global
router's first run could not clear overflow at the region's east edge
(x = 132 to 133 um, 188 gcells still over after 25 extra iterations), where
the tags stood packed against the boundary that global placement held
them to. It was stopped there.

The clock tree grew one level deeper once registers stood north of the
descriptor memories: at global route the core clock's latency spans 332 to
530 ps at SS against 313 to 491 ps in release 1.1, and the ingress
registers, now the latest, stand 73 ps later than before, which took
hold buffers on the key inputs.

I ran after the release build (runs/release-2.0-2026-12-25.rst), on the
predecoded write select that follows from that build's output budget: 64
select flops in place of 256, and 13,458 placed cells against 14,483. It
placed at +24.3 ps and reached +1.5 ps at global route without overflow,
where the key inputs' registers (``u_ingress.port_key``, 36 of the
endpoints under 30 ps) now limit setup: their clock comes late, and their
hold buffers on the key inputs take the margin. Its first pass was not run.

Decision
--------

F is taken into the flow: the regions of E and the seven barred masters,
at the released density of 0.40. The release build (runs/release-2.0-2026-12-25.rst)
measures its first pass, route and sign-off. The first-pass target of
4,500 markers is not met by any attempt; the scan flops' pin access and the
router's recheck markers in the spine's east half limit it.

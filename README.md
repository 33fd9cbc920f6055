# SWANSEA-ACL

SWANSEA-ACL is the compressed-bitmap ACL lookup engine of a 12.8 Tb/s switch,
one block per 400GbE port, in ASAP7 at 1.0625 GHz (941 ps). A key of four 8-bit
field labels and a 16-bit tag enters on the west edge. The top level reads one
descriptor per field, dispatches the key to the least-loaded of four identical
hardened partitions, which intersect the four fields' compressed rule bitmaps
over 2,048 rules, and returns the winning rule's 39-bit action in arrival order
on the east edge. Tables are written, and status is read, over a daisy-chained
register ring on its own 100 MHz clock.

![Routed top level](runs/acl_top_overview.png)

The routed top level of release 2.0 (build of commit ed82b9d), drawn from
both levels' final databases by `make picture-overview`: the four
partitions with their eight code memories each, the descriptor memories in
the west column, the action memory in the east column, and the top's
standard cells in the spine, in the north channel and above the
descriptor memories. Wires and the supply mesh are left out. The partition
alone, with its signal pins on the south edge, is pictured in
runs/acl_part_routed.png by `make picture-part`.

**Status: release 2.0 is the latest release, built at commit ed82b9d.**
`make signoff` in a clean clone with an empty build folder ended `11
passed, 0 failed`, with SIGNOFF PASS for `acl_part` and `acl_top` and
every own check passing, flat timing among them
(runs/release-2.0-build-2026-12-25.rst). The partition's layout is
release 1.0's. The top keeps release 1.1's function, outline, pins,
supplies and partition positions. The build ran from commit 44eb5ab up
to the top's detailed route, and its final stage and checks ran at commit
ed82b9d, whose inputs to every earlier stage are the same, as the stages'
content digests showed. `signoff run --release` at commit f423f78, which
adds the record, gave SIGNOFF PASS for `acl_part` (30 checks) and
`acl_top` (31 checks) with the lock and the record compared, and `make
handoff` wrote the 112 files of the release's views with their manifest
(integration notes, section 7). Release 1.1 (below) rebuilds from its own
commit.

## Release 2.0

Release 2.0 is a new base layout of the top with the function of release
1.1, which had added status counter 6 (`key_drops`) by an ECO on the
routed top of release 1.0. That change is now part of `rtl/` and
`model/`, `tb/` is the locked bench of release 1.1, and the top is built
from its RTL through the whole flow with no ECO stage. Sign-off, the own
checks and the hand-off judge the top's own build with the partition. Both
design files name the bench's twelve runs, and to stay within them the
bench runs both random cases in one `test=random` run. The partition's
RTL, flow settings and stage commands are those of release 1.0.

The reorder buffer registers each partition's slot at edge 10, beside the
response, predecoded into two one-hot groups of eight (`slot_low` from
`rsp_slot[2:0]`, `slot_high` from `rsp_slot[5:3]`, both cleared when
`rsp_valid` is low), 64 flops with the response's synchronous reset. The
arrival path from the partition pins holds only a 3-to-8 decode. Each
entry's write select is the AND of one bit of each group, and its
clock-gate enable and result multiplexer follow through one AND-OR level,
so the registered slot no longer fans out through a slot compare to all 64
entries. The assertion `select_decoded` ties both groups to the registered
slot. `make check-reorder-equiv` proves the unit sequentially
equivalent to that of release 1.1 with eqy, and `make
check-reorder-equiv-bad` must find exactly entries 5 and 6 not equivalent
on a copy that crosses their selects in partition 2. The first build of
release 2.0 (commit 1efa434) registered the full one-hot select instead,
256 flops behind a 6-to-64 decode on the arrival path, which took up to
717 ps of the partitions' 550 ps output budget; the predecode follows from
that build (commit 37f7f21), and the release build's flat timing puts the
outputs' share at 399.3 ps at most.

The units that have no one-cycle path to the partitions' pins or the
dispatch now stand north of the spine. During global placement
(`flow/acl_top/regions.tcl`), the ring stop with its reset synchronizer is
held in the channel between `u_part0` and `u_part1`, below the ring pins,
and the status counters with their snapshot and the ring's shadow in the
west column above the descriptor memories, so that only the shadow's read
word crosses `u_part0`. The configuration block and the status event
registers are held in the spine's west half, because their decoded write
strobes and events reach the dispatch and the reorder buffer in the same
cycle (design review, section 5). The placement hook removes the regions
before legalisation, since the detailed placer crashed on a region with
cell padding set. The floorplan check's region items judge each register's
centre against its area. They were seen to fail on the copy of the placed
top that `scripts/doctor_regions.py` writes, with a status counter
register in the spine and a configuration register in its east half.

The tree stage corrects the tree builder's latency balancing where it
left gated registers far from the core clock's mean
(`flow/acl_top/gate_clocks.tcl`, runs/top-gate-clocks-2026-12-25.rst). On
the placement estimate right after the tree, a delay buffer of the
balancer whose registers all stand over 20 ps after the mean is bypassed,
and a clock gate whose registers stand over 35 ps before it gets a buffer
in front of its clock pin. In the release build it bypassed 4 delay
buffers and delayed 23 gates, and flat skew across both levels fell from
116.0 to 84.7 ps at SS. The ring inputs' hold is repaired in the flow
against 60 ps more than sign-off asks (`acl_top.sdc`, flow only), since the
ring stop's input registers are clocked after the ring clock's mean. The
top's final stage runs the partition's slew ECO too, a setup ECO with a
40 ps margin, which swaps the key inputs' hold buffers to LVT, and a leaf
ECO that moves registers over 25.5 um from their leaf's buffer and routes
only the touched nets in a window around them.

Each reset's wire from its input buffer to its synchronizer takes a buffer
every 80 um or less, since the ring's synchronizer now lies about twice as
far from its pin as the core's. The tree stage splits each clock leaf
whose registers lie more than 30 um (Manhattan) from its buffer by their
places. Repair buffers long wires
along their straight line, over the partitions too, and the legalizer's
default reach left such buffers unplaced (DPL-0036). Detailed placement
and every legalization of the tree and global-route stages therefore
reach 1,100 sites and 260 rows, which covers the middle of a partition.
The top's synthesis and repair bar the seven AND-OR and OR-AND masters
whose inputs stand on neighbouring M1 columns (AO221x1, AO32x1, OA22x2,
OA211x2, OA222x2, AO33x2 and OA33x2), where two pin vias one column apart
break M2's end-of-line rule (runs/top-route-cause-2026-12-24.rst). The
partition's list of barred cells is unchanged.

The hand-off carries a late and an early Liberty model of each level at
every corner, with sign-off's derates, and the chip times setup on the
late model and hold on the early one. Its port check times both levels'
models with sign-off's constraints and fails at any port whose slack is
above sign-off's (integration notes, section 7.2). Two own checks answer
the top's surviving mutants, `make check-status-counters` and `make
check-ring-unused` (open items below). The scripts of release 1.1's ECO
are kept in general form in `flow/common/` (`eco_logic.tcl`,
`eco_place.py` and `eco_route.tcl`), which read the tap table, register
names, scan chains and limits from a JSON description of each change. On
release 1.1's description and database they give the same 387 new cells,
places, connections and scan chain lengths as that release's ECO, and on
two threads the same wires on all 15,292 nets. `make first-pass-top` runs
the top's detailed router's first pass alone on the global route and
counts its markers by type, layer, floorplan area and 10 um bin, drawn
over the cells' density. Its run on the global route of release 1.1
(runs/top-first-pass-2026-12-25.rst) is the reference for the new layout.

Release 2.0 keeps what the chip's floorplan depends on. The outline stays 297.810 x
304.020 um, held by sign-off's goal on `die_area_um2` in the top's limits
(90,535 to 90,545 um²). The signal pins, their order and their offsets
stay those of release 1.1, held by sign-off's rebuilt check, which
compares `doc/handoff/acl_top_pins.tsv` with the pin order written from
the final database, and by the floorplan check's pin items. The supplies,
with the M9 and M8 straps as supply pins, and the feed points of the
assumed bump array stay as they were, held by the top's `[power]` feed
points in `signoff/acl_top.toml` and by sign-off's grid and IR checks. The
partitions keep their positions and orientations (`u_part0` and `u_part1`
R0, `u_part2` and `u_part3` MX), held by the floorplan check's items
"partitions: released positions" and "partitions: u_part0 and 1 R0,
u_part2 and 3 MX". The channels between them stay 11.970 um, which
follows from those positions and which the item "channels between
partitions" holds to at most 12 um. The integration notes list the same
items for the chip (section 10).

The release build measured the respin's targets as follows. Three
of them are met, and the misses stay open in `signoff/pending` with their
best figures and what limits them (open items below). The first build
(commit 1efa434) is in runs/release-2.0-2026-12-25.rst.

| Figure | Release 1.1 | Target | Release 2.0 |
|---|---|---|---|
| First-pass router violations, top | 9,046 | at most 4,500 | 8,295 (7,086 in the first build) |
| Top detailed route, 12 threads | 81 to 86 min | at most 45 min, 0 at the end, no overflow | 79.2 min, 0, no overflow |
| Top final stage | 55 min | at most 15 min, no whole-top router pass | 13.6 min, two windowed routes of 2 nets |
| Top setup WNS, SS | +17.2 ps | at least +30 ps | +22.7 ps |
| Flat setup WNS, SS, func | +13.9 ps | at least +25 ps | +13.7 ps |
| Top hold WNS, FF | +4.2 ps | at least +9.6 ps | +6.1 ps |
| Top hold buffers, final layout | 744 | no more | 904 |
| Power at TT, workload, with the partitions | 245.6 mW | no more | 246.0 mW |
| Model less sign-off slack, worst port of each kind | +49.0 ps | at most 0 | +0.00 ps; most pessimistic -83.09 ps |

Sign-off figures of the top, release 1.1 against release 2.0, both with
the released partition:

| Figure | Release 1.1 | Release 2.0 |
|---|---|---|
| Setup WNS, SS / TT / FF | +17.2 / +156.3 / +207.0 ps | +22.7 / +144.4 / +191.7 ps |
| Hold WNS, SS / TT / FF | +10.7 / +13.1 / +4.2 ps | +15.8 / +11.1 / +6.1 ps |
| Port skew (limit 47.05 ps) | 37.3 ps at SS | 32.2 ps at FF |
| Clock slew at TT (limit 60 ps) | 42.8 ps | 39.3 ps |
| Flat skew, SS / FF (limit 100 ps) | 85.1 / 64.8 ps | 84.7 / 64.6 ps |
| Flat insertion delay, SS / FF (limit 595 ps) | 431.4 / 275.9 ps | 438.5 / 286.9 ps |
| Flat setup and hold, func, SS / FF | +13.9 / +174.1 ps, +10.7 / +4.2 ps | +13.7 / +188.2 ps, +15.8 / +6.1 ps |
| Partitions' outputs' share at the top, SS (limit 550 ps) | 365.4 ps | 399.3 ps |
| Power at TT, workload | 245.6 mW | 246.0 mW |
| IR drop, VDD / VSS | 1.29% / 1.10% | 1.43% / 1.41% |
| Placed cells | 15,214 | 15,568 |

## Targets and measured results

The table compares each target of the hand-off sheet with the measured
figure and the run that gave it, for release 2.0. Every figure is from the
release build of commit ed82b9d (runs/release-2.0-build-2026-12-25.rst),
"build" below: the partition as released and rebuilt unchanged, and the
top. Release 1.1's figures are in runs/release-1.1-2026-12-25.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 0.6 keys per cycle | 0.7722 | bench `test=workload`, partition sign-off, build |
| Key-to-result latency, uncontended | at most 16 cycles | 13 | bench `test=latency`, partition sign-off, build |
| Partition setup WNS, extracted, SS / TT / FF, 5% OCV | 0 or better | +44.3 / +194.7 / +235.6 ps (note 3) | partition sign-off, build |
| Partition hold WNS, extracted, SS / TT / FF | 0 or better | +11.3 / +12.3 / +11.2 ps | partition sign-off, build |
| Partition TNS, setup and hold | 0 | 0 | partition sign-off, build |
| Partition router violations, DRC, LVS | none | 0, 0 (beyond stock rules), clean | partition sign-off, build |
| Partition insertion delay and skew | share of 595 ps, 100 ps skew | 229.0 ps mean at SS, port skew 14.7 ps, clock slew 21.9 ps at TT | partition sign-off, build (note 4) |
| Partition power, IR drop | see the datasheet | 53.0 mW (memories an estimate from their Liberty), 0.20% VDD, 0.26% VSS | partition sign-off, build |
| Partition outline | 14,230 to 14,240 um² | 14,234.8 um² (104.814 x 135.810 um) | partition sign-off (goals), build |
| Partition cells (ceiling 21,000) | corrected by `CONTEXTS` | 10,382 after synthesis at `CONTEXTS` = 6, 11,164 placed | partition sign-off, build |
| SLVT share | at most 25% | 0.5% (partition), 2.0% (top), final layouts | `check-slvt-part`, `check-slvt-top`, build |
| Partition utilization and aspect | 52%, near 1:1.3 | 52.0%, 1:1.296 | `check-floorplan-part`, build |
| Memory channels in the partition | 6 um at least, at most 12 um | 9.018, 8.930, 8.876, 8.930 um | `check-floorplan-part`, build |
| Channels between partitions | at most 12 um | 11.970 um | `check-floorplan-top`, build |
| Mutants caught in the partition (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | partition sign-off, build |
| RTL coverage, lines and branches | 90% | 100%, 100% | partition sign-off, build |
| Scan chains flushed | every chain | 4 of 4 on the partition's final netlist; 20 of 20 on the top's final netlist | `check-scan-part`, `check-scan-top`, build |
| Top setup WNS, extracted, SS / TT / FF, 5% OCV | 0 or better | +22.7 / +144.4 / +191.7 ps | top sign-off, build |
| Top hold WNS, extracted, SS / TT / FF | 0 or better | +15.8 / +11.1 / +6.1 ps | top sign-off, build |
| Flat setup and hold, func and shift, SS / FF | 0 or better | setup +13.7 / +188.2 ps, hold +15.8 / +6.1 ps in func; shift setup +626.3 / +762.5 ps, hold +15.8 / +6.1 ps | `check-flat`, build |
| Insertion delay from `clk`, flat | at most 595 ps | 438.5 ps at SS, 286.9 ps at FF | `check-flat`, build |
| Skew across the hierarchy, flat | at most 100 ps | 84.7 ps at SS, 64.6 ps at FF | `check-flat`, build |
| Partition budgets in the four instances, flat, both modes | datasheet, section 11 | met: inputs late up to 496.1 ps (550), change from 60.3 ps at SS and 34.1 ps at FF (30); outputs' share up to 399.3 ps (550), hold to -49.0 ps (-10); shift scan ports up to 4,225.7 and 4,211.5 ps (4,500), from 34.4 ps (30) | `check-flat`, build |
| Top router violations, DRC, LVS | none | 0, 0 (beyond stock rules), clean | top sign-off, build |
| Top power, with the partitions | see the datasheet | 246.0 mW on the workload at TT | top sign-off, build |
| Top IR drop with the partitions' power | 2% at the top | 1.43% (VDD), 1.41% (VSS) | top sign-off, build |
| Top port skew, clock slew | 5% of the period (47.05 ps); clock slew 60 ps | port skew 32.2 ps at FF; clock slew 39.3 ps at TT | top sign-off, build |

Notes:

1. The first top placement rounded the channels to the nearest track
   (12.006 um). The macro script now rounds down.
2. The cell estimates of the hand-off sheet (22,000 per partition, 12,000 for
   the top's own logic, about 100,000 in all) were high. `CONTEXTS` is at the
   top of its range, and nothing was padded: the design holds about 60,200
   cells (15,568 at the top in release 2.0).
3. Setup and hold pass at every corner in both modes; the table gives the
   func mode. The shift mode's worst hold slack is the same at both levels.
4. Figures of sign-off's clocks check. The partition's clock arrives at its
   registers 205.1 ps after its clock pin at SS (doc/handoff).

## Closure figures against the eda1d17 build

The changes of runs/closure-2026-12-24.rst and commit 6dff1a4 cut the hold
buffers of both levels at their cause. The table compares the build of
commit eda1d17, the previous one that signed off both levels, with the
build of commit a0afbcd.

| Figure | Partition, eda1d17 | Partition, build | Top, eda1d17 | Top, build |
|---|---|---|---|---|
| Hold buffers after the tree | 1,370 | 492 | 2,614 | 694 |
| of which on scan hops | 1,066 | 159 | 2,163 | 258 |
| Hold buffers in the final layout | 1,424 | 508 | -- | 713 |
| Placed cells | 12,076 | 11,164 | 16,874 | 14,827 |
| Power at TT, workload | 53.1 mW | 53.0 mW | 245.7 mW | 245.5 mW |
| Router first pass, route time | 4,439, 46.3 min | 4,828, 22.9 min | 7,636, 65.8 min | 9,046, 81.3 min |
| Setup WNS, SS | +41.8 ps | +44.3 ps | +22.4 ps | +17.5 ps |
| Hold WNS, FF | +11.3 ps | +11.2 ps | +8.6 ps | +9.6 ps |
| Port skew at SS | 17.4 ps | 14.7 ps | 46.96 ps | 36.9 ps |
| Flat skew at SS | 93.1 ps | 85.1 ps (both levels) | | |

## Open items

The items below are known and not yet fixed.

- Release 2.0's respin targets that the release build misses, each kept
  in `signoff/pending` with its figure: the router's first pass at the top
  (8,295 markers, target 4,500; the scan flops' pin access and the
  router's recheck markers in the spine's east half remain, and the
  regions and write select attempts of runs/top-regions-2026-12-25.rst
  brought it to 6,926 at best), the top's detailed route (79.2 minutes on
  12 threads, target 45), top setup (+22.7 ps at SS, target +30) and flat
  setup (+13.7 ps, target +25), both set by the key inputs, whose three
  hold buffers a bit the tree stage adds against a placement estimate that
  reads the ingress port registers 20 to 28 ps late
  (runs/top-gate-clocks-2026-12-25.rst), top hold at FF (+6.1 ps, target
  +9.6), hold buffers in the final layout (904, target 744) and power
  (246.0 mW, target 245.6).
- The flow repairs the ring inputs' hold against 60 ps more than sign-off
  asks (`acl_top.sdc`, flow only), because the ring stop's input registers
  are clocked after the ring clock's mean. The flow's own final report
  therefore reads -6.8 ps of hold at FF on `ring_in_data[10]`, which is
  +53 ps against sign-off's constraint.
- The top's flow settings (`flow/acl_top/config.mk`) say the final stage's
  leaf ECO reaches 20 um, while the final stage in the Makefile moves
  registers over 25.5 um. The file is an input of every stage, so its
  comment stays as built until the next spin.
- A copy in which counter 6 lags the others by less than the 24
  ring-cycle age bound cannot be seen at the pins, and counter 6's wrap is
  tested in the model only. Inside the status unit both are ruled out by
  `make check-status-counters`, but the ring side's shadow is not covered.
- Scan hops between clock leaves remain where a chain must change leaf
  (229 in the partition, 766 at the top) and take hold buffers; no
  lock-up latches are used.
- The top's flow still holds the partitions' budgets in a flow-only block
  of its constraints, since the partitions' views give only what their own
  paths need (integration notes, section 9.2).
- Mutant 27 is caught only in test mode, and only by the reorder buffer's
  `done_free` assertion. Mutant 28 of the top's draw (29 before the fold)
  survives, since it changes no output; `make check-literal-low` proves
  that.
- Survivor 91 of the top's draw, bit 26 of counter 6 (`key_drops`) stuck
  at 0, needs 2^26 drops, which no bench run reaches.
  `make check-status-counters` proves, from any state of the status unit,
  that each of the seven counters adds its registered event modulo 2^32
  or clears on a core reset, and that the snapshot takes all seven at one
  edge or holds. A stuck-at on any counter bit breaks that proof, and
  `make check-status-counters-bad` shows it failing on a copy with
  survivor 91's stuck-at.
- Bits 47 to 61 of a code are ignored by every code type, and descriptor
  and action writes carry none of them (datasheet, sections 2.3 and 4.1).
  Bit 15 of ring write word 4 and bits 0 to 13 of word 5 therefore carry
  nothing that the core uses. `make check-ring-unused` proves on the top's
  gate netlist that their fan-out cones, with the configuration and
  partition pin registers and 32 code memory columns, reach no output,
  and that every other bit of words 2 to 5 reaches one. A mutant on any
  register in those cones changes no output, and this check answers it.
  `make check-ring-unused-bad` shows it failing with bit 14 of word 5, a
  code type bit, listed as unused.
- The bench drives the design's inputs through nonblocking copies, because
  Verilator 5.046 orders no logic after an input written from a class task
  (runs/top-route-2026-12-23.rst). A bench change that drives an input
  straight from a class task again would bring back a one-cycle error in
  gate-level and coverage runs.
- The top's GDS as the flow merges it holds 149 shared cells with every
  shape twice, and sign-off judges that file. The hand-off writes it again
  with each shape once (integration notes, section 7.1), while the
  partition's GDS keeps the repeats of the kit's cells and of its routing.
- The top's abstract obstructs M8 and M9 between the straps, whose gaps are
  too narrow for a chip wire, and leaves the chip only the margins of 1.52
  to 1.75 um outside the outermost straps (integration notes, section 2).

## Release 1.1

Release 1.1 counts the keys that the block drops: a key that the key port
samples while the core is out of reset and that finds no room in the
ingress FIFO increments status counter 6, `key_drops` (interface
description, sections 2 and 5.4; datasheet, section 4.3). The snapshot and
the ring-side shadow hold seven counters, taken in one core cycle. The
change was a functional ECO on the routed top of release 1.0, with the
partition, the top's ports, pins and outline left as released. The added
logic was mapped alone and placed where fillers stood, with every released
cell locked, and its new flops joined existing clock leaves and scan
chains. Only the touched nets were routed again, in a window of the die
(runs/eco1-route-2026-12-24.rst). In the release build the ECO added 387
cells, moved no released cell and changed the wires of 461 nets, and its
detailed route took 8.5 minutes on 12 threads.

The build of commit b52752e ended `10 passed, 0 failed`, with SIGNOFF PASS
for `acl_part`, the released `acl_top` and the changed top
`acl_top_eco1`, and every own check passing on the changed top with the
released partition. `signoff run --release` at commit b4083b4, which adds
the record, gave SIGNOFF PASS for `acl_part` (30 checks) and
`acl_top_eco1` (32 checks), and `make handoff` wrote the views of release
1.1 from the ECO's database (runs/release-1.1-2026-12-25.rst). The
release's survivors 27 (bit 7 of ring write word 5 stuck at 0) and 90
(bit 26 of counter 6 stuck at 0) are answered by `make check-ring-unused`
and `make check-status-counters`.

The top's sign-off figures of release 1.1 are compared below with those of
release 1.0, both from the release build of commit b52752e. Flat figures
are from `check-flat` on each top with the released partition (release
1.0's from its own build). The worst hold at FF after the change, +4.2 ps,
is a new scan hop from a snapshot flop into a counter flop behind its hold
buffer.

| Figure | Release 1.0 top | Release 1.1 top |
|---|---|---|
| Setup WNS, SS / TT / FF | +17.5 / +156.7 / +207.4 ps | +17.2 / +156.3 / +207.0 ps |
| Hold WNS, SS / TT / FF | +11.3 / +13.3 / +9.6 ps | +10.7 / +13.1 / +4.2 ps |
| TNS, setup and hold | 0, 0 | 0, 0 |
| Port skew at SS (limit 47.05 ps) | 36.9 ps | 37.3 ps |
| Clock slew at TT (limit 60 ps) | 42.8 ps | 42.8 ps |
| Flat skew, SS / FF (limit 100 ps) | 85.1 / 64.6 ps | 85.1 / 64.8 ps |
| Flat setup and hold, func, SS / FF | +14.1 / +175.1 ps, +11.3 / +9.6 ps | +13.9 / +174.1 ps, +10.7 / +4.2 ps |
| Power at TT, workload | 245.5 mW | 245.6 mW |
| IR drop, VDD / VSS | 1.29% / 1.10% | 1.29% / 1.10% |
| Placed cells | 14,827 | 15,214 |

Release 1.1 rebuilds from its release commit 679ecb0. In a clean clone
with an empty build folder, `git checkout 679ecb0` and then `make signoff`
rebuild both layouts of release 1.0, apply the ECO and sign off
`acl_part`, `acl_top` and `acl_top_eco1`, and `make handoff` then writes
the views of release 1.1. That commit applies the ECO's patches with
`patch`, which must be installed beside the tools below. The release's own
build did not run in one go from an empty folder: its base build began at
commit dd0b891, and the ECO, sign-off and hand-off ran at later commits
whose inputs to the released levels' stages are the same.

## Release 1.0

Release 1.0 is the layout of the build of commit a0afbcd, with its
sign-off record at commit eb89b91 (runs/build-2026-12-24.rst). `signoff
run --release` gave SIGNOFF PASS for the partition (30 checks) and the top
(31 checks), each with the lock and the record compared, and `make
handoff` wrote the views below from the
same final databases into `build/handoff/`, with `MANIFEST.tsv` giving
each file's level, kind, corner, mode, source database and sha256. None of
them is committed.

| Views | Partition | Top |
|---|---|---|
| GDS | `acl_part.gds` | `acl_top.gds`, with the partitions merged |
| LEF abstract | `acl_part.lef` | `acl_top.lef`, signal pins to M7, M8 and M9 supply pins |
| Liberty at slow, typical and fast | `acl_part_CORNER.lib` | `acl_top_CORNER.lib`, with the clock arrivals beside them |
| Netlist, SPEF | `acl_part.v`, `acl_part.spef` | `acl_top.v`, `acl_top.spef` |
| SDC per mode | partition budgets per instance, func and shift | `acl_top_func.sdc`, `acl_top_shift.sdc` |
| Pin order | `acl_part_pins.tsv` | `acl_top_pins.tsv` |

The main figures of the release, from its build record:
setup +17.5 / +156.7 / +207.4 ps and hold +11.3 / +13.3 / +9.6 ps at the
top (SS / TT / FF), +44.3 / +194.7 / +235.6 ps and +11.3 / +12.3 / +11.2
ps in the partition, flat skew 85.1 ps, port skew 36.9 ps, clock slew
42.8 ps, 245.5 mW at TT, and 59,483 placed cells. The top's slow Liberty
model, timed in a wrapper at the specification's port budgets, read its
worst port slack of each kind 13.7 to 49.0 ps above sign-off's, since the
model carried no on-chip variation. The hand-off now carries a late and an
early model of each level (integration notes, section 7.2).

Release 1.0 rebuilds from commit 279c360, which holds its documents.
`make signoff` there, run once in a clean clone with an empty build
folder on this machine, ended `10 passed, 0 failed` with every sign-off and
flat timing figure equal to release 1.0's, in 3 h 48 min, of which the
top's detailed route took 85.7 minutes and its final stage with the leaf
ECO 54.6 minutes.

What stays open is listed under the open items above. The release runs used
the build folder of the signed-off build in a clean clone rather than an
empty one, and that build reached commit a0afbcd by redoing the top's final
stage on the routed database of commit 07fe936.

## RTL freeze

The RTL was frozen at commit f0a39db. Since then the top's RTL has changed
at commit 5017cb8, for finding B1 of the design review (the status
acknowledge lost its reset), at commit 855a55f, which takes in release
1.1's key drop counter, and at commit 323f8c0, for the reorder buffer's
registered write select. The partition's RTL is as frozen. The
partition's outline is fixed with it: die 104.814 x 135.810 um (14,234.9
um²), core 102.654 x 133.650 um, 51.9% utilization from the synthesized
cells and memories (52% targeted), aspect 1.296 (height over width). The
flow still derives the outline from each synthesis
(`flow/common/outline.tcl`); with the RTL frozen, synthesis and so the
outline stay as they are. From here on, an RTL change needs a reason from a report, a review finding or a
failing test, and its commit message names it.

## Layout of the repository

| Folder or file | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file: the partition as released in 1.0, the top with release 1.1's key drop counter and release 2.0's reorder buffer |
| `tb/` | the self-checking top-level bench, which is the locked bench of release 1.1 |
| `model/` | reference model, workload and vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/cases/flat_merge/` | a small netlist and SPEF pair for the flat SPEF merge |
| `tests/fourstate/` | four-state Icarus check after reset, with the memories' simulation models |
| `tests/scan/` | scan shift bench of the own scan check |
| `tests/formal/literal_low.ys`, `acl_literal_low_miter.sv` | proof that literal low bounds decide no result |
| `tests/formal/status_counters.ys`, `acl_status_counters_check.sv` | proof that the status counters and their snapshot follow their events |
| `tests/formal/ring_unused.ys` | gate netlist of the top for the unused ring bit check |
| `tests/formal/acl_clock_gate_open.sv`, `acl_clock_gate_enable.sv` | clock gate models for the proofs: always open, and open with its enable kept for the reorder buffer's equivalence |
| `flow/` | constraints, ORFS settings and the project's hooks for each level; `flow/handoff/` writes the hand-off to chip integration |
| `flow/acl_top/regions.tcl` | the top's regions during global placement |
| `flow/common/eco_logic.tcl`, `eco_place.py`, `eco_route.tcl` | a functional ECO on the routed top from a JSON description of the change: mapping of the added logic, placement and connection of the new cells, route of the touched nets |
| `flow/common/first_pass.tcl` | the detailed router's first pass alone on the top's global route, markers only |
| `scripts/` | the project's own checks beside sign-off |
| `scripts/reorder_equiv.py` | eqy proof of the reorder buffer against that of release 1.1 |
| `scripts/output_cone.py` | outputs reached from chosen register bits in the top's gate netlist |
| `scripts/doctor_regions.py` | faulty copy of the placed top for the floorplan check's region items |
| `scripts/route_markers.py`, `density_bins.py` | router markers by type, layer, area and bin, and cell density per 10 um bin, with pictures |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | datasheet, interface description and design review; `doc/handoff/` holds the generated pin order of both levels and the partition budgets |
| `runs/` | run records and report excerpts |

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, eqy, OpenROAD, OpenSTA, Verilator, Icarus Verilog, git and
Python 3, and the marker pictures need KLayout's Python module. The
sign-off command `signoff` is required: it is the project's sign-off, and only
its SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs, is:

    make ci

It runs, side by side, the function sign-off of each level (lock, design,
bench and mutants, with coverage at the top), and the partition's flow
through global placement with its gate, detailed placement with the scan
stitch, the early sign-off of both levels, and the project's own floorplan,
SLVT, four-state, literal bound, reorder buffer equivalence, status
counter, unused ring bit and scan shift checks. The reorder buffer, status
counter and ring bit checks and the flat SPEF merge also run on bad
inputs, where they must fail (`make check-reorder-equiv-bad`, `make
check-status-counters-bad`, `make check-ring-unused-bad`, `make
check-spef-merge-bad`). It closes with a line `N passed, N failed`.

Other targets: `make place-part`, `make abstract-part`, `make place-top`,
`make early`, `make check-floorplan-top`, `make check-slvt-top`,
`make check-scan-top`, `make picture-top`, `make check-flat`, the own
checks `make check-reorder-equiv`, `make check-status-counters` and `make
check-ring-unused` alone, and for the later stages `make cts-part`, `make
route-part`, `make final-part`, `make signoff-part`, `make final-top` and
`make signoff-top`. `make signoff` rebuilds both levels to GDS and writes the pin order and
the partition budgets into `build/handoff/`, which sign-off's rebuilt
check compares with their committed copies in `doc/handoff/`. It then runs
sign-off of the partition and the top, the own flat timing, scan shift,
SLVT and floorplan checks on the final layouts of both levels, the
four-state check and the partition's layout check, which compares the DEF
of its final database with release 1.0's checksum, and closes with a line
`N passed, N failed`. Flat
timing judges the func and shift modes at SS and FF (`make report-flat`
writes the full report; `make report-response` compares the response
registers' slack in flat timing with the top's own, `RESPONSE_REGISTERS`
naming them, one pattern a run: `u_reorder.response_*` by default, and
`u_reorder.slot_*` for the predecoded write select). Results go under `build/`, which is not
committed, and each stage is redone when the content of its inputs
changes. On this machine (15 cores), in a clean clone with an empty build
folder, both levels of release 1.0 took 2 h 8 min from RTL to GDS, most of
it in the top's detailed route (82 minutes on 12 threads), and the
hand-off views, sign-offs and own checks 32 minutes more
(runs/build-2026-12-24.rst). In the first build of release 2.0 the
partition took 30 minutes, the top's detailed route 66.6 minutes and its
final stage 5.6 minutes, with no leaf to mend
(runs/release-2.0-2026-12-25.rst).
`make picture-overview` draws the picture above from the final databases.

`make first-pass-top` builds the top up to its global route where needed
and runs the detailed router's first pass alone on it, on 3 threads by
default (`FIRST_PASS_CORES`) and in about 45 minutes, with no database
written. It
then counts the markers by type, layer, area of the floorplan and 10 um
bin, and draws them over the cells' density. `FIRST_PASS_PICTURES` and
`FIRST_PASS_TAG` name the pictures, so that `FIRST_PASS_PICTURES=runs
FIRST_PASS_TAG=after` gives `runs/top-first-pass-after.png` and
`runs/top-density-after.png`. `make first-pass-markers` redoes the counts
and pictures from the last report, and `make density-top` draws the
cells' density of any of the top's databases (`DENSITY_ODB`, the placed
one by default).

`make handoff`, after `make signoff`, writes what chip integration needs of
both levels into `build/handoff/`, in under five minutes with three jobs at
a time on the databases of release 1.1: GDS, abstract LEF, a late and an
early Liberty model of each level at the slow, typical and fast corners
with the clock arrivals beside them, final netlists, SPEF, the top's SDC of
each mode, the pin order, the partition budgets and `MANIFEST.tsv` with
every file's level, kind, corner, mode, source database and sha256. The
models carry sign-off's derates, which `write_timing_model` leaves out, and
the chip times setup on the late model and hold on the early one
(integration notes, section 7.2). The port check times both levels' models
in a wrapper with sign-off's constraints, at every corner and in both
modes, and fails unless every port's slack is at most sign-off's
(`check/port_comparison.tsv`). On the databases of release 1.1 the models
of that release fail it in all 48 rows, by up to 357.5 ps at `rst_n` and
50.5 ps at the outputs, and the models of the present scripts pass, equal
to sign-off's slack within 0.01 ps at every port but `rst_n`, which they
read up to 139.9 ps lower. `make handoff-docs` copies
the pin order and budgets into `doc/handoff/`, and sign-off's rebuilt check
compares the two.

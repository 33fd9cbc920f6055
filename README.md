# SWANSEA-ACL

SWANSEA-ACL is the compressed-bitmap ACL lookup engine of a 12.8 Tb/s switch,
one block per 400GbE port, in ASAP7 at 1.0625 GHz (941 ps). A key of four 8-bit
field labels and a 16-bit tag enters on the west edge. The top level reads one
descriptor per field, dispatches the key to the least-loaded of four identical
hardened partitions, which intersect the four fields' compressed rule bitmaps
over 2,048 rules, and returns the winning rule's 39-bit action in arrival order
on the east edge. Tables are written, and status is read, over a daisy-chained
register ring on its own 100 MHz clock.

![Routed partition](runs/acl_part_routed.png)

The picture shows the routed partition, drawn from its GDS by
`flow/common/layout_picture.py`: eight code memories in two rows at the
north edge, each column with its pin channel on its west side, and the logic
below the array (partition run B of runs/first-pass-2026-12-22.rst, commit
f079147).

![Routed top level](runs/acl_top_routed.png)

The top level, drawn from its GDS with the M8/M9 supply mesh left out: the
four partitions around the spine, the descriptor memories in the west column
and the action memory in the east column (fifth attempt with its clock and
hold ECOs, runs/top-fifth-ecos-2026-12-23.rst, final stage of commit
bb5b032).

**Status: `signoff run` ends SIGNOFF PASS at both levels; flat skew and
the partitions' budgets are missed.** The partition's full sign-off ends
SIGNOFF PASS on run B. The top's fifth attempt, routed to 0 router
violations, with its final stage redone by the clock and hold ECOs of
commits ad66309 and bb5b032, ends SIGNOFF PASS too (29 checks), with no
pending row of its own. Flat timing across both levels meets setup, hold,
slew and insertion, and misses skew by 3.9 ps (103.9 ps at SS) and the
partitions' port budgets; each miss stands in `signoff/pending`. The top's
flow has changed since that route (the tree's memory window, and margins
for the partitions' port budgets, judged at global route only), and `make
signoff` has not yet run to its end from a clean checkout (see Open items).

## Targets and measured results

The table compares each target of the hand-off sheet with the latest measured
figure and the run that gave it. Partition figures are from its sign-off
runs on the layout of run B (runs/first-pass-2026-12-22.rst), the last with
the bench of commit 9d66239 (runs/top-route-2026-12-23.rst). Top and flat
figures are from "top 5 ECO": the fifth attempt's route (commit da43473's
flow, runs/top-fifth-2026-12-23.rst) with its final stage redone by commit
bb5b032's flow, and the sign-off of that layout
(runs/top-fifth-ecos-2026-12-23.rst). They come from `make final-top`,
`make signoff-top` and the own checks run stage by stage, not from one
`make signoff` on a clean checkout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 0.6 keys per cycle | 0.7722 | bench `test=workload`, partition sign-off, run B |
| Key-to-result latency, uncontended | at most 16 cycles | 13 | bench `test=latency`, partition sign-off, run B |
| Partition setup WNS, extracted, SS / TT / FF, 5% OCV | 0 or better | +41.8 / +261.5 / +352.1 ps (note 3) | partition sign-off, run B |
| Partition hold WNS, extracted, SS / TT / FF | 0 or better | +14.0 / +15.6 / +11.3 ps | partition sign-off, run B |
| Partition TNS, setup and hold | 0 | 0 | partition sign-off, run B |
| Partition router violations, DRC, LVS | none | 0, 0 (beyond stock rules), clean | partition sign-off, run B |
| Partition insertion delay and skew | share of 595 ps, 100 ps skew | 232.2 ps at SS, skew 30.0 ps, port skew 17.4 ps | partition sign-off, run B (note 4) |
| Partition power, IR drop | see the datasheet | 53.1 mW (51.9 mW memories, an estimate from their Liberty), 0.26% | partition sign-off, run B |
| Partition cells (estimate 22,000) | corrected by `CONTEXTS` | 10,382 after synthesis at `CONTEXTS` = 6 | partition sign-off, run B |
| SLVT share | at most 25% | 0.4% (partition, final layout) | `CHECK_STAGE=6_final make check-slvt-part`, run B |
| Partition utilization and aspect | 52%, near 1:1.3 | 52.0%, 1:1.296 | `make check-floorplan-part`, run B |
| Memory channels in the partition | 6 um at least, at most 12 um | 9.018, 8.930, 8.876, 8.930 um | `make check-floorplan-part`, run B |
| Channels between partitions | at most 12 um | 11.970 um | `make check-floorplan-top`, top, fifth attempt |
| Mutants caught in the partition (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | partition sign-off, run B |
| RTL coverage, lines and branches | 90% | 100%, 100% | partition sign-off of run B with the bench of commit 9d66239 |
| Scan chains flushed | every chain | 4 of 4 on the partition's final netlist; 20 of 20 on the top's final netlist | `CHECK_STAGE=6_final make check-scan-part`, run B; `CHECK_STAGE=6_final make check-scan-top`, top 5 ECO |
| Top setup WNS, extracted, SS / TT / FF, 5% OCV | 0 or better | +12.1 / +154.4 / +221.1 ps, TNS 0 | top sign-off, top 5 ECO |
| Top hold WNS, extracted, SS / TT / FF | 0 or better | +11.8 / +12.9 / +6.2 ps, TNS 0 | top sign-off, top 5 ECO |
| Flat setup and hold, SS / FF | 0 or better | setup +9.3 / +229.1 ps, hold +11.8 / +0.5 ps | `make check-flat` on top 5 ECO and partition run B |
| Insertion delay from `clk`, flat | at most 595 ps | 462.0 ps at SS, 305.7 ps at FF | `make check-flat`, as above |
| Skew across the hierarchy, flat | at most 100 ps | 103.9 ps at SS (pending), 84.8 ps at FF | `make check-flat`, as above |
| Partition budgets in the four instances, flat | late 400 ps, early 30 ps, output hold -30 ps | late up to 413.4 ps, early down to -0.4 ps, output hold to +18.7 ps (pending) | `make check-flat`, as above |
| Top router violations, DRC, LVS | none | 0, 0 (beyond stock rules, in 186 of 930 windows), clean | top sign-off, top 5 ECO |
| Top power, with the partitions | see the datasheet | 245.8 mW on the workload at TT | top sign-off, top 5 ECO |
| Top IR drop with the partitions' power | 2% at the top | 1.34% | top sign-off, top 5 ECO |
| Top port skew, clock skew | 5% of the period (47.05 ps) | 42.95 ps at SS; 81.8 ps among the top's registers | top sign-off, top 5 ECO |
| Top SLVT share | at most 25% | 1.3% | `CHECK_STAGE=6_final make check-slvt-top`, top 5 ECO |

Notes:

1. The first top placement rounded the channels to the nearest track
   (12.006 um). The macro script now rounds down; the second placement had
   11.958 um, and the outline of partition run B leaves 11.970 um.
2. The cell estimates of the hand-off sheet (22,000 per partition, 12,000 for
   the top's own logic, about 100,000 in all) were high. `CONTEXTS` is at the
   top of its range, and nothing was padded: the design holds about 55,000
   cells.
3. Setup and hold pass at every corner in both modes; the table gives the
   func mode. The shift mode's worst hold slack is the same +11.3 ps.
4. Figures of sign-off's clocks check: clock latency and skew among the
   partition's registers. The spread from the earliest memory
   clock to the latest flop clock in the flow's report is 205.2 to 279.3 ps
   after the tree.

## Open items

The items below are known and not yet fixed.

- Flat skew is 103.9 ps at SS against 100: the action memory's clock pin at
  327.3 ps, against partition flops up to 431.2 ps. The memory's buffer
  hangs on the first level of the top's register tree, and the clock ECO's
  threshold swaps (both of its own buffers now RVT) took it from 303.6 ps
  only this far. Commit dbdcd61 widens the tree's memory window so that the
  memory goes one level down; a tree and global route trial put it at
  -14.8 ps against the flop mean, where it was -55 ps. It has not been
  routed yet (runs/top-fifth-ecos-2026-12-23.rst).
- The partitions' port budgets in flat timing are missed: inputs change as
  early as -0.4 ps after the instance's mean clock at FF (budget 30 ps), two
  instances' inputs arrive up to 413.4 ps after it at SS (budget 400 ps),
  and outputs need hold to +18.7 ps at FF (budget -30 ps). Each level meets
  its own timing and flat timing meets hold. The top's flow now checks the
  partitions' inputs with 35 ps more hold and 20 ps more setup uncertainty
  at their clock pins, and times their outputs' early arcs at 70% (166 more
  hold buffers in a trial to global route, setup +1.4 ps there); it has not
  been routed yet.
- `make signoff` has not run to its end from a clean checkout. A run from a
  clean clone of commit ad66309 with an empty build folder rebuilt the
  partition to the same views, byte for byte, as run B's (partition route
  105 minutes on 6 threads), and the top to the same global route repair
  figures as the fifth attempt; it was stopped in the top's detailed route,
  since the top's flow changed after it. The whole build takes about six
  hours, most of it the top's detailed route (200 minutes on 12 threads).
- The top's detailed route takes 200 minutes on 12 threads; its first pass
  leaves about 8,000 violations in the east half of the spine, around the
  reorder buffer's logic (runs/top-route-2026-12-23.rst).
- Mutant 27 is caught only in test mode, and only by the reorder buffer's
  `done_free` assertion. Mutant 29 of the top's draw survives, since it
  changes no output; `make check-literal-low` proves that.
- The bench drives the design's inputs through nonblocking copies, because
  Verilator 5.046 orders no logic after an input written from a class task
  (runs/top-route-2026-12-23.rst). A bench change that drives an input
  straight from a class task again would bring back a one-cycle error in
  gate-level and coverage runs.
- The partition's pins on the south edge stand one M5 track from the supply
  straps; five such pins held the detailed router for most of its 87 minutes.
- Finding B1 of the design review (a core reset near a status refresh can
  mix one shadow copy) is open.

## RTL freeze

The RTL is frozen as of commit f0a39db, the last change to `rtl/`. The
partition's outline is fixed with it: die 104.814 x 135.810 um (14,234.9
um²), core 102.654 x 133.650 um, 51.9% utilization from the synthesized
cells and memories (52% targeted), aspect 1.296 (height over width). The
flow still derives the outline from each synthesis
(`flow/common/outline.tcl`); with the RTL frozen, synthesis and so the
outline stay as they are. From here on, an RTL change needs a reason from a report, a review finding or a
failing test, and its commit message names it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | reference model, workload and vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/fourstate/` | four-state Icarus check after reset |
| `tests/formal/` | proof that literal low bounds decide no result |
| `tests/flat/` | a small netlist and SPEF pair for the flat SPEF merge |
| `flow/` | constraints, ORFS settings and the project's hooks for each level |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | datasheet, interface description and design review |
| `runs/` | run records and report excerpts |

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog and Python 3. The
sign-off command `signoff` is required: it is the project's sign-off, and only
its SIGNOFF PASS counts as signed off.

## Use

The test command, which CI runs, is:

    make ci

It runs, side by side, the function sign-off of each level (lock, design,
bench and mutants, with coverage at the top), and the partition's flow
through global placement with its gate, detailed placement with the scan
stitch, the early sign-off of both levels, and the project's own floorplan,
SLVT, four-state, literal bound and scan shift checks, and the flat SPEF
merge on good and bad inputs. It closes with a line `N passed, N failed`.

Other targets: `make place-part`, `make abstract-part`, `make place-top`,
`make early`, `make check-floorplan-top`, `make check-slvt-top`,
`make check-scan-top`, `make picture-top`, `make check-flat`, and for the
later stages `make cts-part`, `make route-part`, `make final-part`,
`make signoff-part`, `make final-top` and `make signoff-top`. `make signoff`
rebuilds both levels to GDS, then runs sign-off of each level and the own
flat timing, scan shift, SLVT, floorplan and four-state checks, and closes
with a line `N passed, N failed`. Results go under `build/`, which is not
committed, and each stage is redone when the content of its inputs changes.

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

The routed top level of release 2.1 (build of commit 6ac44af), drawn from both
levels' final databases by `make picture-overview`: the four partitions with
their eight code memories each, the descriptor memories in the west column,
the action memory in the east column, the top's standard cells in the spine,
in the north channel and above the descriptor memories, and the spare
groups of both levels as small squares. Wires and the supply mesh are left
out. The partition of release 2.1 alone, with its spare groups and its
signal pins on the south edge, is pictured in runs/acl_part_routed.png by
`make picture-part`.

**Status: release 2.1 is the latest release, built at commit 6ac44af.**
`make signoff` in a clean clone with an empty build folder, in one run at
that commit, ended `11 passed, 0 failed`, with SIGNOFF PASS for
`acl_part` and `acl_top` and every own check passing
(runs/release-2.1-build-2026-12-26.rst). `signoff run --release` at commit
90b291c, which adds the build's sign-off record, gave SIGNOFF PASS for both
levels, and `make handoff` wrote the release's views.

**The head of main is not a release.** Since release 2.1 it changes the
ring stop, so that a status read's copy is at most 24 ring cycles old after
long read frames too (datasheet, section 4.3; `make check-status-age`), and
gives `scan_en` and `test_mode` no budget, since they are static within a
mode and no run times their change (integration notes, sections 5 and
9.2). Its layout, the build of commit 39cddfe
(runs/top-layout-2026-12-26.rst), signs off the partition, whose layout is
release 2.1's, but not the top: port skew is 48.8 ps at TT and 53.3 ps at
FF against 47.05, on the ingress key registers at the west edge. Flat
timing also had `u_part3`'s scan inputs change 28.1 ps after its clock in
the shift mode at FF, against 30; the final stage of commit 53e8eb2 brings
`u_part3`'s clock earlier by two threshold swaps, and with it, run on the
same route, flat timing passed (30.4 ps). Port skew is under Open items.
Release 2.1's views remain the ones to use; its RTL differs from the head
of main's in the ring stop alone (SWANSEA-ACL releases, section 7).

## Release 2.1

Release 2.1 designs spare cell groups into the base layers of both levels,
so that a later fix can be made in metal alone, and keeps everything that
the chip sees from release 2.0: die, pins and their order, straps and bump
feed points, partition positions and orientations, and channels.

- Each group holds 13 LVT cells (two INVx2, two NAND2, two NOR2, AOI22,
  OAI22, XOR2, BUFx4, two scan flops and a tie-low cell that holds every
  input). The top has 28 groups and the partition 16, placed after global
  placement at the centres of the logic (`flow/common/spare_cells.tcl`).
- The floorplan check counts the groups, their ties and the distance from
  each logic cell on each level's final database; `make check-spares-bad`
  shows it failing. Tied spares are left out by name from the scan checks.
- `make handoff` writes each level's spare table; the integration notes
  (section 11) say how a metal-only fix uses a spare.
- The partition's outline and pins are unchanged; its new layout is the
  reference of the partition layout check (DEF checksum 3ef87949...).

Release 2.0 against release 2.1, both from their release builds:

| Figure | Release 2.0 | Release 2.1 | Target of 2.1 |
|---|---|---|---|
| Spare groups, top / partition | 0 / 0 | 28 / 16, every input tied | at least 24 / 12 |
| Spare cells, share of placed cells, top / partition | -- | 2.29% / 1.83% | 1 to 3% |
| Distance from a logic cell to a group, top / partition | -- | 28.1 / 17.3 um | at most 30 / 20 um |
| First-pass router violations, top | 8,295 | 9,166 | at most 8,600 |
| Top detailed route, 12 threads | 79.2 min | 96.3 min, 0 at the end, no overflow | at most 85 min |
| Top setup WNS at SS / flat setup WNS at SS, func | +22.7 / +13.7 ps | +26.2 / +15.6 ps | at least +30 / +25 ps |
| Top hold WNS at FF | +6.1 ps | +6.9 ps | at least +9.6 ps |
| Power at TT, workload, with the partitions | 246.0 mW | 246.25 mW | at most 246.5 mW |
| Top hold buffers, final layout | 904 | 905 | (2.0's target 744) |
| Sign-off, partition / top | PASS / PASS | PASS / PASS | PASS |

The timing figures in this table are estimates, as note 4 below says. The
misses are listed under Open items.

## Targets and measured results

The table compares each target of the hand-off sheet with the measured
figure of release 2.1 and the run that gave it. Every figure is from the
release build of commit 6ac44af (runs/release-2.1-build-2026-12-26.rst),
"build" below. Earlier releases' figures are in SWANSEA-ACL releases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 0.6 keys per cycle | 0.7722 | bench `test=workload`, partition sign-off, build |
| Key-to-result latency, uncontended | at most 16 cycles | 13 | bench `test=latency`, partition sign-off, build |
| Partition setup WNS, extracted, SS / TT / FF, 5% OCV | 0 or better | +34.3 / +194.0 / +235.3 ps (notes 2, 4) | partition sign-off, build |
| Partition hold WNS, extracted, SS / TT / FF | 0 or better | +10.7 / +12.0 / +11.3 ps (note 4) | partition sign-off, build |
| Partition TNS, setup and hold | 0 | 0 (note 4) | partition sign-off, build |
| Partition router violations, DRC, LVS | none | 0, 0 (beyond stock rules), clean | partition sign-off, build |
| Partition insertion delay and skew | share of 595 ps, 100 ps skew | 229.4 ps mean at SS, port skew 14.1 ps, clock slew 21.2 ps at TT (note 4) | partition sign-off, build (note 3) |
| Partition power, IR drop | see the datasheet | 53.06 mW (memories an estimate from their Liberty), 0.21% VDD, 0.23% VSS | partition sign-off, build |
| Partition outline | 14,230 to 14,240 um² | 14,234.8 um² (104.814 x 135.810 um) | partition sign-off (goals), build |
| Partition cells (ceiling 21,000) | corrected by `CONTEXTS` | 10,382 after synthesis at `CONTEXTS` = 6, 11,382 placed with 208 spares | partition sign-off, build |
| SLVT share | at most 25% | 0.4% (partition), 1.9% (top), final layouts | `check-slvt-part`, `check-slvt-top`, build |
| Partition utilization and aspect | 52%, near 1:1.3 | 52.0%, 1:1.296 | `check-floorplan-part`, build |
| Memory channels in the partition | 6 um at least, at most 12 um | 9.018, 8.930, 8.876, 8.930 um | `check-floorplan-part`, build |
| Channels between partitions | at most 12 um | 11.970 um | `check-floorplan-top`, build |
| Mutants caught in the partition (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | partition sign-off, build |
| RTL coverage, lines and branches | 90% | 100%, 100% | partition sign-off, build |
| Scan chains flushed | every chain | 4 of 4 on the partition's final netlist; 20 of 20 on the top's final netlist | `check-scan-part`, `check-scan-top`, build |
| Top setup WNS, extracted, SS / TT / FF, 5% OCV | 0 or better | +26.2 / +152.4 / +200.7 ps (note 4) | top sign-off, build |
| Top hold WNS, extracted, SS / TT / FF | 0 or better | +4.4 / +8.7 / +6.9 ps (note 4) | top sign-off, build |
| Flat setup and hold, func and shift, SS / FF | 0 or better | setup +15.6 / +183.9 ps, hold +14.4 / +9.0 ps in func; shift setup +587.7 / +743.6 ps, hold +14.4 / +9.0 ps (note 4) | `check-flat`, build |
| Insertion delay from `clk`, flat | at most 595 ps | 483.4 ps at SS, 321.7 ps at FF (note 4) | `check-flat`, build |
| Skew across the hierarchy, flat | at most 100 ps | 85.7 ps at SS, 73.9 ps at FF (note 4) | `check-flat`, build |
| Partition budgets in the four instances, flat, both modes | datasheet, section 11 | met: inputs late up to 497.9 ps (550), change from 58.1 ps at SS and 38.1 ps at FF (30); outputs' share up to 407.1 ps (550), hold to -54.9 ps (-10); shift scan ports up to 4,212.6 and 4,202.4 ps (4,500), from 30.6 ps (30) (note 4) | `check-flat`, build |
| Top router violations, DRC, LVS | none | 0, 0 (beyond stock rules), clean | top sign-off, build |
| Top power, with the partitions | see the datasheet | 246.25 mW on the workload at TT | top sign-off, build |
| Top IR drop with the partitions' power | 2% at the top | 1.48% (VDD), 1.30% (VSS) | top sign-off, build |
| Top port skew, clock slew | 5% of the period (47.05 ps); clock slew 60 ps | port skew 44.4 ps at FF; clock slew 31.5 ps at TT (note 4) | top sign-off, build |
| Spare groups, final layouts | at least 24 / 12, 1 to 3% of cells, within 30 / 20 um | top 28 groups, 364 cells (2.29%), 28.1 um; partition 16 groups, 208 cells (1.83%), 17.3 um; every input tied | `check-floorplan-top`, `check-floorplan-part`, build |

Notes:

1. The hand-off sheet's cell estimates (22,000 per partition, 12,000 for
   the top's own logic, about 100,000 in all) were high. `CONTEXTS` is at
   the top of its range and nothing was padded, so the design holds about
   61,400 placed cells, the spares included.
2. Setup and hold pass at every corner in both modes. The table gives the
   func mode, and the shift mode's worst hold is the same at both levels.
3. Figures of sign-off's clocks check. The partition's clock arrives at its
   registers 206.2 ps after its clock pin at SS (doc/handoff).
4. Estimates: every timing figure of both levels (setup, hold, flat timing,
   insertion delay, skew and the budgets) rests on the memories' single
   typical timing view, derated by 10% each way in place of corner views
   (integration notes, section 8).

## Open items

At the head of main (not released; SWANSEA-ACL releases, section 7.3):

| Row of `signoff/pending` | Build of commit 39cddfe | Limit |
|---|---|---|
| `acl_top:clocks:port_skew/func/TT/clk` | 48.8 ps, 11 of 124 port registers over | 47.05 ps |
| `acl_top:clocks:port_skew/func/FF/clk` | 53.3 ps, 28 of 124 port registers over | 47.05 ps |

The late registers are the ingress key registers at the west edge, whose
six leaves hang on a 60 um wire from x = 64 um; every buffer from their
leaves up to the register tree's third level is already of the fastest
flavour. The tree stage must give them a short branch, or an ECO must move
them to earlier leaves and route their clock nets again. The build's
detailed route took 85.2 min (release 2.1's target at most 85).

Release 2.1's build misses these targets, each a row of `signoff/pending`
(SWANSEA-ACL releases, section 6, gives each in full):

| Row | Release 2.1 | Target |
|---|---|---|
| `spares_first_pass` | 9,166 first-pass router markers at the top | at most 8,600 |
| `spares_route_minutes` | top detailed route 96.3 min on 12 threads | at most 85 min |
| `spares_key_setup` | top setup +26.2 ps at SS, flat +15.6 ps; top hold +6.9 ps at FF | at least +30, +25 and +9.6 ps |

Top and flat setup are set by the key inputs' hold buffers, which the tree
stage adds against estimates that read the ingress port registers' clock
about 12 ps late at FF, on the wide trunk wires of the register tree's west
branch; a trial that estimated the clock wires as M6 moved the buffers to
the global route's repair (runs/top-clock-model-2026-12-26.rst). Top hold
at FF is set by a scan hop into the reorder buffer. The first pass is not
set by the clock trunks' wide-wire rule: kept on the long trunks alone, it
gave 9,060 markers (runs/top-clock-ndr-2026-12-26.rst).

Release 2.0's respin targets stay listed too (`respin_*` rows): first pass
at most 4,500, route at most 45 min, hold buffers at most 744 and power at
most 245.6 mW. Also open, and given in full there: the flow's extra 60 ps
of hold repair at the ring inputs, the ring side's shadow, scan hops
between clock leaves, the partitions' flow-only budgets, mutants answered
by proofs, the bench's input copies, the merged top GDS's repeated shapes
and the abstract's M8 and M9 obstructions.

## Releases

- Release 1.0 is the build of commit a0afbcd, recorded at eb89b91 (SWANSEA-ACL releases, section 2).
- Release 1.1 is the ECO build of commit b52752e, recorded at b4083b4, released at 679ecb0 (section 4).
- Release 2.0 is the build of commit ed82b9d, recorded at f423f78 (section 5).
- Release 2.1 is the build of commit 6ac44af, recorded at 90b291c (section 6).
- The head of main, with the ring stop's change since 2.1, is no release: its top fails port skew (section 7).

Each rebuilds in a clean clone with an empty build folder: check out the
commit and run `make signoff` and then `make handoff`. Releases 2.1 and 2.0
rebuild from commits 6ac44af and ed82b9d, release 1.1 from commit 679ecb0,
which rebuilds release 1.0's layouts and applies the ECO with `patch` (it
must be installed too). Release 2.1's build ran at one commit; those of
1.1 and 2.0 did not (SWANSEA-ACL releases, sections 4.3 and 5.8).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | SystemVerilog of both levels, one module per file (the partition as released in 1.0, the top with release 1.1's key drop counter and release 2.0's reorder buffer), the locked bench of release 1.1, and the reference model, workload and vector generator |
| `tests/` | generated vectors, the flat SPEF merge pair, the four-state, status copy and scan shift benches, and the formal proofs with their clock gate models |
| `flow/` | constraints, ORFS settings and hooks of each level, the ECO and first-pass scripts in `flow/common/`, and the hand-off in `flow/handoff/` |
| `scripts/`, `signoff/` | the project's own checks beside sign-off, and sign-off's configurations, locked limits and pending list |
| `doc/`, `runs/` | datasheet, interface description, integration notes, design review and releases, with the generated pin order and partition budgets in `doc/handoff/`, and run records with report excerpts |

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, eqy, OpenROAD, OpenSTA, Verilator, Icarus Verilog, git,
Python 3 and KLayout's Python module for the marker pictures. The sign-off
command `signoff` is required, since only its SIGNOFF PASS counts.

## Use

The test command, which CI runs, is:

    make ci

It runs, side by side, the function sign-off of each level, the
partition's flow through detailed placement with the scan stitch, the
early sign-off of both levels and the own checks. The reorder buffer,
status counter, ring bit and SPEF merge checks also run on bad inputs,
where they must fail (`make check-reorder-equiv-bad`,
`check-status-counters-bad`, `check-ring-unused-bad`,
`check-spef-merge-bad`), as do the floorplan check's spare items
(`check-spares-bad`) and the status copy bench (`check-status-age-bad`,
on a copy of the ring stop that holds the shadow to the end of a read
frame). It closes with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, writes the pin order and the
partition budgets into `build/handoff/` for sign-off's rebuilt check
against `doc/handoff/`, runs sign-off of both levels and the own flat
timing, scan shift, SLVT, floorplan, four-state, status copy and
partition layout checks (the last against the DEF checksum of the partition's reference
build), and closes with the
same line. Results go under `build/`, and a stage is redone when the
content of its inputs changes. Other targets are listed below.

| Targets | Purpose |
|---|---|
| `place-part`, `abstract-part`, `cts-part`, `route-part`, `final-part`, `signoff-part`, `place-top`, `final-top`, `signoff-top`, `early` | stages and sign-off of each level, early sign-off of both |
| `check-floorplan-top`, `check-slvt-top`, `check-scan-top`, `check-flat`, `check-reorder-equiv`, `check-status-counters`, `check-ring-unused`, `check-status-age` | own checks alone |
| `report-flat`, `report-response` | full flat report; response registers' flat slack against the top's own (`RESPONSE_REGISTERS`, one pattern a run: `u_reorder.response_*` by default, `u_reorder.slot_*` for the predecoded write select) |
| `first-pass-top`, `first-pass-markers`, `density-top` | the top's first router pass alone, its markers and the cell density (SWANSEA-ACL releases, section 5.6) |
| `handoff`, `handoff-docs` | views for chip integration in `build/handoff/`, and their pin order and budgets copied into `doc/handoff/` (SWANSEA-ACL releases, section 5.6) |
| `picture-overview`, `picture-part`, `picture-top` | layout pictures |

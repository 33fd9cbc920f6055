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

The routed top level of release 2.2 (build of commit 2214bf2), drawn from both
levels' final databases by `make picture-overview`: the four partitions with
their eight code memories each, the descriptor memories in the west column,
the action memory in the east column, the top's standard cells in the spine,
in the north channel and above the descriptor memories, and the spare
groups of both levels as small squares. Wires and the supply mesh are left
out. The partition, whose layout is release 2.1's, is pictured alone with
its spare groups and its signal pins on the south edge in
runs/acl_part_routed.png by `make picture-part`.

**Status: release 2.2 is the latest release, built at commit 2214bf2.**
`make signoff` in a clean clone with an empty build folder ended `12
passed, 0 failed`, with SIGNOFF PASS for `acl_part` and `acl_top` and every
own check passing (runs/release-2.2-build-2026-12-26.rst). The build ran
as two invocations: the first, at commit 28ad713, built both levels through
the top's detailed route; the second, at 2214bf2, which changes only the
top's final stage since then, found those stages up to date by their
digests and ran the final stage and every check. Commit f186b92 adds the
build's sign-off record, `make handoff` wrote the release's views, and
`signoff run --release` at commit ed97354 gave SIGNOFF PASS for `acl_part` (30
checks) and `acl_top` (31 checks), with the lock and the record compared.

## Release 2.2

Release 2.2 mends the age of the status copy after long read frames,
withdraws the budgets of `scan_en` and `test_mode`, and lays out the top
again with the changed ring stop. Die, pins and their order, straps, bump
feed points, partition positions and channels are release 2.1's, and so is
the partition's layout (DEF checksum 3ef87949...).

- The ring stop holds the status shadow from a read frame's header through
  word 3 only, so that every read's copy is at most 24 ring cycles old
  (datasheet, section 4.3). `make check-status-age` judges 51 reads and
  `make check-status-age-bad` shows it failing on the old hold.
- `scan_en` and `test_mode` are static within a mode and have no budget,
  and both levels' constraints say so (integration notes, sections 5 and
  9.2).
- The top's final stage hangs the clock branch of the west key registers
  on a short sibling net, so that they come within the port skew limit
  (runs/top-branch-2026-12-26.rst), and clocks `u_part3` earlier by two
  threshold swaps for its scan inputs' budget in flat timing.
- Its slew, setup and hold ECO sessions read the parasitics before the
  top's SDC, as sign-off does, so that the key inputs' budget counts from
  the same reference pin (runs/top-eco-order-2026-12-26.rst). The setup
  ECO then reaches the key inputs' hold buffers.

Release 2.1 against release 2.2, both from their release builds:

| Figure | Release 2.1 | Release 2.2 | Target of 2.1 |
|---|---|---|---|
| First-pass router violations, top | 9,166 | 8,543 | at most 8,600 |
| Top detailed route, 12 threads | 96.3 min | 90.4 min on a shared machine (85.2 in the build of commit 39cddfe, same markers), 0 at the end, no overflow | at most 85 min |
| Top setup WNS at SS / flat setup WNS at SS, func | +26.2 / +15.6 ps | +38.3 / +21.0 ps | at least +30 / +25 ps |
| Top hold WNS at FF | +6.9 ps | +12.1 ps | at least +9.6 ps |
| Power at TT, workload, with the partitions | 246.25 mW | 246.24 mW | at most 246.5 mW |
| Port skew, worst corner | 44.4 ps at FF | 37.9 ps at FF | at most 47.05 ps |
| Top hold buffers, final layout | 905 | 1,103 | (2.0's target 744) |
| Sign-off, partition / top | PASS / PASS | PASS / PASS | PASS |

The timing figures in this table are estimates, as note 4 below says. The
misses are listed under Open items.

## Targets and measured results

The table compares each target of the hand-off sheet with the measured
figure of release 2.2 and the run that gave it. Every figure is from the
release build of commit 2214bf2 (runs/release-2.2-build-2026-12-26.rst),
"build" below. The partition's layout is release 2.1's, and the build's
partition figures equal release 2.1's. Earlier releases' figures are in SWANSEA-ACL releases.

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
| SLVT share | at most 25% | 0.4% (partition), 2.7% (top), final layouts | `check-slvt-part`, `check-slvt-top`, build |
| Partition utilization and aspect | 52%, near 1:1.3 | 52.0%, 1:1.296 | `check-floorplan-part`, build |
| Memory channels in the partition | 6 um at least, at most 12 um | 9.018, 8.930, 8.876, 8.930 um | `check-floorplan-part`, build |
| Channels between partitions | at most 12 um | 11.970 um | `check-floorplan-top`, build |
| Mutants caught in the partition (all, control) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | partition sign-off, build |
| RTL coverage, lines and branches | 90% | 100%, 100% | partition sign-off, build |
| Scan chains flushed | every chain | 4 of 4 on the partition's final netlist; 20 of 20 on the top's final netlist | `check-scan-part`, `check-scan-top`, build |
| Top setup WNS, extracted, SS / TT / FF, 5% OCV | 0 or better | +38.3 / +158.7 / +199.4 ps (note 4) | top sign-off, build |
| Top hold WNS, extracted, SS / TT / FF | 0 or better | +23.4 / +18.3 / +12.1 ps (note 4) | top sign-off, build |
| Flat setup and hold, func and shift, SS / FF | 0 or better | setup +21.0 / +189.0 ps, hold +23.4 / +11.3 ps in func; shift setup +620.4 / +760.7 ps, hold +23.4 / +11.3 ps (note 4) | `check-flat`, build |
| Insertion delay from `clk`, flat | at most 595 ps | 450.4 ps at SS, 295.1 ps at FF (note 4) | `check-flat`, build |
| Skew across the hierarchy, flat | at most 100 ps | 91.1 ps at SS, 72.7 ps at FF (note 4) | `check-flat`, build |
| Partition budgets in the four instances, flat, both modes | datasheet, section 11 | met: inputs late up to 485.5 ps (550), change from 82.1 ps at SS and 41.5 ps at FF (30); outputs' share up to 384.2 ps (550), hold to -38.7 ps (-10); shift scan ports up to 4,218.5 and 4,208.9 ps (4,500), from 30.2 ps (30) (note 4) | `check-flat`, build |
| Top router violations, DRC, LVS | none | 0, 0 (beyond stock rules), clean | top sign-off, build |
| Top power, with the partitions | see the datasheet | 246.24 mW on the workload at TT | top sign-off, build |
| Top IR drop with the partitions' power | 2% at the top | 1.55% (VDD), 1.49% (VSS) | top sign-off, build |
| Top port skew, clock slew | 5% of the period (47.05 ps); clock slew 60 ps | port skew 37.9 ps at FF; clock slew 40.5 ps at TT (note 4) | top sign-off, build |
| Spare groups, final layouts | at least 24 / 12, 1 to 3% of cells, within 30 / 20 um | top 31 groups, 403 cells (2.45%), 28.0 um; partition 16 groups, 208 cells (1.83%), 17.3 um; every input tied | `check-floorplan-top`, `check-floorplan-part`, build |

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

Release 2.2 misses two of release 2.1's targets, each a row of
`signoff/pending` with release 2.2's figures (SWANSEA-ACL releases,
section 7.5):

| Row | Release 2.2 | Target |
|---|---|---|
| `spares_route_minutes` | top detailed route 90.4 min on 12 threads on a shared machine; 85.2 min for the same route in the build of commit 39cddfe | at most 85 min |
| `spares_key_setup` | flat setup +21.0 ps at SS | at least +25 ps |

Flat setup is set by the key input `key_data[27]`, as top setup is, and its
budget in flat timing counts from the mean clock of both levels'
registers, which stands later at SS than the top's own. The tree stage
still adds the key inputs' hold buffers against an estimate of their
registers' clock, and the top's final layout holds 1,103 hold buffers.
The earliest change at `u_part3`'s scan inputs in the shift mode at FF is
30.2 ps after its clock, 0.2 ps inside its budget. The final stage's
branch move and partition clock swaps name their buffers, so a new clock
tree needs them chosen again. The partition's own final-stage ECO sessions
still read its SDC before the parasitics.

Release 2.0's respin targets stay listed too (`respin_*` rows): first pass
at most 4,500, route at most 45 min, flat setup at least +25 ps, hold
buffers at most 744 and power at most 245.6 mW. Also open, and given in full in SWANSEA-ACL releases
(section 5.11): the flow's extra 60 ps of hold repair at the ring inputs,
the ring side's shadow, scan hops between clock leaves, the partitions'
flow-only budgets, mutants answered by proofs, the bench's input copies,
the merged top GDS's repeated shapes and the abstract's M8 and M9
obstructions.

## Releases

- Release 1.0 is the build of commit a0afbcd, recorded at eb89b91 (SWANSEA-ACL releases, section 2).
- Release 1.1 is the ECO build of commit b52752e, recorded at b4083b4, released at 679ecb0 (section 4).
- Release 2.0 is the build of commit ed82b9d, recorded at f423f78 (section 5).
- Release 2.1 is the build of commit 6ac44af, recorded at 90b291c (section 6).
- Release 2.2 is the build of commit 2214bf2, recorded at f186b92 (section 7).

Each rebuilds in a clean clone with an empty build folder: check out the
commit and run `make signoff` and then `make handoff`. Releases 2.2, 2.1
and 2.0 rebuild from commits 2214bf2, 6ac44af and ed82b9d, release 1.1
from commit 679ecb0, which rebuilds release 1.0's layouts and applies the
ECO with `patch` (it must be installed too). Release 2.1's build ran at one
commit; those of 1.1, 2.0 and 2.2 did not (SWANSEA-ACL releases, sections
4.3, 5.8 and 7.4).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | SystemVerilog of both levels, one module per file (the partition as released in 1.0, the top with release 1.1's key drop counter, release 2.0's reorder buffer and release 2.2's ring stop), the locked bench of release 1.1, and the reference model, workload and vector generator |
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

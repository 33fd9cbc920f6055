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
passed, 0 failed`, with SIGNOFF PASS for `acl_part` and `acl_top` and every
own check passing (runs/release-2.0-build-2026-12-25.rst), and `signoff run
--release` at commit f423f78 gave SIGNOFF PASS for both levels.

Release 2.1, which adds spare cell groups to both levels for metal-only
fixes, is in progress and not yet built as a release. Its flow, checks and
documents have landed, and a development build placed 28 groups at the
top and 16 in the partition and ended with SIGNOFF PASS at both levels
and every own check passing (runs/spares-2026-12-26.rst). That build's partition
layout is the reference of the partition layout check.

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
| Partition setup WNS, extracted, SS / TT / FF, 5% OCV | 0 or better | +44.3 / +194.7 / +235.6 ps (note 2) | partition sign-off, build |
| Partition hold WNS, extracted, SS / TT / FF | 0 or better | +11.3 / +12.3 / +11.2 ps | partition sign-off, build |
| Partition TNS, setup and hold | 0 | 0 | partition sign-off, build |
| Partition router violations, DRC, LVS | none | 0, 0 (beyond stock rules), clean | partition sign-off, build |
| Partition insertion delay and skew | share of 595 ps, 100 ps skew | 229.0 ps mean at SS, port skew 14.7 ps, clock slew 21.9 ps at TT | partition sign-off, build (note 3) |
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

1. The hand-off sheet's cell estimates (22,000 per partition, 12,000 for
   the top's own logic, about 100,000 in all) were high. `CONTEXTS` is at
   the top of its range and nothing was padded, so the design holds about
   60,200 cells (15,568 at the top in release 2.0).
2. Setup and hold pass at every corner in both modes. The table gives the
   func mode, and the shift mode's worst hold is the same at both levels.
3. Figures of sign-off's clocks check. The partition's clock arrives at its
   registers 205.1 ps after its clock pin at SS (doc/handoff).

## Open items

The respin targets that release 2.0 misses stay in `signoff/pending`, one
row each (SWANSEA-ACL releases, section 5.11, gives each in full).

| Row | Release 2.0 | Target |
|---|---|---|
| `respin_first_pass` | 8,295 first-pass router markers at the top | at most 4,500 |
| `respin_route_minutes` | top detailed route 79.2 min on 12 threads | at most 45 min |
| `respin_setup` | top setup +22.7 ps at SS, flat +13.7 ps | at least +30 ps, +25 ps |
| `respin_hold` | top hold +6.1 ps at FF | at least +9.6 ps |
| `respin_hold_buffers` | 904 hold buffers in the top's final layout | at most 744 |
| `respin_power` | 246.0 mW at TT on the workload | at most 245.6 mW |

Release 2.1's development build (runs/spares-2026-12-26.rst) misses its
first-pass target (9,166 markers, at most 8,600) and its route time (99.0
min, at most 85), top setup (+26.2 ps) and top hold (+6.9 ps at FF), and
its attempt at the key inputs' hold buffers was taken out again. Rows
`spares_first_pass`, `spares_route_minutes` and `spares_key_setup` of
`signoff/pending` give them.

Also open, and given in full there: the flow's extra 60 ps of hold repair
at the ring inputs, the ring side's shadow,
scan hops between clock leaves, the partitions' flow-only budgets, mutants
answered by proofs, the bench's input copies, the merged top GDS's repeated
shapes and the abstract's M8 and M9 obstructions.

## Releases

- Release 1.0 is the build of commit a0afbcd, recorded at eb89b91 (SWANSEA-ACL releases, section 2).
- Release 1.1 is the ECO build of commit b52752e, recorded at b4083b4, released at 679ecb0 (section 4).
- Release 2.0 is the build of commit ed82b9d, recorded at f423f78 (section 5).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `model/` | SystemVerilog of both levels, one module per file (the partition as released in 1.0, the top with release 1.1's key drop counter and release 2.0's reorder buffer), the locked bench of release 1.1, and the reference model, workload and vector generator |
| `tests/` | generated vectors, the flat SPEF merge pair, the four-state and scan shift benches, and the formal proofs with their clock gate models |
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
(`check-spares-bad`). It closes with a line `N passed, N failed`.

`make signoff` rebuilds both levels to GDS, writes the pin order and the
partition budgets into `build/handoff/` for sign-off's rebuilt check
against `doc/handoff/`, runs sign-off of both levels and the own flat
timing, scan shift, SLVT, floorplan, four-state and partition layout
checks (the last against the DEF checksum of the partition's reference
build), and closes with the
same line. Results go under `build/`, and a stage is redone when the
content of its inputs changes. Other targets are listed below.

| Targets | Purpose |
|---|---|
| `place-part`, `abstract-part`, `cts-part`, `route-part`, `final-part`, `signoff-part`, `place-top`, `final-top`, `signoff-top`, `early` | stages and sign-off of each level, early sign-off of both |
| `check-floorplan-top`, `check-slvt-top`, `check-scan-top`, `check-flat`, `check-reorder-equiv`, `check-status-counters`, `check-ring-unused` | own checks alone |
| `report-flat`, `report-response` | full flat report; response registers' flat slack against the top's own (`RESPONSE_REGISTERS`, one pattern a run: `u_reorder.response_*` by default, `u_reorder.slot_*` for the predecoded write select) |
| `first-pass-top`, `first-pass-markers`, `density-top` | the top's first router pass alone, its markers and the cell density (SWANSEA-ACL releases, section 5.6) |
| `handoff`, `handoff-docs` | views for chip integration in `build/handoff/`, and their pin order and budgets copied into `doc/handoff/` (SWANSEA-ACL releases, section 5.6) |
| `picture-overview`, `picture-part`, `picture-top` | layout pictures |

Release 2.0 rebuilds from commit ed82b9d and release 1.1 from commit
679ecb0. In a clean clone with an empty build folder, check out the commit
and run `make signoff` and then `make handoff`. Release 1.1's commit
rebuilds release 1.0's layouts and applies the ECO with `patch`, which must
be installed too. Neither release's own build ran at one commit
(SWANSEA-ACL releases, sections 4.3 and 5.8).

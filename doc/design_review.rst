=========================================
SWANSEA-ACL lookup engine: design review
=========================================

The architecture plan was reviewed against the requirements before design
work began, by reviewers who had no part in it and who worked concrete cases
through it. Every fault below was shown with its failing case, and the plan
was fixed as stated. A second review of the fixed plan followed, and the
weaknesses found while the design was built are listed last. Bench runs are
named by their plusargs (``test=NAME``), and sections are those of the
SWANSEA-ACL datasheet unless another document is named.

1. First review
===============

The nine faults of the first review, their fixes and the runs that cover
them are listed below.

====  ==================================  ========  ==================================  ========================
Case  Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ========================
R1    Field A's first code is sparse      serious   Each code is merged as one rule     ``test=latency``,
      {40, 100}, B a literal of group 3             range, and sparse indices are       ``test=review``
      with rule 100, C and D fills. With            tested for membership in the other
      one segment per group the hit                 codes in S2, so a lookup decided
      comes in step 2, 17 cycles against            by its first codes ends in one
      16, and four sparse fields of four            step (sections 2.3, 3.1).
      groups take 25 cycles.
R2    A = sparse {10, 40, 70, 100} then   serious   Codes are merged by rule range,     ``test=review``,
      sparse {101}, B a literal of group            and every rule of a code lies       ``test=random``
      3 with rule 101, C and D fills.               above every rule of the code        (``seed=1``, ``seed=2``)
      Both advance at group 3, B runs               before it. Only A advances, and
      out and rule 101 is missed.                   step 2 finds 101 (section 2.3).
R3    A frame taken by block 5 is taken   serious   A taken bit is set by the block     ``test=ring``
      again by blocks 6 to 31, and a                that takes the frame, and every
      status read returns block 31's                other header is forwarded with its
      counters.                                     hop count reduced (section 4.1).
R4    At ``CONTEXTS`` = 4 and S = 6 a     serious   A four-entry request queue per      ``test=workload``,
      freed context waits for its next              partition and ``CONTEXTS`` + 4      ``test=review`` (one
      key, 4S + 4 cycles a lookup, 0.57             credits per partition (sections     issue per cycle at S =
      keys per cycle against the 0.67               3.2, 6.1).                          1)
      claimed.
R5    Every eighth key takes 33 steps. A  serious   A 64-entry reorder buffer, checked  ``test=reorder``,
      long key holds its slot 136 cycles            against the sustained workload's    ``test=workload``
      or more, and 32 slots admit 0.24              steps (sections 6.2, 7.3).
      keys per cycle.
R6    Key 0 takes 40 steps, keys 1 to 31  serious   Dispatch also needs a free reorder  ``test=reorder``
      finish, and key 32 wraps the slot             slot, and the ingress FIFO and the
      pointer onto slot 0, which key 0              credits absorb the stall.
      still owns.
R7    A write accepted at its header is   serious   An accepted write stays pending     ``test=core_reset``
      discarded by a core reset three               through a core reset and completes
      ring cycles later, and the master             after it (sections 4.2, 5).
      holds a success mark.
R8    A status read is torn: the low      serious   The shadow is held from a read      ``test=ring``
      half of 0x0000FFFF is sent, the               header through word 3 of its
      shadow refreshes to 0x0001002C,               frame (section 4.3).
      and 0x0001FFFF is read.
R9    The parser leaves reset a cycle     serious   The parser starts with no credits,  ``test=core_reset``
      before the block, sends a key that            and the block returns 16 credits
      the block ignores, and loses a                from four cycles after its own
      credit, until the port deadlocks.             core reset ends (section 5).
====  ==================================  ========  ==================================  ========================

2. Second review
================

The second review of the fixed plan found five further cases. Their
dispositions are listed below.

====  ==================================  ========  ==================================  ========================
Case  Failing case                        Severity  Disposition                         Covered by
====  ==================================  ========  ==================================  ========================
1     A literal taken as its whole group  serious   Fixed. A literal's range runs from  ``test=review``
      ends at the group's end. Field A =            its lowest to its highest set bit
      literal of group 5 with rule 160,             (section 2.3), so A advances alone
      then sparse {175}, and B, C, D                and rule 175 hits in step 2.
      each a literal of group 5 with
      rule 175. All advance, B runs out,
      and 175 is missed.
2     Reset assertion reaches flops with  serious   Fixed. Two plain flops follow each  structure of the reset
      a synchronous reset                           reset synchronizer, so assertion    synchronizer,
      asynchronously, on different                  is synchronous too (section 5).     ``test=core_reset``,
      edges.                                                                            ``test=ring_reset``
3     A ring reset in mid-frame leaves    serious   Fixed. After a ring reset the       ``test=ring_reset``
      the block counting words, so the              block ignores its input until it
      tail of a frame is taken as a                 has seen the frame flag low, and a
      header, or a partial write is                 write commits only when its last
      committed.                                    word arrives (sections 4.2, 5).
4     The top's IR-drop analysis has no   moderate  Fixed. The top's IR analysis adds   top sign-off (ir),
      load for the four partitions, so              each partition instance's power     seventh top layout
      the top's drop is understated.                from the partition's own sign-off
                                                    run (section 12). The top's drop
                                                    is 1.44% on its seventh layout
                                                    (limit 2%).
5     A core reset loses a write that     serious   Fixed. The core acknowledges only   ``test=core_reset``
      the core has acknowledged but not             after the destination memories,
      yet stored.                                   all four partitions for a code
                                                    write, have captured the write
                                                    (section 4.2).
====  ==================================  ========  ==================================  ========================

The hazard of case 2 is a race between flops that the reset reaches on
different edges. A testbench without delays cannot show it, so
``test=core_reset`` and ``test=ring_reset`` show only that each reset acts
and ends as the interface description (section 4) states, and the fix rests
on the structure of the synchronizer.

3. Weaknesses found in building
===============================

Building the RTL and placing both levels showed the weaknesses below.
Case 4 of the second review also remains open.

====  ==================================  ========  ==================================  ========================
Case  Failing case                        Severity  Disposition                         Covered by
====  ==================================  ========  ==================================  ========================
B1    A core reset asserts within about   moderate  Fixed after RTL freeze. The reset   ``test=status_reset``
      two ring cycles of a status                   cleared the acknowledge while the   and the handshake
      acknowledge. The ring side still              ring still requested, so the core   assertion
      loads the shadow while the core,              took a new copy as the ring loaded  ``ack_after_request``
      out of reset, takes a new copy,               the old one. The acknowledge now
      so one copy mixes counters from               has no reset, and an assertion
      before and after the reset.                   holds the four-phase order. The
                                                    test sweeps the reset over 121
                                                    offsets around a refresh. On the
                                                    frozen RTL the assertion failed
                                                    in it and in ``test=core_reset``.
                                                    The mix itself needs gate delays,
                                                    which the bench does not model.
B2    After a core reset ``res_data``     minor     By design. Only ``res_valid`` is    four-state simulation
      still shows the last result, and              reset, and ``res_data`` is          after reset
      after power-up it is unknown.                 meaningful only with ``res_valid``
                                                    high (section 5).
B3    Signals cross the die in one        moderate  Met at routing. The routed top's    top sign-off (slack),
      cycle: the response valid flags               worst setup slack over all paths    seventh top layout
      from the reorder buffer to the                is +22.4 ps at SS in sign-off
      credit counters in dispatch, and              (seventh layout, with its ECOs). A
      the retire flag from beside the               further register on either path
      action memory to the occupancy                only returns a credit or a slot
      count, up to about 240 um apart.              one cycle later. Synthesis also
                                                    merges the four partition reset
                                                    registers into one flop, which
                                                    drives all four ``rst_n`` pins.
B4    Status reads sent one idle word     moderate  Fixed. The ring side no longer      ``test=ring`` (reads
      apart never let the shadow                    holds the shadow in the idle word   one idle word apart)
      refresh, so every copy was older              after a frame (section 4.3).
      than the age that the interface
      description states.
B5    Mutant 29 of the mutants check, a   minor     Left as a survivor. A literal's     mutants check (29 of
      wrong compare in the lowest-set-              low end matters only for the        30 caught)
      bit search of a literal's mask in             window test, and where the compare
      field 3, survives every run.                  differs the AND of the masks is
                                                    empty, so no output changes. A
                                                    miter of the decode and merge
                                                    logic, run outside the
                                                    repository's checks, found no
                                                    difference.
B6    The plan's 6 um channel west of     major     Fixed. The four channels, the one   floorplan check
      each memory column carries the                west of field 0 included, share     (channel on the pin
      139 nets of two memories, against             the width that the memories leave,  side, 6 to 12 um)
      some 210 vertical tracks. Global              about 9 um each, and the rows in
      routing overflowed around the                 them are cut, so that they carry
      memories, and a detailed route                wires alone (floorplan of the
      cut short left most of its                    partition, section 9 of the
      violations at the channels' feet.             datasheet).
B7    The design's assertions fired in    minor     Fixed. Each check is enabled by a   gate-level runs of
      gate-level runs before reset had              flag that the first reset sets;     sign-off
      acted, from random register                   only the checks read it, so
      states (the reorder buffer's                  synthesis removes it.
      head_one_hot first).
B8    The partition's two memory rows     minor     Fixed. The rows stand 0.48 um       router violations of
      abutted. The upper memory's                   apart (floorplan of the             the partition's
      lowest pin lies on its lower                  partition, section 9 of the         detailed route
      edge, so its wire broke the M4                datasheet).
      spacing rule against the lower
      memory in all four fields; the
      detailed route ended on these
      four violations.
B9    The top placed its memories on      major     Fixed. The top's memories go onto   detailed route of
      the row grid upward, off the M4               the M4 track pitch upward; the      the top
      track pitch that their pins                   partitions stay on the row grid.
      follow. The detailed router
      found no path to the action
      memory's pins (DRT-0255) and
      stopped.
B10   The partition's timing views        moderate  Fixed. The views give every input   flat timing's slew
      set no slew limit at their                    a slew limit of 320 ps, the kit's   count (``make
      inputs, so neither level judged               limit on the cells behind the       check-flat``)
      the slew that a long top wire                 pins, and the top's repair buffers
      brings to the cells behind a                  such wires (datasheet, section
      partition pin. Flat timing found              11).
      up to 529 ps at a partition's
      input hold buffer (limit 320 ps).
B11   Scan chains stitched by place       moderate  Fixed. Each chain is reordered by   hold classes and scan
      before the tree joined flops on               clock leaf after the tree, nearest  leaves reports of the
      two clock leaves in 70% of the                first. In the build of commit       clock tree stage
      partition's hops and 75% of the               0848448 hops between leaves fell
      top's, and those hops drew four               from 1,151 to 231 and from 2,996
      fifths of all hold buffers (1,066             to 771, and hold buffers after the
      of 1,370 and 2,163 of 2,614).                 tree were 497 and 611.
B12   The partition's pins stood on       moderate  Fixed. Pins are placed again after  the partition's detailed
      tracks computed with the first                the grid, at least 0.09 um from     route (19.3 minutes)
      strap starting at its offset,                 every supply shape that the
      where pdngen centres it. Five                 database holds.
      stood 0.048 um from a strap and
      held the router for most of 87
      minutes.
B13   The top's port skew was 46.96 ps    major     Fixed. Clock trunks take double     top sign-off (clocks,
      against 47.05 ps. The result                  spacing on M4 to M7 and triple      drc)
      registers at the east edge hung 60            width on M6 and M7, and the final
      um of wire from their branch                  clock ECO speeds up the buffers
      buffer.                                       above a late port register. Double
                                                    width met it at 31.8 ps but broke
                                                    the kit's M6.W.3 and M7.W.3, which
                                                    forbid an even multiple of the
                                                    minimum width.
B14   The partition's scan ports had 4.0  moderate  Fixed. The partition's scan ports   flat timing, shift mode
      ns of the shift period, like the              take 4.5 ns (datasheet, section
      top's own scan ports, which feed              11), and flat timing judges the
      them through top buffers alone.               shift mode.
      Flat timing of the shift mode
      found both up to 275 ps over.
B15   The top's flow held the             minor     Kept, with its reason restated. A   flat timing's budgets
      partitions' input hold budget by              hold data check on each input,      (``make check-flat``)
      47 ps of hold uncertainty on their            tried in its place at commit
      clock pins, which held the scan               0848448, drew no repair (inputs
      inputs 47 ps above their need as              from -7.8 ps after the mean,
      well. The flow's report read -13.9            budget 30), so the uncertainty
      ps at u_part0/scan_in[0], where               stands again. The flow's report
      flat timing met the budget.                   may read hold misses at the
                                                    partitions' scan inputs that sign-
                                                    off does not.
B16   The top's IR analysis fed every     minor     Fixed. flow/acl_top/bumps.py        top sign-off (ir)
      bump's current at a strap's edge,             centres the straps as pdngen does.
      1 um from its centre, since the
      feed points took the first M9
      strap to start at its offset.
B17   A memory write-data buffer of the   minor     Fixed. The partition's final stage  partition sign-off
      partition drove two code memories             swaps such a driver to a faster     (electrical)
      up their channel with 331.5 ps of             flavour on the routed database.
      slew at SS, against the kit's 320
      ps.
B18   The scan inputs had no port         moderate  Fixed. The scan stitch puts a       top sign-off (slack,
      buffer, since the RTL reads none              buffer of the flow's own input      electrical)
      of them and the flow buffers only             type at each scan input.
      read ports. At the top, scan_in[0]
      met its first flop beside the pin
      with no cell between and missed
      hold by 10.2 ps at SS.
B19   The tree builder left the buffers   moderate  Fixed. After the tree, a leaf       top sign-off (clocks)
      of 52 gated leaves beside their               buffer more than 10 um from its
      clock gate, up to 40.7 um from                registers' centre moves to it with
      their registers. One gave 70.4 ps             its dummy loads.
      of clock slew at TT (limit 60).
B20   The partitions' registers were      moderate  Fixed. The tree stage aims the      flat timing's skew
      clocked 41 ps after the top's flop            partitions' registers 40 to 10 ps
      mean in flat timing, where the                before the top's mean on its
      tree stage's estimate put them 10             estimate.
      ps after it. Skew across both
      levels was 117.3 ps (limit 100).
B21   The top missed setup by 15.0 ps at  moderate  Fixed. The final stage of both      top and partition sign-
      SS into the action memory, from a             levels swaps the cells of each      off (slack)
      register clocked 98 ps after the              path under its margin (15 ps at
      memory.                                       the top, 20 in the partition) to
                                                    faster flavours while hold at FF
                                                    keeps 6 ps.
B22   Gated leaves of the reorder buffer  minor     Fixed. The final clock ECO slows    flat timing's skew
      were clocked up to 59.7 ps before             each leaf whose registers all
      the top's flop mean, and set the              stand over 40 ps before the mean,
      low end of the skew.                          or the buffer above it.
B23   One leaf of the dispatch's gated    minor     Fixed. The top's final stage moves  top sign-off (clocks)
      request clock held registers 80               each register over 40 um from its
      um apart, and the centring of B19             leaf's buffer to a leaf of the
      put its buffer between them, 58               same clock within 40 um, and
      to 63 um from four of them. They              routes those nets again. The worst
      saw 63.0 ps of clock slew at TT               clock slew at TT is then 42.8 ps.
      (limit 60).
B24   The top's detailed router left      minor     Open. Barring those masters cut     first pass of the
      about 9,000 violations after its              the first pass to 6,651 in a        detailed router
      first pass. Seven in ten M2                   trial, but left no setup margin
      end-of-line keep-outs lie inside              at global route, so it is not
      AO221x1, AO32x1 and OA22x2 cells              taken.
      of the reorder buffer, whose
      inputs stand on neighbouring M1
      columns.
====  ==================================  ========  ==================================  ========================

4. Review of release 1.1
========================

The functional change of release 1.1 (status counter 6, section 4.3) is an
ECO on the released top's layout, and it was reviewed before it was made by
a reviewer who read the requirements, the plan of the change and the
released design. The RTL change held in every ingress FIFO state. The
faults lay where the ECO's physical steps and its sign-off configuration
meet the released design, and are listed below.

====  ==================================  ========  ==================================  ========================
Case  Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ========================
E1    A counter flop stitched into chain  serious   The 65 new core flops are shared    scan shift through every
      9, which the top wires straight to            among chains 1 to 3 (22, 22 and     chain of the ECO's top,
      a partition, makes it 424 flops,              21), the 32 shadow flops go into    floorplan check's chain
      and the shift model, the chain                chain 0, and chains 4 to 19 are     rules
      count and the partition's shift               not touched.
      budget fail. All 65 core flops in
      the chain nearest the status logic
      leave chains 1 to 3 at 1,314,
      1,249 and 1,248 flops.
E2    A configuration that changes only   serious   The change has its own design       the ECO configuration's
      the netlist and the frozen table              file naming the patched copy's      bench, gate simulation,
      keeps the top's design file, so               RTL, bench and model, and the       mutants, equiv and rtl
      gate simulation runs the frozen               interface description and
      bench, which reads counter 6 as               datasheet give counter 6.
      reserved, and the RTL comparison
      finds ring_out_data differing at
      status index 6.
E3    The released database has a         serious   Fillers are lifted only around      the ECO configuration's
      filler in every free site and one             the new cells and put back where    frozen check and goals,
      padding site beside each cell, so             no new cell stands, released        and its full sign-off
      each new cell would displace                  cells stay locked, new flops join
      released cells, which the frozen              existing leaves within 40 um of
      placement check counts. The 97 new            their buffers, and port skew,
      sinks change the clock tree, and              clock slew and flat skew are
      rerouting makes the router sweep              judged again.
      the whole top.
====  ==================================  ========  ==================================  ========================

Of the lesser points, the read word is ORed into the ring's output flops as
an added term, so the header logic is kept; timing repair uses the released
final stage's swap lists, which choose swaps in a session of their own and
make them in one that extracts nothing; and the hand-off views of release
1.1 come from the ECO's database.

5. Review of release 2.0
========================

Release 2.0 is a new base layout of the top with the function of release
1.1 and the same outline, pins, supplies and partitions. The plan of the
respin was reviewed before it was built by a reviewer who read the
requirements, the plan and the released design and recomputed paths and
figures from the RTL, the run records and the kit's Liberty. The area of
the free regions, the partition's unchanged sources and the locked bench
held. The faults lay in what the plan moved out of the spine, in the
reorder buffer's change and in the timing model target.

====  ==================================  ========  ==================================  ========================
Case  Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ========================
S1    The configuration's write strobes   serious   The configuration block and the     top setup at placement
      are decoded without a register and            status event registers are held     and sign-off, floorplan
      stop the dispatch's pop and the               in the spine's west half; only the  check's region items
      reorder buffer's retire in the                ring stop with its synchronizers,
      same cycle. Moved to the north                the shadow, and the counters with
      channel mouth, that path needs 185            their snapshot move north.
      um of wire instead of under 60,
      60 to 90 ps more at SS.
S2    One clock-to-output arc moves its   serious   A late and an early model per       hand-off port
      setup and hold slack by equal and             corner, scaled by sign-off's        comparison at every port
      opposite amounts, so no single                derates after the model is          of both levels, seen to
      model reads at most sign-off's                written; setup is judged on the     fail on the release 1.1
      slack in both; the models also                late model and hold on the early    models
      read above the underated block by             one, and the gap to the underated
      up to 12 ps.                                  block is covered.
S3    Decoding the reorder slot after     serious   Each entry's one-hot write select   eqy proof against the
      its register is what the worst                is registered at edge 10 beside     1.1 unit (seen to fail on
      path already has (112 loads                   the response, decoded on the        a crossed select), locked
      behind one buffer into an entry's             arrival path from the partition     bench on RTL and
      clock-gate enable).                           pins; 256 scan flops join chains    netlists, scan shift
                                                    1 to 3.                             through every chain
S4    A placement region crashed the      minor     Regions act in global placement     floorplan check's region
      detailed placer in its padding                only and are removed by the         items, clock slew at
      check, and the ring synchronizer              placement hook before               sign-off
      would stand 115 to 135 um from a              legalisation; the ring
      ring stop at the north mouth.                 synchronizer is held with the ring
                                                    stop.
S5    Partition views with on-chip        minor     The flow's partition views stay     flat timing against top
      variation would be derated again              without derates; only the hand-off  sign-off at the response
      by the top's constraints, 9 to 10             copies carry them.                  registers
      ps of hold lost at FF.
====  ==================================  ========  ==================================  ========================

6. Review of release 2.1
========================

Release 2.1 designs spare cells into the base layers of both levels, so
that later fixes can be made in metal alone. The spares are created by the
flow and are not in the RTL. The review of the spare-cell plan found the
faults below, where the spares meet the scan stitch, the supply
connection, the final stage's ECOs and the checks of a later metal-only
fix, and the plan was fixed as stated. The development build and the
release build of release 2.1 ran the checks named below
(runs/spares-2026-12-26.rst, runs/release-2.1-build-2026-12-26.rst); the
frozen check of T1 runs only with the later metal-only fix.

====  ==================================  ========  ==================================  ========================
Case  Failing case                        Severity  Fix                                 Covered by
====  ==================================  ========  ==================================  ========================
T1    A later metal-only fix keeps        serious   Spares stay under ``base_layers``   the later fix's frozen
      ``base_layers`` in its frozen                 with no exception, and ``spare*``   check, and the floorplan
      table with                                    may be excepted only under a keep   check's spare ties item
      ``except = ["spare*"]``. A correct            that compares connections. The      on the final database,
      fix rewires a spare but keeps its             final stage's ECOs                  where an ECO that
      cell, master and place, so it                 (``flow/common/eco_slew.tcl``,      resized or rewired a
      needs no exception, and the                   ``eco_setup.tcl``,                  spare would show
      exception only hides a base-layer             ``eco_clock.tcl`` and
      change. The final stage's slew ECO            ``eco_hold.tcl``) make their
      could swap a spare that a fix has             swaps through
      put to use to SLVT, as it took a              ``flow/common/eco_apply.tcl``,
      register's slew from 333.7 to                 which stops on a ``spare*`` cell.
      287.3 ps on release 2.0's route
      (top-gate-clocks-2026-12-25). That
      changes the implant masks while
      the footprint stays the same.
T2    The partition's global-placement    serious   Spares are created after the        the CI flow through the
      hook runs the scan stitch and then            stitch and before the supplies are  partition's placement,
      connects the supplies, and the                connected                           and the top's placement,
      top's hook sources it. The                    (``flow/common/spare_cells.tcl``,   with spares
      stitcher traces the clock net of              sourced from
      every SDFH cell to a port, and a              ``global_place_hook.tcl``), and
      spare flop is clocked from a tie              the stitcher
      cell, so the build stops ("clocked            (``flow/common/scan_stitch.tcl``)
      from '', which SCAN_CHAINS                    skips ``spare*``.
      lacks"). Spares created after the
      supplies are connected leave their
      VDD pins unconnected, which fails
      the CI gate.
T3    A fix makes a spare flop a core     serious   A fix that uses a spare flop also   the scan shift
      state bit while its SE and SI stay            connects its scan enable and puts   simulation through every
      tied. The floorplan check's scan              it into the nearest hop of chain    chain (make targets
      items and the scan shift count                1, 2 or 3 in metal, and the scan    ``check-scan-part`` and
      skip it by its name, so every                 table is issued again. Only spares  ``check-scan-top``), and
      check passes while chip test can              whose inputs are still tied are     the floorplan check's
      neither load nor observe that bit.            excluded by name (integration       count of tied spares
                                                    notes, section 11.3).
T4    The floorplan check reads           minor     The spares and their ties are       those items in the
      ``3_place.odb`` under                         counted on ``6_final.odb``          release build, which
      ``make signoff`` too, so every                (the spare items of                 must fail on a copy with
      spare of the final layout would be            ``check-floorplan-part`` and        one group removed and on
      judged before the tree, repair,               ``check-floorplan-top``, which      a copy with one input
      route and the final stage's ECOs.             read the final database under       untied (make target
                                                    ``make signoff``).
                                                                                        ``check-spares-bad``)
T5    ``check-part-layout`` compares the  minor     The checksum is taken from an       the release build's
      partition's final DEF with a                  earlier full build with the same    ``check-part-layout``
      checksum committed before the                 stage inputs and committed before
      build. If the checksum is taken               the release build, which confirms
      from the release build itself,                it.
      that build still holds release
      1.0's value and ends with one
      failure, and committing it
      afterwards breaks the rule of one
      run at the release commit.
T6    Release 2.0's top had 8,295         minor     Release 2.1's first-pass target is  ``make first-pass-top``
      first-pass markers over 15,568                at most 8,600 markers. Release      on release 2.1's global
      cells, 0.53 a cell (build of                  2.0's target of 4,500 stays         route
      commit ed82b9d). About 312 spares             listed.
      at that rate add some 166, mostly
      in the spine's east half.
T7    Cells named                         minor     Spares are named                    the floorplan check's
      ``spare_<group>_<kind>`` collide,             ``spare_<group>_<kind>_<index>``,   spare count item
      since each group holds two                    13 cells a group.
      inverters, NAND2s, NOR2s and
      flops, and the second instance of
      a kind cannot be created.
====  ==================================  ========  ==================================  ========================

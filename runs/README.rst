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
=================================  =============  ===================  ============  =================  ========  =======  ===============

The clock tree of runs 3 and 4 is described in acl_part-clock-tree-2026-12-22.
Setup and hold of runs 1 to 3 are those after repair at the tree, with
placement parasitics. Run 4 gives the extracted figures of the final report
(``6_final_timing.rpt``, each corner with its own SPEF). Its detailed route
was cut to two iterations, so its layout is not a sign-off candidate.

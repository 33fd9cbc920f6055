# ----------------------------------------------------------------------------
# report_final.tcl    Extracted timing of the routed partition per corner
# ----------------------------------------------------------------------------
# The stock final report reads the SPEF once for all corners, which left
# fast-corner hold a few ps off sign-off's. Here each corner gets its own.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set spef $::env(RESULTS_DIR)/6_final.spef
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}

# The SDC's port budgets count from the built tree, and its loads need the
# parasitics read again
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
foreach scene {slow fast} {
    read_spef -corner $scene $spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt
set out [open $report w]
foreach scene {slow fast} {
    set handle [sta::find_scene $scene]
    set line [format "%-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $scene \
        [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
    puts $line
    puts $out $line
}
close $out

foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $report
    report_clock_skew -setup -scenes $scene -digits 1 >> $report
}
report_checks -scenes slow -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format end -digits 1 >> $report
report_checks -scenes slow -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report

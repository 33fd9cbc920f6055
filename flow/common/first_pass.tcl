# ----------------------------------------------------------------------------
# first_pass.tcl    Detailed router's first pass alone, markers only
# ----------------------------------------------------------------------------
# Runs iteration 0 of the detailed router on the global route, with the
# arguments that the flow's route stage builds, and writes its markers to
# REPORTS_DIR/5_2_first_pass_drc.rpt. The routed database is never written,
# so the flow's own route stage is unaffected.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source_step_tcl PRE DETAIL_ROUTE
if {![grt::have_routes]} {
    error "first_pass: 5_1_grt.odb holds no global route"
}

erase_non_stage_variables route
set_propagated_clock [all_clocks]

# ============================================================================
# Router arguments
# ============================================================================

# As the route stage builds them (scripts/detail_route.tcl of the flow)
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set flow_args $::env(DETAILED_ROUTE_ARGS)
} else {
    set flow_args {}
    append_env_var flow_args dbProcessNode -db_process_node 1
    append_env_var flow_args OR_SEED -or_seed 1
    append_env_var flow_args OR_K -or_k 1
    append_env_var flow_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var flow_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var flow_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var flow_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    lappend flow_args -verbose 1
}

# The iteration limit and the periodic reports give way to iteration 0 and
# one report at its end. The maze log is left out, since the route stage
# writes its own into the results folder.
set arguments {}
set skip 0
foreach word $flow_args {
    if {$skip} {
        set skip 0
    } elseif {$word in {-droute_end_iter -drc_report_iter_step -output_drc -output_maze}} {
        set skip 1
    } else {
        lappend arguments $word
    }
}

# ============================================================================
# First pass
# ============================================================================

# A stale report must not outlive a run that stops early
set report $::env(REPORTS_DIR)/5_2_first_pass_drc.rpt
file delete -force $report

log_cmd detailed_route -output_drc $report -droute_end_iter 0 {*}$arguments
if {![file exists $report]} {
    error "first_pass: the router wrote no report"
}
puts "first_pass: markers in $report"

# ----------------------------------------------------------------------------
# abstract.tcl    Timing view of one corner, and the abstract LEF
# ----------------------------------------------------------------------------
# Run once per corner, with CORNERS naming that corner alone, because with
# several corners loaded every view would get the slow clock-to-output. The SDC is
# read without drivers (ABSTRACT_VIEW), since write_timing_model would add
# the clock driver's delay to every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set ::env(ABSTRACT_VIEW) 1
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
    # The routed block: its extracted parasitics, and the built tree's
    # propagated latency, which the model's clock tree paths then give
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set ::clock_tree_built 1
    source $::env(PROJECT_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(PROJECT_SDC)
    estimate_parasitics -placement
}

set corner $::env(CORNERS)
set folder $::env(VIEWS_DIR)
file mkdir $folder

# write_timing_model counts the clock's source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
    -cell_name $::env(DESIGN_NAME) $folder/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$::env(DESIGN_NAME).lef
}

# ----------------------------------------------------------------------------
# timing_model.tcl    Timing model of one level at one corner
# ----------------------------------------------------------------------------
# Run once per corner, with CORNERS naming that corner alone, because with
# several corners loaded every model would get the slow clock-to-output.
# The model goes to HANDOFF_WORK, and flow/handoff/model_derate.py makes the
# hand-off's late and early models from it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef $spef

# Constraints without drivers and without the flow's margins at the
# partitions (ABSTRACT_VIEW). The parasitics are read again after the SDC,
# since a load set after them is timed wrongly until then.
set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
file mkdir $::env(HANDOFF_WORK)

# write_timing_model counts the clock's source latency into the model. It
# also sets the derates aside, so every delay in this file is underated.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner \
    -cell_name $design $::env(HANDOFF_WORK)/${design}_$corner.lib

# ----------------------------------------------------------------------------
# eco_logic.ys    Maps the change's added logic to the kit's cells
# ----------------------------------------------------------------------------
# Run from the project's root with ECO_LIBS (the slow corner's LVT and RVT
# Liberty files) and ECO_OUT (the JSON netlist) set.

tcl flow/acl_top_eco1/eco_logic.tcl

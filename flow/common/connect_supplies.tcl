# ----------------------------------------------------------------------------
# connect_supplies.tcl    Supply pins of cells added by a stage
# ----------------------------------------------------------------------------

# Buffers that placement and repair add have no supply connection until the
# grid's global connection rules are applied again.
global_connect

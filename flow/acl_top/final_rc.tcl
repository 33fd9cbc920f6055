# ----------------------------------------------------------------------------
# final_rc.tcl    Resistance of M8 and M9 for the final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops on them (PSM-0021). They take the extraction rules'
# sheet resistance in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

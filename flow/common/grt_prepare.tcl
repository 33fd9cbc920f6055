# ----------------------------------------------------------------------------
# grt_prepare.tcl    Vertical capacity for the memory channels
# ----------------------------------------------------------------------------

# Each channel west of a memory column carries up to 278 nets up to the
# pins of its two memories. A channel of about 9 um holds some 440
# vertical tracks on M3 and M5, less the supply straps, so the vertical
# layers are reduced by a tenth only.
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M5 0.1

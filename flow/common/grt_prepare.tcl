# ----------------------------------------------------------------------------
# grt_prepare.tcl    Vertical capacity for the memory channels
# ----------------------------------------------------------------------------

# Each 6 um channel west of a memory column carries about 200 nets up to
# the pins of its two memories. At the platform's reduction of a quarter
# the channel holds some 210 vertical tracks on M3 and M5, so the vertical
# layers are reduced by a tenth only.
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M5 0.1

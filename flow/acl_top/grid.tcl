# ----------------------------------------------------------------------------
# grid.tcl    Supply strap pitches shared by the grid and the pins
# ----------------------------------------------------------------------------

# M5 straps of 0.12 um for VDD and VSS in the top's own rows, 0.072 um apart
set ::strap_width   0.120
set ::strap_spacing 0.072
set ::strap_pitch   10.800
set ::strap_offset  2.000
set ::strap_span    [expr {2 * $::strap_width + $::strap_spacing}]

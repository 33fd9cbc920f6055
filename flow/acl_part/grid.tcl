# ----------------------------------------------------------------------------
# grid.tcl    Supply strap pitch shared by the grid and the pins
# ----------------------------------------------------------------------------

# M5 straps of 0.12 um for VDD and VSS, 0.072 um apart, every 2.976 um
set ::strap_width   0.120
set ::strap_spacing 0.072
set ::strap_pitch   2.976
set ::strap_offset  1.500
set ::strap_span    [expr {2 * $::strap_width + $::strap_spacing}]

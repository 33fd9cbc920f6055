# ----------------------------------------------------------------------------
# macros.tcl    Code memories in two rows under the north edge
# ----------------------------------------------------------------------------

# One column per field, field 0 at the west, each with its pins facing west
# over a channel of its own. The four channels, the one west of field 0
# included, share the core's width left by the memories equally (about
# 9 um), since each carries the 139 nets of two memories up from the logic
# below the array. A field's first memory (addresses 0 to 255) is in the
# lower row, next to its stream decoder, and its second above it. The array
# is flush with the north and east edges of the core.
set block    [ord::get_db_block]
set core     [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend memories [$inst getName]
    }
}
if {[llength $memories] != 8} {
    error "macros: [llength $memories] code memories, 8 expected"
}

# The first number in an instance name is the field, and lo or hi gives the
# half, so that u_bank_f2.u_codes_hi.u_macro is field 2, second half.
set places {}
foreach name $memories {
    if {![regexp {(\d+).*_(lo|hi)\M} $name -> field half]} {
        error "macros: no field and half in $name"
    }
    lappend places [list $field [expr {$half eq "hi"}] $name]
}
if {[llength [lsort -unique [lmap place $places {lrange $place 0 1}]]] != 8} {
    error "macros: two memories share a field and half"
}

set master [[ord::get_db] findMaster fakeram_256x64]
set width  [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set east   [expr {[$core xMax] / 1000.0}]
set north  [expr {[$core yMax] / 1000.0}]
set core_width [expr {[$core dx] / 1000.0}]

# Channel width on the site grid. The tapcell step cuts the rows in the
# channels (MACRO_ROWS_HALO_X of config.mk is wider than a channel), so
# no cell is placed beside a memory.
set channel [expr {floor(($core_width - 4 * $width) / 4 / 0.054 + 1e-6) * 0.054}]
if {$channel + 0.2 > $::env(MACRO_ROWS_HALO_X)} {
    error "macros: channel of $channel um is not covered by MACRO_ROWS_HALO_X"
}
puts [format "macros: channels of %.3f um, %.3f um west of field 0" $channel \
    [expr {$core_width - 4 * $width - 3 * $channel}]]

# The two rows stand 0.48 um apart: abutting, the upper memory's lowest pin
# (rd_out[0] on M4, at its lower edge) lay against the lower memory's M4
# obstruction, and its wire broke the M4 spacing rule there in every field.
set row_gap 0.48

# Rounded down onto the site grid in x and the M4 track pitch in y, so that
# the pins on the west edge lie on tracks and the array stays in the core.
foreach place $places {
    lassign $place field half name
    set x [expr {$east - (4 - $field) * $width - (3 - $field) * $channel}]
    set y [expr {$north - (2 - $half) * $height - (1 - $half) * $row_gap}]
    set x [format %.3f [expr {floor($x / 0.054 + 1e-6) * 0.054}]]
    set y [format %.3f [expr {floor($y / 0.048 + 1e-6) * 0.048}]]
    puts "macros: $name field $field half $half at ($x, $y)"
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

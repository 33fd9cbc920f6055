# ----------------------------------------------------------------------------
# macros.tcl    Partitions, descriptor and action memories of the top
# ----------------------------------------------------------------------------

# u_part0 (north-west) and u_part1 (north-east) stand R0 with their pins
# facing south, u_part2 and u_part3 below them MX with their pins facing
# north, all four pointing at the spine between the rows. The descriptor
# memories stand in the west column and the action memory in the east
# column, each centred on the spine with its pins facing the logic.
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set left    [expr {[$core xMin] / 1000.0}]
set bottom  [expr {[$core yMin] / 1000.0}]
set west    $::env(WEST_COLUMN)
set channel $::env(PART_CHANNEL)
set spine   $::env(SPINE)
set gap     6.0

proc find_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# Lower-left corners go onto the M5 track pitch in x, so that the pins of
# mirrored and plain copies alike lie on the top's tracks, and down onto a
# grid in y: the row grid for the partitions, and the M4 track pitch for the
# memories, whose pins sit on M4 at one edge. Off that pitch (the row grid
# alone), the detailed router found no path to the action memory's pins
# (DRT-0255).
proc put {name x y orientation {y_grid 0.270}} {
    set x [format %.3f [expr {round($x / 0.048) * 0.048}]]
    set y [format %.3f [expr {floor($y / $y_grid + 1e-6) * $y_grid}]]
    puts "macros: $name $orientation at ($x, $y)"
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ============================================================================
# Partitions
# ============================================================================

set parts [find_instances acl_part]
if {$parts ne {u_part0 u_part1 u_part2 u_part3}} {
    error "macros: partitions are '$parts', u_part0 to u_part3 expected"
}
lassign [size_of acl_part] part_width part_height
# The east column starts a whole number of track pitches after the west one,
# rounded down, so that the channel never grows past its width.
set part_west [expr {round(($left + $west) / 0.048) * 0.048}]
set part_east [expr {$part_west + floor(($part_width + $channel) / 0.048) * 0.048}]
set north     [expr {$bottom + $part_height + $spine}]
put u_part0 $part_west $north  R0
put u_part1 $part_east $north  R0
put u_part2 $part_west $bottom MX
put u_part3 $part_east $bottom MX
set spine_middle [expr {$bottom + $part_height + $spine / 2}]

# ============================================================================
# Descriptor memories, west column
# ============================================================================

# Stacked field 0 at the top, pins facing east (MY) over a channel to the
# dispatch logic in the spine.
set descriptors [find_instances fakeram7_256x32]
if {[llength $descriptors] != 4} {
    error "macros: [llength $descriptors] descriptor memories, 4 expected"
}
lassign [size_of fakeram7_256x32] width height
set pitch [expr {ceil($height / 0.270 - 1e-6) * 0.270}]
set x [expr {$part_west - $gap - $width}]
set y [expr {$spine_middle + 2 * $pitch}]
foreach name $descriptors {
    set y [expr {$y - $pitch}]
    put $name $x $y MY 0.048
}

# ============================================================================
# Action memory, east column
# ============================================================================

set actions [find_instances fakeram7_2048x39]
if {[llength $actions] != 1} {
    error "macros: [llength $actions] action memories, 1 expected"
}
lassign [size_of fakeram7_2048x39] width height
put [lindex $actions 0] [expr {$part_east + $part_width + $gap}] [expr {$spine_middle - $height / 2}] R0 0.048

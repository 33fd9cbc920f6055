# ----------------------------------------------------------------------------
# pin_rows.tcl    Spreads port groups along one die edge
# ----------------------------------------------------------------------------

# Ports of a bus in bit order, a scalar as itself.
proc ports_of {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list $bit $name]
        }
    }
    if {![llength $found]} {
        error "pin_rows: no port matches $pattern"
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Tracks of a layer between two positions. On M5, those that the vertical
# supply straps (strap_offset from the core edge, strap_pitch, strap_span)
# leave free by 0.1 um on each side.
proc free_tracks {layer from to} {
    global strap_offset strap_pitch strap_span
    set pitch  0.048
    set offset 0.012
    set origin [expr {[[[ord::get_db_block] getCoreArea] xMin] / 1000.0 + $strap_offset}]
    set tracks {}
    for {set at [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]} {$at <= $to} {set at [expr {$at + $pitch}]} {
        if {$layer eq "M5"} {
            set into [expr {fmod($at - $origin + 100 * $strap_pitch, $strap_pitch)}]
            if {$into < $strap_span + 0.1 || $into > $strap_pitch - 0.1} continue
        }
        lappend tracks [format %.3f $at]
    }
    return $tracks
}

# Places the ports evenly on free tracks between two positions in um along
# an edge, on M5 at the south and north edges and on M4 at the west and east.
proc place_row {ports from to edge} {
    set die    [[ord::get_db_block] getDieArea]
    set width  [expr {[$die dx] / 1000.0}]
    set height [expr {[$die dy] / 1000.0}]
    set layer  [expr {$edge in {south north} ? "M5" : "M4"}]
    set tracks [free_tracks $layer $from $to]
    set count  [llength $ports]
    if {$count > [llength $tracks]} {
        error "pin_rows: $count ports need more than [llength $tracks] free tracks"
    }
    set step [expr {double([llength $tracks]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set at [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        switch $edge {
            south { set place [list $at 0.0];       set size {0.024 0.240} }
            north { set place [list $at $height];   set size {0.024 0.240} }
            west  { set place [list 0.0 $at];       set size {0.240 0.024} }
            east  { set place [list $width $at];    set size {0.240 0.024} }
        }
        place_pin -pin_name [lindex $ports $index] -layer $layer -location $place \
            -pin_size $size -force_to_die_boundary
    }
}

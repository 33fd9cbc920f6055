# ----------------------------------------------------------------------------
# cts_prepare.tcl    Clock wire model and memory clock pins
# ----------------------------------------------------------------------------

# The platform's clock wire (51 ohm/um) is an average of all layers. The
# tree is routed on M4 and M5, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ============================================================================
# Channels beside the memory columns
# ============================================================================

# Logic that global placement leaves in the channels west of the memory
# columns joins pins of two columns over a memory, where M2 to M4 are
# blocked, and global routing overflowed there. The channels and the strip
# west of field 0 are kept for routing from the memories' lower edge up,
# with a pocket at each clock pin for the memory's own clock buffer. The
# blockages last until repair after the tree is done, since check_placement
# counts every tap under them as out of its row.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set bottom [$core yMax]
set edges  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set bottom [expr {min($bottom, [$box yMin])}]
        lappend edges [list [$box xMin] [$box xMax]]
    }
}
set edges [lsort -unique -integer -index 0 $edges]
set regions {}
set west [$core xMin]
foreach edge $edges {
    lassign $edge x_min x_max
    if {$x_min > $west} {
        lappend regions [list $west $x_min]
    }
    set west [expr {max($west, $x_max)}]
}

set pocket_width  3000
set pocket_height 1080
set ::channel_blockages {}
foreach region $regions {
    lassign $region x_min x_max
    set pockets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getBBox] xMin] != $x_max} {
            continue
        }
        lassign [[$inst findITerm clk] getAvgXY] found px py
        lappend pockets [expr {$py - $pocket_height / 2}]
    }
    set y $bottom
    foreach pocket [lsort -integer $pockets] {
        lappend ::channel_blockages [odb::dbBlockage_create $block $x_min $y $x_max $pocket]
        lappend ::channel_blockages [odb::dbBlockage_create $block $x_min $pocket \
            [expr {$x_max - $pocket_width}] [expr {$pocket + $pocket_height}]]
        set y [expr {$pocket + $pocket_height}]
    }
    lappend ::channel_blockages [odb::dbBlockage_create $block $x_min $y $x_max [$core yMax]]
}

# Cells in the channels go down to the memories' lower edge, and detailed
# placement spreads them below it
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y + [$master getHeight] <= $bottom} {
        continue
    }
    foreach region $regions {
        lassign $region x_min x_max
        if {$x >= $x_min && $x < $x_max} {
            $inst setLocation $x [expr {$bottom - 2 * [$master getHeight]}]
            incr moved
        }
    }
}
puts "cts_prepare: [llength $::channel_blockages] blockages in [llength $regions] channels, $moved cells moved out"
detailed_placement -max_displacement {20 40}

# ============================================================================
# Memory clock pins
# ============================================================================

# The tree builder would put the memories on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins are taken off the net
# here and hung on the register tree by cts_repair.tcl.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts_prepare: [$inst getName] has no connected clk pin"
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "cts_prepare: [llength $::memory_clock_pins] memory clock pins taken off the tree"

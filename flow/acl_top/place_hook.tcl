# ----------------------------------------------------------------------------
# place_hook.tcl    Reset synchronizers, then scan stitching
# ----------------------------------------------------------------------------

# Each reset synchronizer is moved into the channel between the west and
# east partitions where its clock's trunk runs: the ring's at the north
# edge of the spine, below the ring pins, the core's at its south edge,
# above the clock pin. Left where global placement put them, both sat
# beside their reset pins at the south edge, and the ring tree's leaf
# reached its synchronizer 150 um from the ring's other flops with a clock
# slew of 157 ps. A placement region held them as well, but the detailed
# placer crashed on it with cell padding set.
set block [ord::get_db_block]
set north_west [[$block findInst u_part0] getBBox]
set north_east [[$block findInst u_part1] getBBox]
set south_west [[$block findInst u_part2] getBBox]
set channel_middle [expr {([$north_west xMax] + [$north_east xMin]) / 2}]
set row_height     [expr {round(0.270 * [$block getDbUnitsPerMicron])}]

proc move_cells {pattern x y} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    if {$count == 0} {
        error "place_hook: no cell matches $pattern"
    }
    puts "place_hook: $count cells of $pattern moved to ($x, $y)"
}
move_cells u_ring_reset_sync.* $channel_middle [expr {[$north_west yMin] - 8 * $row_height}]
move_cells u_core_reset_sync.* $channel_middle [expr {[$south_west yMax] + 8 * $row_height}]

# A buffer halfway up each reset's wire. From the reset pin's input buffer
# (BUFx2) at the south edge to the core's synchronizer is some 137 um, and
# the build of commit 0c49ee9 brought 358 ps of slew to its RESETN pins at
# SS (limit 320), where repair had estimated less.
set reset_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach {port pattern} {rst_n u_core_reset_sync.* ring_rst_n u_ring_reset_sync.*} {
    set bterm [$block findBTerm $port]
    set input_buffer ""
    foreach term [[$bterm getNet] getITerms] {
        set input_buffer [$term getInst]
    }
    if {$input_buffer eq "" || [llength [[$bterm getNet] getITerms]] != 1} {
        error "place_hook: $port does not drive one input buffer"
    }
    set reset_net [[$input_buffer findITerm Y] getNet]
    set loads {}
    foreach term [$reset_net getITerms] {
        if {[$term isInputSignal] && [string match $pattern [[$term getInst] getName]]} {
            lappend loads $term
        }
    }
    if {![llength $loads]} {
        error "place_hook: $port reaches no cell of $pattern"
    }
    lassign [$input_buffer getLocation] px py
    lassign [[[lindex $loads 0] getInst] getLocation] sx sy
    set buffer [odb::dbInst_create $block $reset_buffer ${port}_halfway]
    set output [odb::dbNet_create $block ${port}_halfway_net]
    [$buffer findITerm A] connect $reset_net
    [$buffer findITerm Y] connect $output
    foreach term $loads {
        $term disconnect
        $term connect $output
    }
    $buffer setLocation [expr {($px + $sx) / 2}] [expr {($py + $sy) / 2}]
    $buffer setPlacementStatus PLACED
    puts "place_hook: $port buffered halfway to its [llength $loads] synchronizer pins"
}

source $::env(FLOW_DIR)/common/global_place_hook.tcl

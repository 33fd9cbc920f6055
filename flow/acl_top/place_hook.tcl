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

source $::env(FLOW_DIR)/common/global_place_hook.tcl

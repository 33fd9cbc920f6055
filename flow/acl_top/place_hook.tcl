# ----------------------------------------------------------------------------
# place_hook.tcl    Region removal, reset synchronizers, scan stitching
# ----------------------------------------------------------------------------

# The north channel's region (regions.tcl) has done its work once global
# placement has ended, and goes before the detailed placer sees it
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# The core's reset synchronizer stands in the channel between the south
# partitions, at the south edge of the spine, above the clock pin, where its
# clock's trunk runs. Left where global placement put it, it sat beside its
# reset pin at the south edge. The ring's is held with the ring stop by the
# region: left beside its pin, the ring tree's leaf reached it 150 um from
# the ring's other flops with a clock slew of 157 ps.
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
move_cells u_core_reset_sync.* $channel_middle [expr {[$south_west yMax] + 8 * $row_height}]

# Buffers evenly along each reset's wire, one every 80 um or less. From the
# reset pin's input buffer (BUFx2) at the south edge to the core's
# synchronizer is some 137 um, and the build of commit 0c49ee9 brought 358 ps
# of slew to its RESETN pins at SS (limit 320), where repair had estimated
# less. The ring's synchronizer lies about twice as far.
set reset_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set spacing [expr {80 * [$block getDbUnitsPerMicron]}]
foreach {port pattern} {rst_n u_core_reset_sync.* ring_rst_n u_ring_reset_sync.*} {
    set bterm [$block findBTerm $port]
    set input_buffer ""
    foreach term [[$bterm getNet] getITerms] {
        set input_buffer [$term getInst]
    }
    if {$input_buffer eq "" || [llength [[$bterm getNet] getITerms]] != 1} {
        error "place_hook: $port does not drive one input buffer"
    }
    # Timing-driven placement may have buffered the wire already: follow
    # its buffers to the net that reaches the synchronizer
    set reset_net [[$input_buffer findITerm Y] getNet]
    set driver_cell $input_buffer
    set loads {}
    for {set depth 0} {$depth < 8 && ![llength $loads]} {incr depth} {
        set next ""
        foreach term [$reset_net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set cell [$term getInst]
            if {[string match $pattern [$cell getName]]} {
                lappend loads $term
            } elseif {[string match BUF* [[$cell getMaster] getName]]} {
                set next $cell
            }
        }
        if {![llength $loads] && $next ne ""} {
            set driver_cell $next
            set reset_net [[$next findITerm Y] getNet]
        }
    }
    if {![llength $loads]} {
        error "place_hook: $port reaches no cell of $pattern"
    }
    lassign [$driver_cell getLocation] px py
    lassign [[[lindex $loads 0] getInst] getLocation] sx sy
    set steps [expr {int(ceil((abs($sx - $px) + abs($sy - $py)) / double($spacing)))}]
    set steps [expr {max($steps, 2)}]
    set driver $reset_net
    for {set step 1} {$step < $steps} {incr step} {
        set suffix [expr {$step == 1 ? "" : "_$step"}]
        set buffer [odb::dbInst_create $block $reset_buffer ${port}_halfway$suffix]
        set output [odb::dbNet_create $block ${port}_halfway_net$suffix]
        [$buffer findITerm A] connect $driver
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$px + ($sx - $px) * $step / $steps}] [expr {$py + ($sy - $py) * $step / $steps}]
        $buffer setPlacementStatus PLACED
        set driver $output
    }
    foreach term $loads {
        $term disconnect
        $term connect $driver
    }
    puts "place_hook: $port buffered [expr {$steps - 1}] times on its way to its [llength $loads] synchronizer pins"
}

source $::env(FLOW_DIR)/common/global_place_hook.tcl

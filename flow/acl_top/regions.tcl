# ----------------------------------------------------------------------------
# regions.tcl    North regions for global placement
# ----------------------------------------------------------------------------

# The ring stop with its reset synchronizer and shadow, and the status
# counters with their snapshot, have no one-cycle path to the partitions'
# pins or the dispatch. Global placement holds the ring stop in the channel
# between u_part0 and u_part1, below the ring pins, and the counters with
# their snapshot and the ring's shadow in the free area of the west column
# north of the descriptor memories, so that only the shadow's read word
# crosses u_part0 and not the 224 snapshot bits. A cell goes to the first
# region that names it. The status
# block's event registers stay in the spine's west half with the
# configuration block, whose decoded write strobes stop the dispatch's pop
# and the reorder buffer's retire in the same cycle. Held in the channel too, the
# counters' carry logic was strung along it, 55 ps short at placement. The
# regions are taken off again right after global placement (place_hook.tcl),
# since the detailed placer crashed on a region while cell padding was set.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
# The rows' halo of 1 um around the macros
set halo  [expr {round(1.0 * $dbu)}]

set north_west [[$block findInst u_part0] getBBox]
set north_east [[$block findInst u_part1] getBBox]
set memory_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
    }
}

proc hold_in_region {name box patterns {skip u_status.event_*}} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set cell [$inst getName]
        if {($skip ne "" && [string match $skip $cell]) || [$inst getGroup] ne "NULL"} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $cell]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "regions: no cell matches '$patterns'"
    }
    puts "regions: $count cells held in $name for global placement"
}

hold_in_region north_west \
    [list [$core xMin] [expr {$memory_top + $halo}] [expr {[$north_west xMin] - $halo}] [$core yMax]] \
    $::env(NORTH_WEST_UNITS)
hold_in_region north_channel \
    [list [expr {[$north_west xMax] + $halo}] [expr {[$north_west yMin] + 3 * $halo}] \
          [expr {[$north_east xMin] - $halo}] [$core yMax]] \
    $::env(CHANNEL_UNITS)

# The region ends 2 um short of the spine's middle and of its north edge,
# since the legalizer nudged cells held against its edge by up to a cell
# width, into the east half and into the channel's mouth
set south_west [[$block findInst u_part2] getBBox]
hold_in_region spine_west \
    [list [$north_west xMin] [$south_west yMax] \
          [expr {([$north_west xMax] + [$north_east xMin]) / 2 - 2 * $halo}] [expr {[$north_west yMin] - 2 * $halo}]] \
    $::env(SPINE_WEST_UNITS) ""

# ----------------------------------------------------------------------------
# regions.tcl    North channel region for global placement
# ----------------------------------------------------------------------------

# The ring stop, its reset synchronizer, the ring-side shadow and the status
# counters with their snapshot have no one-cycle path to the partitions' pins
# or the dispatch, so global placement holds them in the channel between
# u_part0 and u_part1, below the ring pins. The status block's event
# registers stay in the spine. The region is taken off again right after
# global placement (place_hook.tcl), since the detailed placer crashed on a
# region while cell padding was set.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set north_west [[$block findInst u_part0] getBBox]
set north_east [[$block findInst u_part1] getBBox]
# The rows' halo of 1 um around the partitions
set halo  [expr {round(1.0 * $dbu)}]

set region [odb::dbRegion_create $block north_channel]
odb::dbBox_create $region [expr {[$north_west xMax] + $halo}] [expr {[$north_west yMin] + 3 * $halo}] \
    [expr {[$north_east xMin] - $halo}] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region north_channel]

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_status.event_* $name]} {
        continue
    }
    foreach pattern $::env(NORTH_CHANNEL_UNITS) {
        if {[string match $pattern $name]} {
            $group addInst $inst
            incr moved
            break
        }
    }
}
if {$moved == 0} {
    error "regions: no cell matches '$::env(NORTH_CHANNEL_UNITS)'"
}
puts "regions: $moved cells held in the north channel for global placement"

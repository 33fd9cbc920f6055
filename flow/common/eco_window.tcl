# ----------------------------------------------------------------------------
# eco_window.tcl    Detailed route of an ECO confined to its window
# ----------------------------------------------------------------------------
# The detailed router has no region option, and its first two passes
# build a worker on every 7 x 7 gcell tile of the die even where nothing
# is left to route, which took 22 min a pass on 8 threads for the 8 nets
# of the leaf ECO. So between global_route -end_incremental and detailed_route, the
# die area and the gcell grid shrink to a window around the nets without a
# wire (their pins and guides, plus a margin in um), and the guides of all
# other nets are set aside. eco_window_close puts all three back.

proc eco_window_open {margin} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block getGCellGrid]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
        error "eco_window: the gcell grid is not one pattern per axis"
    }
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    set die [$block getDieArea]

    # Nets to route
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {![llength [$net getGuides]]} {
            error "eco_window: net [$net getName] has neither a wire nor a route guide"
        }
        dict set unrouted [$net getName] 1
    }
    if {![dict size $unrouted]} {
        error "eco_window: no net to route"
    }

    # Window on the gcell grid
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    foreach name [dict keys $unrouted] {
        set net [$block findNet $name]
        set boxes {}
        foreach term [$net getITerms] {
            lappend boxes [[$term getInst] getBBox]
        }
        foreach term [$net getBTerms] {
            lappend boxes [$term getBBox]
        }
        foreach guide [$net getGuides] {
            lappend boxes [$guide getBox]
        }
        foreach box $boxes {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    set reach [expr {round($margin * $dbu)}]
    set x0 [expr {max([$die xMin], $x_origin + (($x0 - $reach - $x_origin) / $x_step) * $x_step)}]
    set y0 [expr {max([$die yMin], $y_origin + (($y0 - $reach - $y_origin) / $y_step) * $y_step)}]
    set x1 [expr {min([$die xMax], $x_origin + (($x1 + $reach - $x_origin + $x_step - 1) / $x_step) * $x_step)}]
    set y1 [expr {min([$die yMax], $y_origin + (($y1 + $reach - $y_origin + $y_step - 1) / $y_step) * $y_step)}]

    # Guides of the other nets set aside, but for nets wholly inside the
    # window: with their guides the repair passes can rip them up where a
    # new wire meets them. Without, 113 M2 shorts and end-of-line
    # keep-outs against such nets stayed from the 6th pass to the 14th in
    # the ECO of release 1.1.
    set guides {}
    set kept 0
    foreach net [$block getNets] {
        if {[dict exists $unrouted [$net getName]]} {
            continue
        }
        set inside [llength [$net getGuides]]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
                set inside 0
                break
            }
        }
        if {$inside} {
            incr kept
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list $net [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
        }
    }

    # Die area and grid of the window
    set ::eco_window [dict create guides $guides \
        die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        grid [list $x_origin $x_count $x_step $y_origin $y_count $y_step]]
    $block setDieArea [odb::new_Rect $x0 $y0 $x1 $y1]
    $grid resetGrid
    $grid addGridPatternX $x0 [expr {($x1 - $x0 + $x_step - 1) / $x_step}] $x_step
    $grid addGridPatternY $y0 [expr {($y1 - $y0 + $y_step - 1) / $y_step}] $y_step
    puts [format "eco_window: %d nets to route in %.2f %.2f %.2f %.2f um, %d routed nets inside it kept their guides, %d guides set aside" \
        [dict size $unrouted] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $kept [llength $guides]]
}

proc eco_window_close {} {
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    lassign [dict get $::eco_window grid] x_origin x_count x_step y_origin y_count y_step

    # Grid, die area and guides as they were
    $grid resetGrid
    $grid addGridPatternX $x_origin $x_count $x_step
    $grid addGridPatternY $y_origin $y_count $y_step
    $block setDieArea [odb::new_Rect {*}[dict get $::eco_window die]]
    foreach entry [dict get $::eco_window guides] {
        lassign $entry net layer via_layer x0 y0 x1 y1 congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
    }
    puts "eco_window: [llength [dict get $::eco_window guides]] guides, die area and gcell grid put back"
    unset ::eco_window
}

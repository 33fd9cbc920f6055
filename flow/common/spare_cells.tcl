# ----------------------------------------------------------------------------
# spare_cells.tcl    Spare cell groups for metal-only fixes
# ----------------------------------------------------------------------------

# Runs after the scan stitch, which would stop on a flop clocked from a tie,
# and before the supplies are connected, so that the spares get theirs.
# Groups stand at the centres of the areas that hold the level's logic:
# spare_sites.py covers every logic cell of the global placement within
# SPARE_RADIUS um (Manhattan) of a group's centre, then puts each group in
# the emptiest rows near that centre. The detailed placer legalizes them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Group contents
set spare_kinds {
    inv   INVx2_ASAP7_75t_L   2
    nand  NAND2x1_ASAP7_75t_L 2
    nor   NOR2x1_ASAP7_75t_L  2
    aoi   AOI22x1_ASAP7_75t_L 1
    oai   OAI22x1_ASAP7_75t_L 1
    xor   XOR2x1_ASAP7_75t_L  1
    buf   BUFx4_ASAP7_75t_L   1
    flop  SDFHx1_ASAP7_75t_L  2
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells of a group
set cells {}
foreach {kind name count} $spare_kinds {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare_cells: no master $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $kind $index $master]
    }
}
lappend cells [list tie 0 $tie_master]

# Four rows, each cell into the shortest row, widest first, with a free
# site after each, so that a group fits the 4 um channels beside macros
set group_rows 4
set row_widths [lrepeat $group_rows 0]
set layout {}
foreach cell [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $cells] {
    set shortest 0
    for {set row 1} {$row < $group_rows} {incr row} {
        if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
            set shortest $row
        }
    }
    lappend layout [list {*}$cell [lindex $row_widths $shortest] [expr {$shortest * $row_height}]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [[lindex $cell 2] getWidth] + $site_width}]
}
set block_width [tcl::mathfunc::max {*}$row_widths]

# Placement picture for spare_sites.py
set work $::env(RESULTS_DIR)/spare_sites
file mkdir $work
set out [open $work/placement.txt w]
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax] $dbu"
puts $out "group $block_width [expr {$group_rows * $row_height}] $group_rows"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    puts $out "blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set halo [expr {round(1.0 * $dbu)}]
        puts $out "blocked [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]"
        continue
    }
    if {[string match spare* [$inst getName]]} {
        error "spare_cells: [$inst getName] exists already"
    }
    set logic [expr {![regexp {^(BUF|HB|TIE|ICG|TAP|FILL|DECAP)} [$master getName]] &&
                     ![string match clkload* [$inst getName]]}]
    incr logic_cells $logic
    puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax] $logic"
}
close $out

exec python3 $::env(FLOW_DIR)/common/spare_sites.py $work/placement.txt $work/sites.txt \
    --radius $::env(SPARE_RADIUS) --bin $::env(SPARE_BIN) --groups $::env(SPARE_MIN_GROUPS) \
    >@ stdout 2>@ stderr

# Groups
set created {}
set created_nets {}
set spare_cells 0
set groups 0
set sites [open $work/sites.txt]
while {[gets $sites line] >= 0} {
    lassign $line group origin_x origin_y
    set low [odb::dbNet_create $block spare_${group}_low]
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_0]
    foreach cell $layout {
        lassign $cell kind index master dx dy
        if {$kind eq "tie"} {
            set inst $tie
        } else {
            set inst [odb::dbInst_create $block $master spare_${group}_${kind}_${index}]
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$kind eq "tie" || [$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            }
        }
        $inst setLocation [expr {$origin_x + $dx}] [expr {$origin_y + $dy}]
        $inst setPlacementStatus PLACED
        lappend created $inst
        incr spare_cells
    }
    lappend created_nets $low
    incr groups
}
close $sites

# global_connect passes over dont_touch cells, so the spares get their
# supplies first. A dont_touch flop stops the tree builder.
global_connect
foreach inst $created {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $created_nets {
    $net setDoNotTouch 1
}
puts [format "spare_cells: %d groups, %d cells, beside %d logic cells" $groups $spare_cells $logic_cells]

# ----------------------------------------------------------------------------
# check_placed.tcl    Reports that the CI gate reads after global placement
# ----------------------------------------------------------------------------
# Writes REPORTS_DIR/checks/{sdc,setup,macros,supply}.rpt for
# check_reports.py. The project's own SDC is read again, because the flow's
# copy (write_sdc) silently drops a constraint whose objects were not found.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set folder $::env(REPORTS_DIR)/checks
file mkdir $folder
foreach name {sdc setup macros supply} {
    file delete -force $folder/$name.rpt
}

# ============================================================================
# Constraints
# ============================================================================

sta::redirect_file_begin $folder/sdc.rpt
read_sdc $::env(PROJECT_SDC)
sta::redirect_file_end
estimate_parasitics -placement
# Inputs without an input delay are left out, because the asynchronous
# resets have none on purpose, and a clocked input that lacks one leaves its paths
# unconstrained, which is reported.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks
set findings [sta::redirect_string_end]

# Spare flops have no clock while every input is on their group's tie
# (spare_cells.tcl). Their pins are left out of the report by name, and
# counted; a spare with any input off its tie stays in. Seen to fail with
# the SE pin of one spare flop off its tie.
set block [ord::get_db_block]
set tied {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_flop_\d+$} [$inst getName] -> group]} continue
    set tie [$block findInst spare_${group}_tie_0]
    if {$tie eq "NULL" || [set low [[$tie findITerm L] getNet]] eq "NULL"} continue
    set on_tie 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
            set on_tie 0
        }
    }
    if {$on_tie} {
        dict set tied [$inst getName] 1
    }
}
set sections {}
foreach line [split $findings "\n"] {
    if {[regexp {^\s+(\S+)/\S+$} $line -> owner]} {
        if {![llength $sections]} {
            error "check_placed: pin line before any heading: $line"
        }
        if {[dict exists $tied $owner]} {
            lset sections end 2 1
        } else {
            lset sections end 1 [concat [lindex $sections end 1] [list $line]]
        }
    } elseif {[string trim $line] ne ""} {
        lappend sections [list $line {} 0]
    }
}
set out [open $folder/setup.rpt w]
foreach section $sections {
    lassign $section heading lines thinned
    if {$thinned && ![llength $lines]} continue
    if {$thinned && ![regsub {\d+} $heading [llength $lines] heading]} {
        error "check_placed: no count in '$heading'"
    }
    puts $out $heading
    foreach line $lines {
        puts $out $line
    }
}
if {[dict size $tied]} {
    puts $out "spare flops without a clock, inputs on their tie: [dict size $tied]"
}
close $out

# ============================================================================
# Macros
# ============================================================================

set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set out   [open $folder/macros.rpt w]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
    if {[llength $faults]} {
        puts $out "macro $name fault: [join $faults {, }]"
    } else {
        puts $out "macro $name legal"
    }
}
puts $out "macros [llength $boxes]"
close $out

# ============================================================================
# Supplies
# ============================================================================

set out [open $folder/supply.rpt w]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts $out "pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
            incr open_pins
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    # Cells are not yet legalized onto the rails, so the grid alone is traced
    # here, and each cell's supply pins are checked logically above.
    if {[catch {check_power_grid -net $name -floorplanning -error_file $folder/$name.grid} message]} {
        puts $out "net $name fault: [string map {\n { }} $message]"
    } else {
        puts $out "net $name connected"
    }
}
puts $out "unconnected supply pins $open_pins"
close $out

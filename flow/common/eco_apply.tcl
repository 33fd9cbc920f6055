# ----------------------------------------------------------------------------
# eco_apply.tcl    Makes the threshold swaps of eco_hold.tcl on the database
# ----------------------------------------------------------------------------
# Reads 6_1_fill.odb in a session that extracts nothing, swaps each master
# listed in the results' file ECO_SWAPS (instance, master before, master
# after; from eco_clock.tcl, eco_hold.tcl or eco_slew.tcl) and writes the
# database back. The flavours share their layout, so no wire
# changes. Fails on a line it cannot parse, an instance it cannot find, an
# instance whose master is not the one listed, a spare cell, or a master the
# kit lacks.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set list  [open $::env(RESULTS_DIR)/$::env(ECO_SWAPS)]
set count 0
foreach line [split [read $list] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    # Split on blanks, not as a Tcl list: the database's names hold
    # backslashes before brackets, which list parsing would drop
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} {
        error "eco_apply: cannot parse '$line'"
    }
    lassign $fields name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_apply: no instance $name"
    }
    # A metal-only fix keeps every spare's master, and so its implants
    if {[string match spare* $name]} {
        error "eco_apply: $name is a spare cell, whose master stays as placed"
    }
    set current [[$inst getMaster] getName]
    if {$current ne $before} {
        error "eco_apply: $name is $current, not $before"
    }
    set master [$db findMaster $after]
    if {$master eq "NULL"} {
        error "eco_apply: no master $after"
    }
    if {![$inst swapMaster $master]} {
        error "eco_apply: swap of $name to $after refused"
    }
    incr count
}
close $list
puts "eco_apply: $count masters swapped from $::env(ECO_SWAPS)"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

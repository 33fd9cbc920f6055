# ----------------------------------------------------------------------------
# cts_prepare.tcl    Clock wire model and memory clock pins
# ----------------------------------------------------------------------------

# The platform's clock wire (51 ohm/um) is an average of all layers. The
# tree is routed on M4 and M5, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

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

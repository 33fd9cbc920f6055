# ----------------------------------------------------------------------------
# hold_cells.tcl    The kit's hold buffers for the top's hold repair
# ----------------------------------------------------------------------------
# About 1,700 of the top's hold endpoints are scan inputs fed straight from
# the previous flop of the chain, each some 15 ps short at FF. Repair with
# BUFx2 alone took two buffers for most of them (3,284 after the tree). The
# platform bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67
# among them; they are freed here for the top's hold repair, in RVT and LVT.
# Sourced by the clock tree hook and before global routing.

set hold_cells [get_lib_cells {HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
if {[llength $hold_cells] == 0} {
    error "hold_cells: no HB cell in the libraries"
}
unset_dont_use $hold_cells
puts "hold_cells: [llength $hold_cells] hold buffers freed"

# Repair buffers long wires along their straight line, over the partitions
# too, and the stock steps legalize with the default reach of 500 sites and
# 100 rows, which left buffers inside u_part0 unplaced (DPL-0036). Every
# legalization of these stages gets the placement stage's reach.
if {[info commands ::detailed_placement_stock] eq ""} {
    rename detailed_placement ::detailed_placement_stock
    proc ::detailed_placement {args} {
        if {[lsearch -exact $args -max_displacement] < 0} {
            lappend args -max_displacement $::env(LEGALIZER_REACH)
        }
        ::detailed_placement_stock {*}$args
    }
}

# ----------------------------------------------------------------------------
# clock_ndr.tcl    Spaced and wide wires on the top's clock trunks
# ----------------------------------------------------------------------------
# The result registers at the die's east edge hang 60 um of wire from their
# branch buffer, and sign-off clocked them 47.0 ps after the flops' mean at
# FF (port skew limit 47.05 ps), mostly in that wire. With the resistance of
# the trunk nets halved in a copy of that layout's parasitics they came to
# +25.0 ps. So every clock net that drives only buffers, clock gates and
# macros takes double spacing on M4 to M7, in place of the tree builder's
# double spacing on the nets near the root, and triple width on M6 and M7.
# Leaves keep the default rule, because wide wires at many flop pins cost
# pin access. Double width on M4 and M5 too left 13,977 violations after the
# detailed router's first pass, 2,711 of them non-rectangular shapes (Rect
# Only) on M4 and M5 where a wide wire meets a via or a pin, and still 1,877
# after the second. Double width on M6 and M7 routed, with port skew 31.8 ps
# at sign-off, but the kit's deck forbids a width that is an even multiple
# of the minimum on those layers (M6.W.3, M7.W.3: 24 markers at the trunks'
# jogs across the preferred direction), so the multiple is odd.

create_ndr -name clock_trunk -width {M2:M5 *1 M6:M7 *3} -spacing {M2:M3 *1 M4:M7 *2}

set block [ord::get_db_block]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    set trunk 1
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        incr sinks
        set master [[$term getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
            set trunk 0
            break
        }
    }
    if {$trunk && $sinks} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock_ndr: $trunks trunk nets take the rule clock_trunk"

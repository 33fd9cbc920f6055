# ----------------------------------------------------------------------------
# scan_swap.tcl    Replaces every plain flop by its scan twin
# ----------------------------------------------------------------------------

# DFFHQNxN becomes SDFHxN of the same Vt, with SE on scan_en. SI is joined
# to D until the chains are stitched, so the swap adds neither tie cells nor
# new timing paths. Flops with an asynchronous clear (DFFASRHQN, the reset
# synchronizers) keep their master.
set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    error "scan_swap: port scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        [$inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$inst findITerm SI] connect [dict get $nets D]
    [$inst findITerm SE] connect $enable
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(H|L)Q}]]
puts "scan_swap: $swapped flops swapped to SDFH, $left plain flops left"
if {$left} {
    error "scan_swap: $left plain flops have no scan twin"
}

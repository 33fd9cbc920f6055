# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains ordered by placement
# ----------------------------------------------------------------------------

# SCAN_CHAINS names each clock port with the chains that its flops fill, for
# example "ring_clk:0 clk:1,2,3". The chains of one clock are cut from a
# single snake through its flops, so they differ by one flop at most.
set block [ord::get_db_block]

# Clock port of each flop
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [lindex $inputs 0]
    }
    return ""
}

proc scan_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_port {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return $bterm
}

# Tie cells and buffers that drive nothing any more
proc scan_sweep {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master]} {
            error "scan_stitch: [$net getName] was driven by [$inst getName] ($master)"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        scan_sweep $input
    }
}

# Flops by clock
set chains_of {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock numbers
    dict set chains_of $clock [split $numbers ,]
}

set flops_of {}
set roots {}
# Spare flops (flow/common/spare_cells.tcl) stay off the chains until a fix
# uses them
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
        dict set roots $clock_net [scan_clock_root $clock_net]
    }
    set clock [dict get $roots $clock_net]
    if {![dict exists $chains_of $clock]} {
        error "scan_stitch: [$inst getName] is clocked from '$clock', which SCAN_CHAINS lacks"
    }
    dict lappend flops_of $clock [list $inst {*}[scan_centre $inst]]
}

# Snake order
# Bands are sqrt(2A/N) high, which roughly balances the runs along a band
# against the steps between bands.
set order_of {}
dict for {clock flops} $flops_of {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - $x0 + 1) * ([tcl::mathfunc::max {*}$ys] - $y0 + 1)}]
    set band [expr {max(1, int(sqrt(2.0 * $area / [llength $flops])))}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {($y - $y0) / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    dict set order_of $clock [lmap item [lsort -integer -index 0 $keyed] {lindex $item 2}]
}

# Chains
# A chain must not end on the first stage of a synchronizer, since its
# output would then reach a port. The nearest flop before it that is not a
# first stage moves to the end instead.
set first_stage {sync[^/]*[./]stage1\M}
set record {}

# The master of the flow's own output buffers, for the scan outputs
set port_buffer ""
foreach inst [$block getInsts] {
    if {[string match output* [$inst getName]]} {
        set port_buffer [$inst getMaster]
        break
    }
}
if {$port_buffer eq ""} {
    error "scan_stitch: no output buffer of the flow to copy for the scan outputs"
}
# And of its input buffers, for the scan inputs
set input_buffer ""
foreach inst [$block getInsts] {
    if {[regexp {^input[0-9]+$} [$inst getName]]} {
        set input_buffer [$inst getMaster]
        break
    }
}
if {$input_buffer eq ""} {
    error "scan_stitch: no input buffer of the flow to copy for the scan inputs"
}
dict for {clock numbers} $chains_of {
    if {![dict exists $order_of $clock]} {
        error "scan_stitch: no scan flops on clock $clock"
    }
    set order [dict get $order_of $clock]
    set total [llength $order]
    set count [llength $numbers]
    set start 0
    set index 0
    foreach number $numbers {
        set size [expr {$total / $count + ($index < $total % $count)}]
        set chain [lrange $order $start [expr {$start + $size - 1}]]
        incr start $size
        incr index

        set scan_in  [scan_port $block "scan_in\[$number\]"]
        set scan_out [scan_port $block "scan_out\[$number\]"]
        set head [scan_centre $scan_in]
        set tail [scan_centre $scan_out]
        set first [scan_centre [lindex $chain 0]]
        set last [scan_centre [lindex $chain end]]
        if {[scan_distance $head $last] + [scan_distance $tail $first] <
            [scan_distance $head $first] + [scan_distance $tail $last]} {
            set chain [lreverse $chain]
        }
        for {set place [expr {$size - 1}]} {$place > 0} {incr place -1} {
            if {![regexp $first_stage [[lindex $chain $place] getName]]} break
        }
        if {$place != $size - 1} {
            set chain [concat [lreplace $chain $place $place] [list [lindex $chain $place]]]
        }
        if {[regexp $first_stage [[lindex $chain end] getName]]} {
            error "scan_stitch: chain $number can only end on a synchronizer"
        }

        # Scan input, through a buffer at the port like every other input.
        # The RTL reads no scan input, so the flow left them unbuffered; at
        # the top of commit 0848448, scan_in[0] met its first flop, which
        # the reorder by clock leaf had put beside the pin, with no cell
        # between, and missed hold by 10.2 ps at SS with no cell for repair.
        set port_net [$scan_in getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "scan_in\[$number\]"]
            $scan_in connect $port_net
        }
        foreach term [$port_net getITerms] {
            error "scan_stitch: scan_in\[$number\] already drives [[$term getInst] getName]"
        }
        set buffer [odb::dbInst_create $block $input_buffer "scan_input$number"]
        set previous [odb::dbNet_create $block "scan_input${number}_net"]
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal]} {
                $term connect $port_net
            } elseif {[$term isOutputSignal]} {
                $term connect $previous
            }
        }
        lassign [$scan_in getFirstPinLocation] found px py
        if {!$found} {
            error "scan_stitch: scan_in\[$number\] has no pin"
        }
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED

        # Each SI from the previous QN, so the chain inverts at every stage
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$inst getName]_QN"]
                $qn connect $previous
            }
        }

        # Scan output, in place of the RTL's tie, through a buffer at the
        # port like every other output: the flow buffers the ports before
        # this hook, while the output was still tied
        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL"} {
            scan_sweep $tied
        }
        set buffer [odb::dbInst_create $block $port_buffer "scan_output$number"]
        set output [odb::dbNet_create $block "scan_output${number}_net"]
        foreach term [$buffer getITerms] {
            if {[$term isInputSignal]} {
                $term connect $previous
            } elseif {[$term isOutputSignal]} {
                $term connect $output
            }
        }
        $scan_out connect $output
        lassign [$scan_out getFirstPinLocation] found px py
        if {!$found} {
            error "scan_stitch: scan_out\[$number\] has no pin"
        }
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED

        lappend record [list $number $clock $size [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
}

# Record for the shift simulation
set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $out "# Generated by flow/common/scan_stitch.tcl"
puts $out "# chain clock flops first last"
foreach entry [lsort -integer -index 0 $record] {
    puts $out [join $entry " "]
    puts "scan_stitch: chain [lindex $entry 0] on [lindex $entry 1], [lindex $entry 2] flops"
}
close $out

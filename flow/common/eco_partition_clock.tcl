# ----------------------------------------------------------------------------
# eco_partition_clock.tcl    A partition's clock earlier, by threshold swaps
# ----------------------------------------------------------------------------
# Runs on 6_1_fill.odb after the clock ECO. For each partition instance in
# ECO_PARTITION_FASTER, the buffers above its clock pin that clock
# partitions alone, up to the first buffer that also clocks anything else,
# go to the next faster flavour (RVT to LVT, LVT to SLVT). A buffer shared
# with other partitions moves their clock too. The flavours share their
# layout, so no wire moves. The swaps are written to
# 6_eco_partition_swaps.txt and made by eco_apply.tcl; the slew, setup and
# hold ECOs that follow see the earlier clock.
#
# The instances are named, not found: the figure that asks for a swap is
# flat timing's earliest change at a partition's scan inputs in the shift
# mode (datasheet, section 11), which counts from the mean clock of both
# levels' registers, and which no session of the top's flow reads. The
# Makefile names the build whose flat timing named each instance.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block  [ord::get_db_block]
set db     [ord::get_db]
set report [open $::env(REPORTS_DIR)/6_eco_partition.rpt w]

proc note {text} {
    puts "eco_partition_clock: $text"
    puts $::report $text
}

# The next faster flavour: RVT to LVT, LVT to SLVT
proc faster {master} {
    if {[regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} twin]} {
        return $twin
    }
    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} {
        return $twin
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# A net clocks partitions alone when every load is a partition's clock pin
# or a buffer whose own net clocks partitions alone, and no port is on it
proc partitions_alone {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[[$iterm getMTerm] getName] ne "clk"} {
                return 0
            }
            continue
        }
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set next [output_net $inst]
        if {$next eq "NULL" || ![partitions_alone $next]} {
            return 0
        }
    }
    return [expr {$loads > 0}]
}

set swaps {}
set chosen {}
foreach name $::env(ECO_PARTITION_FASTER) {
    set partition [$block findInst $name]
    if {$partition eq "NULL" || ![[$partition getMaster] isBlock]} {
        error "eco_partition_clock: $name is no partition instance"
    }
    set net [[$partition findITerm clk] getNet]
    set count 0
    while {$net ne "NULL" && [partitions_alone $net]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set master [[$driver getMaster] getName]
        set twin [faster $master]
        if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
            note "$name: [$driver getName] is $master, which has no faster flavour"
        } elseif {[lsearch -exact $chosen [$driver getName]] < 0} {
            lappend chosen [$driver getName]
            lappend swaps [list [$driver getName] $master $twin]
            note "$name: [$driver getName] $master -> $twin"
            incr count
        }
        set net [input_net $driver]
    }
    if {!$count} {
        error "eco_partition_clock: no buffer above $name's clock pin could be swapped"
    }
}
note "[llength $swaps] buffers swapped to a faster flavour"
close $report

# One line a swap: instance, master before, master after
set list [open $::env(RESULTS_DIR)/6_eco_partition_swaps.txt w]
foreach swap $swaps {
    puts $list [join $swap " "]
}
close $list

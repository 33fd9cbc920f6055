# ----------------------------------------------------------------------------
# response_timing.tcl    Slack at the reorder buffer's response registers
# ----------------------------------------------------------------------------
# Usage, from the project's root (checks.mk, make report-response):
#   RESPONSE_LEVEL=flat|top RESPONSE_CORNER=slow|fast RESPONSE_LIBS="LIB ..."
#   RESPONSE_NETLISTS="NETLIST ..." RESPONSE_SPEF=SPEF
#   RESPONSE_REGISTERS='u_reorder.response_*' RESPONSE_REPORT=FILE
#   sta -no_init -no_splash -exit scripts/response_timing.tcl
# The flat level reads the partition's and the top's final netlists with the
# merged SPEF of check-flat, the top level the top's netlist and SPEF with
# the partition's flow views. Setup is reported at slow, hold at fast.

foreach name {RESPONSE_LEVEL RESPONSE_CORNER RESPONSE_LIBS RESPONSE_NETLISTS RESPONSE_SPEF
              RESPONSE_REGISTERS RESPONSE_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "response_timing: $name is not set"
    }
}
foreach file [concat $::env(RESPONSE_LIBS) $::env(RESPONSE_NETLISTS) $::env(RESPONSE_SPEF)] {
    if {![file isfile $file]} {
        error "response_timing: $file is missing"
    }
}

set level  $::env(RESPONSE_LEVEL)
set corner $::env(RESPONSE_CORNER)
if {$level ni {flat top}} {
    error "response_timing: RESPONSE_LEVEL $level is neither flat nor top"
}
set checks {slow setup fast hold}
if {![dict exists $checks $corner]} {
    error "response_timing: RESPONSE_CORNER $corner is neither slow nor fast"
}
set check [dict get $checks $corner]
set delay [expr {$check eq "setup" ? "max" : "min"}]

foreach lib $::env(RESPONSE_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(RESPONSE_NETLISTS) {
    read_verilog $netlist
}
link_design acl_top

# ============================================================================
# Parasitics
# ============================================================================

proc captured {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} result]
    set output [sta::redirect_string_end]
    if {$failed} {
        error "response_timing: $args: $result"
    }
    return [list $result $output]
}

proc driver_count {text kind} {
    if {![regexp "Found (\\d+) $kind drivers\\." $text -> count]} {
        error "response_timing: no count of $kind drivers in: $text"
    }
    return $count
}

set drivers [driver_count [lindex [captured report_parasitic_annotation] 1] unannotated]

# OpenSTA only warns on a SPEF net or pin that it cannot find, and leaves
# that wire out, so any output of the read fails the session
lassign [captured read_spef $::env(RESPONSE_SPEF)] read_ok read_output
if {!$read_ok || [string trim $read_output] ne ""} {
    puts $read_output
    error "response_timing: reading $::env(RESPONSE_SPEF) failed or warned"
}

# Only the merge writes a count of driven nets, so the top's own SPEF is
# held to the rule on loaded drivers alone
set driven_nets 0
if {$level eq "flat"} {
    set spef [open $::env(RESPONSE_SPEF)]
    seek $spef [expr {max(0, [file size $::env(RESPONSE_SPEF)] - 100)}]
    set spef_tail [read $spef]
    close $spef
    if {![regexp {// driven nets (\d+)} $spef_tail -> driven_nets]} {
        error "response_timing: $::env(RESPONSE_SPEF) gives no count of driven nets"
    }
}

set annotation [lindex [captured report_parasitic_annotation -report_unannotated] 1]
set unannotated [driver_count $annotation unannotated]
set partial [driver_count $annotation "partially unannotated"]
set annotated [expr {$drivers - $unannotated}]

# An unannotated driver passes only when it has no load
set wired {}
set listed 0
foreach text [split $annotation "\n"] {
    if {[string match "Found * partially*" $text]} {
        break
    }
    if {![regexp {^ (\S+)$} $text -> name]} {
        continue
    }
    incr listed
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        error "response_timing: unannotated driver $name not found"
    }
    # get_nets gives NULL for a pin on no net, and net_load_pins crashes on it
    set net [get_nets -quiet -of_objects $object]
    if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]]} {
        lappend wired $name
    }
}
if {$listed != $unannotated} {
    error "response_timing: $unannotated unannotated drivers, $listed listed"
}
if {$partial || [llength $wired] || $annotated < $driven_nets} {
    puts $annotation
    error "response_timing: parasitics incomplete: $partial drivers partially annotated,\
        [llength $wired] with loads unannotated ([lrange $wired 0 9]),\
        $annotated drivers annotated for $driven_nets driven nets"
}

# ============================================================================
# Constraints
# ============================================================================

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source flow/acl_top/acl_top.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Response registers
# ============================================================================

# D pins by register name, the name being the cell's up to its first index
set pattern $::env(RESPONSE_REGISTERS)
set registers {}
foreach cell [all_registers -cells] {
    set cell_name [get_full_name $cell]
    if {![string match $pattern $cell_name]} {
        continue
    }
    set data ""
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            set data $pin
        }
    }
    if {$data eq ""} {
        error "response_timing: register $cell_name has no D pin"
    }
    regexp {^[^\[$]+} $cell_name register
    dict lappend registers $register $data
}
if {![dict size $registers]} {
    error "response_timing: no register matches $pattern"
}

set report [open $::env(RESPONSE_REPORT) w]
proc line {text} {
    global report
    puts $report $text
    puts $text
}
line "# Response registers of acl_top, $level timing, corner $corner, func mode"
line "# netlists: $::env(RESPONSE_NETLISTS)"
line "# parasitics: $::env(RESPONSE_SPEF), annotated drivers $annotated of $drivers, the rest without a load"
line "# registers: $pattern"
line [format "RESPONSE level %s corner %s mode func period %.1f check %s" \
    $level $corner [get_property [get_clocks clk] period] $check]

# Worst slack of each register and of all of them; an untimed pin has none
set worst_of {}
foreach register [lsort [dict keys $registers]] {
    set worst 1e9
    set worst_pin ""
    set untimed 0
    set pins [dict get $registers $register]
    foreach pin $pins {
        set slack [get_property $pin slack_$delay]
        if {$slack eq "" || abs($slack) > 1e6} {
            incr untimed
            continue
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    dict set worst_of $register [list [llength $pins] $untimed $worst $worst_pin]
}
set all_count   0
set all_untimed 0
set all_slack   1e9
set all_pin     ""
dict for {register figures} $worst_of {
    lassign $figures count untimed worst worst_pin
    incr all_count $count
    incr all_untimed $untimed
    if {$worst_pin ne "" && $worst < $all_slack} {
        set all_slack $worst
        set all_pin   $worst_pin
    }
}
dict set worst_of all [list $all_count $all_untimed $all_slack $all_pin]

# Start of each worst path, read after every slack, since a search may
# leave the path ends of the one before dangling
dict for {register figures} $worst_of {
    lassign $figures count untimed worst worst_pin
    if {$worst_pin eq ""} {
        line [format "RESPONSE register %s pins %d untimed %d slack none" $register $count $untimed]
        continue
    }
    set path_end ""
    foreach found [find_timing_paths -to [get_pins $worst_pin] -path_delay $delay] {
        if {$path_end eq "" || [get_property $found slack] < [get_property $path_end slack]} {
            set path_end $found
        }
    }
    if {$path_end eq ""} {
        error "response_timing: no $delay path to $worst_pin"
    }
    line [format "RESPONSE register %s pins %d untimed %d slack %.1f at %s from %s" $register $count $untimed \
        $worst $worst_pin [get_full_name [get_property $path_end startpoint]]]
}
close $report

if {$all_pin ne ""} {
    report_checks -to [get_pins $all_pin] -path_delay $delay -digits 1 -fields {slew cap fanout} \
        >> $::env(RESPONSE_REPORT)
}

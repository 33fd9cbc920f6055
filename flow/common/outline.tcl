# ----------------------------------------------------------------------------
# outline.tcl    Core and die size from the synthesized area
# ----------------------------------------------------------------------------

# The core holds the cells, with the area that the scan swap will add, and
# the macros at CORE_UTILIZATION_TARGET percent, in the aspect CORE_ASPECT
# (height over width), and is no narrower than CORE_MIN_WIDTH. Sizes are
# rounded up to whole sites and rows, and the die adds CORE_MARGIN all round.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set db        [ord::get_db]
set cells     0.0
set scan      0.0
set macros    0.0
set flops     0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
        continue
    }
    set cells [expr {$cells + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan [expr {$scan + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
        incr flops
    }
}

set target  [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect  $::env(CORE_ASPECT)
set margin  $::env(CORE_MARGIN_UM)
set needed  [expr {($cells + $scan + $macros) / $target}]
set width   [expr {max(sqrt($needed / $aspect), $::env(CORE_MIN_WIDTH))}]
set height  [expr {$needed / $width}]
set site    0.054
set row     0.270
set width   [expr {ceil($width / $site) * $site}]
set height  [expr {ceil($height / $row) * $row}]
set percent [expr {100.0 * ($cells + $scan + $macros) / ($width * $height)}]

set summary [format "cells %.1f um2 (%d flops, scan adds %.1f), macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cells $flops $scan $macros $width $height $percent]
puts "outline: $summary"

set out [open $::env(OUTLINE_FILE) w]
puts $out "# Written by flow/common/outline.tcl from 1_synth.odb: $summary"
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
close $out

# Probe (runs/top-branch-2026-12-26.rst): port registers' clock arrivals against the clk flops' mean, their leaves, and the leaf buffers
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef $::env(PROBE_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PROBE_ODB).spef
  read_spef $::env(PROBE_ODB).spef
}
set block [ord::get_db_block]
proc mean_at {pin} {
  set e [get_property $pin arrival_min_rise]; set l [get_property $pin arrival_max_rise]
  return [expr {($e+$l)/2.0}]
}
set flops {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  set m [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $m] || [string match acl_part* $m]} continue
  lappend flops $pin
}
set tot 0.0; foreach p $flops { set tot [expr {$tot + [mean_at $p]}] }
set mean [expr {$tot/[llength $flops]}]
puts [format "MEAN %.4f over %d flops" $mean [llength $flops]]
# port registers
set ins {}
foreach p [all_inputs] { set n [get_full_name $p]; if {[regexp {^(clk|ring_clk|scan_|test_mode|rst)} $n]} continue; lappend ins $p }
set outs {}
foreach p [all_outputs] { set n [get_full_name $p]; if {[regexp {^(scan_)} $n]} continue; lappend outs $p }
set regs [dict create]
proc is_seq {inst} { set m [$inst getMaster]; foreach mt [$m getMTerms] { if {[$mt getSigType] eq "CLOCK" || [string match CLK* [$mt getName]]} { return 1 } }; return [$m isBlock] }
proc walk_fwd {net depth} {
  if {$depth > 12} return
  foreach t [$net getITerms] {
    if {[$t isOutputSignal]} continue
    set i [$t getInst]
    if {[is_seq $i]} { dict set ::regs [$i getName] in; continue }
    foreach o [$i getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { walk_fwd [$o getNet] [expr {$depth+1}] } }
  }
}
proc walk_back {net depth} {
  if {$depth > 12} return
  set d [$net getFirstOutput]
  if {$d eq "NULL"} return
  set i [$d getInst]
  if {[is_seq $i]} { dict set ::regs [$i getName] out; return }
  foreach t [$i getITerms] { if {[$t isInputSignal] && [$t getNet] ne "NULL"} { walk_back [$t getNet] [expr {$depth+1}] } }
}
foreach p $ins { set bt [$block findBTerm [get_full_name $p]]; if {$bt ne "NULL"} { walk_fwd [$bt getNet] 0 } }
foreach p $outs { set bt [$block findBTerm [get_full_name $p]]; if {$bt ne "NULL"} { walk_back [$bt getNet] 0 } }
foreach name [lsort [dict keys $regs]] {
  set name [string map {\\ {}} $name]
  set pin [get_pins -quiet "$name/CLK"]
  if {$pin eq ""} continue
  set clks [get_property $pin clocks]
  if {[lsearch [lmap c $clks {get_full_name $c}] clk] < 0} continue
  set a [mean_at $pin]
  set net [get_nets -of_objects $pin]
  set drv [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set di [sta::sta_to_db_inst [get_cells $name]]
  set b [$di getBBox]
  set lb [[sta::sta_to_db_inst $drv] getBBox]
  puts [format "PORTREG %-45s %6.1f %-22s reg %6.1f %6.1f leaf %6.1f %6.1f" $name [expr {1000*($a-$mean)}] [get_full_name $drv] [expr {[$b xMin]/1000.0}] [expr {[$b yMin]/1000.0}] [expr {[$lb xMin]/1000.0}] [expr {[$lb yMin]/1000.0}]]
}
# leaves of clk (buffers driving register clock pins)
set seen [dict create]
foreach p $flops {
  set net [get_nets -of_objects $p]
  set drv [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set dn [get_full_name $drv]
  if {[dict exists $seen $dn]} continue
  dict set seen $dn 1
  set lb [[sta::sta_to_db_inst $drv] getBBox]
  set n 0; set s 0.0
  foreach q [get_pins -of_objects $net -filter "direction == input"] { incr n; catch {set s [expr {$s + [mean_at $q]}]} }
  puts [format "LEAF %-40s %-24s at %6.1f %6.1f loads %3d mean %6.1f" $dn [get_property $drv ref_name] [expr {[$lb xMin]/1000.0}] [expr {[$lb yMin]/1000.0}] $n [expr {1000*($s/$n-$mean)}]]
}

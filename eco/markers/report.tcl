# Marker ECO against release 1.0: cells, nets, decap, timing of every mode and the cones' worst paths
set here [file normalize [file dirname [info script]]]
source $here/../../flow/session.tcl
source $here/../../flow/clocked.tcl
source $here/../../flow/decap.tcl
source $here/physical.tcl
read_final
set block [ord::get_db_block]
read_base

proc kind_of {name master} {
  if {[string match eco_markers_* $name]} { return "cone logic" }
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock_buffer|gate_clock|port_clock_buffer|clock_gate_feed|test_clock)} $name]} { return "clock buffer" }
  switch -glob $master {
    sg13g2_*df* { return flop }
    sg13g2_dlygate* { return "delay cell" }
    sg13g2_buf* { return buffer }
    sg13g2_inv* { return inverter }
    sg13g2_tie* { return "tie cell" }
    sg13g2_antenna* { return "antenna diode" }
    sg13g2_decap* { return decap }
    sg13g2_fill* { return filler }
  }
  return logic
}
proc by_kind {entries} {
  set counts [dict create]
  foreach {name master} $entries { dict incr counts [kind_of $name $master] }
  return [join [lmap {kind count} $counts { format "%s %d" $kind $count }] ", "]
}

lassign [base_changes] added removed resized moved
set added_entries {}
foreach name $added { lappend added_entries $name [[[$block findInst $name] getMaster] getName] }
set removed_entries {}
foreach name $removed { lappend removed_entries $name [lindex [dict get $base_cells $name] 0] }
set changes [open $reports/eco_changes.txt w]
foreach {name master} $added_entries { puts $changes [join [list added $name $master] \t] }
foreach {name master} $removed_entries { puts $changes [join [list removed $name $master] \t] }
foreach name $resized { puts $changes [join [list resized $name [lindex [dict get $base_cells $name] 0] [[[$block findInst $name] getMaster] getName]] \t] }
foreach name $moved { puts $changes [join [list moved $name] \t] }
close $changes

# Cone registers: the new flops and the changed ones of the tracker's position stage
set cones [open $out/eco_cones.txt w]
set cone_registers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  set master [$inst getMaster]
  set new [expr {![dict exists $base_cells $name]}]
  if {[$master isSequential] && ![$master isBlock] && ($new || [regexp {^u_track_core\.u_pdu_tracker\.(next_marker|lattice|pt_stretch|pt_two_markers)(\[|\$|$)} $plain])} {
    puts $cones [list register $name]
    incr cone_registers
  } elseif {[string match eco_markers_* $name]} {
    puts $cones [list cell $name]
  }
}
close $cones
if {!$cone_registers} { error "no cone register found in $out/6_final.odb" }

set rerouted [dict create]
foreach file [glob -nocomplain $out/eco_1_timing_nets.txt $out/eco_3_repair_*_nets.txt] {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] { dict set rerouted [lindex $line 0] 1 }
  close $channel
}

lassign [decap_areas] row_area cell_area decap_area
set base_decap 0
dict for {name entry} $base_cells { if {[string match sg13g2_decap* [lindex $entry 0]]} { incr base_decap } }
set decap_out [llength [lmap {name master} $removed_entries { if {![string match sg13g2_decap* $master]} continue; set name }]]
set decap_in [llength [lmap {name master} $added_entries { if {![string match sg13g2_decap* $master]} continue; set name }]]

# Timing of every mode, before and after, a session each
set timing {}
foreach side {base eco} database [list $::env(ECO_BASE_DB) $out/6_final.odb] {
  foreach mode $timing_modes {
    set ::env(MODE) $mode
    set ::env(TIMING_DB) $database
    set ::env(TIMING_OUT) $out/timing_${side}_$mode.txt
    set ::env(TIMING_CONES) $out/eco_cones.txt
    exec openroad -exit -no_init -threads $threads $here/timing.tcl >@ stdout 2>@ stderr
    set channel [open $out/timing_${side}_$mode.txt]
    dict set timing $side $mode [split [string trim [read $channel]] \n]
    close $channel
  }
}

set report [open $reports/eco.txt w]
puts $report "Marker ECO on release 1.0's routed database\n"
puts $report "cells added: [llength $added] ([by_kind $added_entries])"
puts $report "cells removed: [llength $removed] ([by_kind $removed_entries])"
puts $report "cells resized: [llength $resized]"
puts $report "cells of release 1.0 moved: [llength $moved]"
puts $report "cone registers (new and changed): $cone_registers"
puts $report "nets routed again: [dict size $rerouted]"
puts $report [format "decap cells: %d in release 1.0, %d taken out, %d put in; %.2f%% of the free row area" \
  $base_decap $decap_out $decap_in [expr {100.0 * $decap_area / ($row_area - $cell_area)}]]

puts $report "\nRouted timing, sign-off's extraction factors without the fill margin (ns)\n"
puts $report [format "%-10s %-5s %17s %17s %17s %17s" mode corner "setup before" "setup after" "hold before" "hold after"]
foreach mode $timing_modes {
  foreach before [dict get $timing base $mode] after [dict get $timing eco $mode] {
    if {![string match "corner *" $before]} continue
    lassign $before - corner setup_worst setup_total - - hold_worst hold_total
    lassign $after - - eco_setup_worst eco_setup_total - - eco_hold_worst eco_hold_total
    puts $report [format "%-10s %-5s %7.3f %9.3f %7.3f %9.3f %7.3f %9.3f %7.3f %9.3f" $mode $corner \
      $setup_worst $setup_total $eco_setup_worst $eco_setup_total $hold_worst $hold_total $eco_hold_worst $eco_hold_total]
  }
}
puts $report "\nWorst setup path at slow outside the changed cones, func"
foreach side {base eco} label {before after} {
  foreach line [dict get $timing $side func] {
    if {[string match "outside *" $line]} { puts $report "$label: [string range $line 8 end]" }
  }
}
foreach label {setup hold} {
  puts $report "\nTen worst $label paths into and out of the cone registers, func"
  foreach line [dict get $timing eco func] {
    if {[string match "cone $label *" $line]} { puts $report [string range $line [string length "cone $label "] end] }
  }
}
puts $report "\nHold loss from the estimate to the extracted wires, each repair round"
foreach file [lsort [glob -nocomplain $out/eco_3_repair_*.hold]] {
  puts $report "[file rootname [file tail $file]]:"
  set channel [open $file]
  puts $report [string trim [read $channel]]
  close $channel
}
close $report
puts [exec cat $reports/eco.txt]

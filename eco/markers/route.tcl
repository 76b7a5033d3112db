# Incremental global route and detailed route of the nets that the marker ECO changed
set phase_mark [clock milliseconds]
set here [file dirname [info script]]
source $here/../../flow/setup.tcl
source $here/../../flow/clocked.tcl
source $here/../../flow/routed.tcl
source $here/../../flow/decap.tcl
source $here/physical.tcl
phase libraries
set started [clock seconds]

file delete $out/eco_2_route.odb $out/eco_2_route_unchecked.odb
read_db $out/eco_1_timing.odb
set block [ord::get_db_block]
# The spares are dont_touch and were connected when they were made.
suppress_message ODB 383
read_base
set_routing_layers -signal $route_layer_bottom-$route_layer_top
global_route -start_incremental
phase "database, router started"

# The placement and its repair ran in sessions of their own, and the incremental router routes only what changes
# after it starts: a net whose pins changed there is left unrouted (no guide), even when one of its
# pins is taken off and put on again. Each changed net is therefore made again under its name, with
# its pins, type and rule, and its old wires go with the old net.
set channel [open $out/eco_1_timing_nets.txt]
set names [lmap line [split [string trim [read $channel]] \n] { lindex $line 0 }]
close $channel
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "net $name of the repair ahead of the route is missing" }
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set untouchable [$net isDoNotTouch]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  $net rename "${name}_eco_old"
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType $type
  if {$rule ne "NULL"} { $fresh setNonDefaultRule $rule }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  if {$untouchable} { $fresh setDoNotTouch 1 }
  odb::dbNet_destroy $net
  incr rerouted
}
global_route -end_incremental -congestion_report_file $reports/eco_2_congestion.rpt
phase "global route"

set antenna_room {}
lassign [route_changed eco_2_route] rounds violations antennas unrouted
set elapsed [expr {[clock seconds] - $started}]
# The database takes its stage's name only once the checks below pass, so that make does not take a
# failed route for a finished one.
save_stage eco_2_route_unchecked.odb
phase "saved"

lassign [base_changes] added removed resized moved
set moved_base [lmap name $moved { if {[is_physical [lindex [dict get $base_cells $name] 0]]} continue; set name }]

# The repair reads this extraction, and its first line gives the routed timing.
extract_corners eco_2_route
phase extraction

set report [open $reports/eco_2_route.txt w]
puts $report "Route of the marker ECO's changed nets\n"
puts $report "nets routed again: $rerouted"
puts $report "router violations: $violations"
puts $report "nets breaking an antenna rule: $antennas"
puts $report "antenna repair rounds: $rounds, decap and filler cells taken out for diodes: [llength $antenna_room]"
puts $report "unrouted nets: $unrouted"
puts $report "cells of release 1.0 moved: [llength $moved_base]"
puts $report "run time to the routed database: [expr {$elapsed / 60}] min [expr {$elapsed % 60}] s"
close $report
puts [exec cat $reports/eco_2_route.txt]

if {$violations > 0 || $antennas > 0 || $unrouted > 0 || [llength $moved_base]} {
  error "the route left $violations router violations, $antennas antenna nets, $unrouted unrouted nets and [llength $moved_base] moved cells"
}
file rename -force $out/eco_2_route_unchecked.odb $out/eco_2_route.odb

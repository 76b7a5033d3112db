# Decap, then detailed route with antenna repair on the routed wires
source [file dirname [info script]]/setup.tcl
read_db $out/5_1_grt.odb
set block [ord::get_db_block]
# The spares are dont_touch and were connected when they were made.
suppress_message ODB 383

if {![grt::have_routes]} { error "5_1_grt.odb holds no global route" }

# Decap goes into the row gaps before routing, so that the router sees its Metal1.
source [file dirname [info script]]/decap.tcl
set decap_count [insert_decap decap_]
global_connect
check_placement -verbose

lassign [decap_areas] row_area cell_area decap_area
set decap_share [expr {$decap_area / ($row_area - $cell_area)}]
if {$decap_share < $decap_share_min} { error [format "decap fills %.1f%% of the free row area" [expr {100.0 * $decap_share}]] }

set_thread_count $route_threads
set_routing_layers -signal $route_layer_bottom-$route_layer_top
proc route {} {
  global reports route_end_iteration
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
route

# Diodes go in where the routed wires still break a ratio, and the changed nets are routed again.
set round 0
while {[check_antennas -report_file $reports/5_route_antennas_$round.txt] && $round < $antenna_route_rounds} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement -verbose
  route
  incr round
}

set violations [exec sh -c "grep -c '^violation type' $reports/5_route_drc.rpt || true"]
set antennas [check_antennas -report_file $reports/5_route_antennas.txt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}

set report [open $reports/5_route.txt w]
puts $report "Detailed route on $route_layer_bottom to $route_layer_top\n"
puts $report [format "row area %.0f um2, cells other than decap %.0f um2, decap %.0f um2 in %d cells, %.1f%% of the free row area" \
  $row_area $cell_area $decap_area $decap_count [expr {100.0 * $decap_share}]]
puts $report "router violations: $violations"
puts $report "nets breaking an antenna rule: $antennas"
puts $report "antenna repair rounds after routing: $round"
puts $report "unrouted nets: $unrouted"
close $report
puts [exec cat $reports/5_route.txt]

save_stage 5_2_route.odb
if {$violations > 0 || $unrouted > 0} { error "detailed route left $violations violations and $unrouted unrouted nets" }

# Decap, then detailed route with antenna repair on the routed wires
source [file dirname [info script]]/setup.tcl
read_db $out/5_1_grt.odb
set block [ord::get_db_block]
# The spares are dont_touch and were connected when they were made.
suppress_message ODB 383

if {![grt::have_routes]} { error "5_1_grt.odb holds no global route" }

# Decap goes into the row gaps before routing, so that the router sees its Metal1. Each gap takes
# the mix of wide and narrow decap cells that covers most of it, and the one to three sites left go
# to filler cells after routing. The tool's filler placement stops on a gap that its cells can't
# fill exactly, so the gaps are filled here.
set db [ord::get_db]
lassign [lmap name $decap_cells { $db findMaster $name }] wide narrow
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set wide_sites [expr {[$wide getWidth] / $site_width}]
set narrow_sites [expr {[$narrow getWidth] / $site_width}]

proc place_decap {master row x} {
  global block decap_count
  set inst [odb::dbInst_create $block $master decap_$decap_count]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  incr decap_count
  return [expr {$x + [$master getWidth]}]
}

set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set decap_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_start [$box xMin]
  set row_end [$box xMax]
  set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
  set x $row_start
  foreach span [concat [lsort -integer -index 0 $spans] [list [list $row_end $row_end]]] {
    lassign $span start end
    if {$end <= $row_start || $start > $row_end} continue
    set sites [expr {(min($start, $row_end) - $x) / $site_width}]
    set best {0 0 0}
    for {set narrow_count 0} {$narrow_count < $wide_sites && $narrow_count * $narrow_sites <= $sites} {incr narrow_count} {
      set wide_count [expr {($sites - $narrow_count * $narrow_sites) / $wide_sites}]
      set covered [expr {$wide_count * $wide_sites + $narrow_count * $narrow_sites}]
      if {$covered > [lindex $best 0]} { set best [list $covered $wide_count $narrow_count] }
    }
    lassign $best covered wide_count narrow_count
    for {set index 0} {$index < $wide_count} {incr index} { set x [place_decap $wide $row $x] }
    for {set index 0} {$index < $narrow_count} {incr index} { set x [place_decap $narrow $row $x] }
    set x [expr {max($x, $end)}]
  }
}
global_connect
check_placement -verbose

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match sg13g2_decap* [$master getName]]} {
    set decap_area [expr {$decap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set decap_share [expr {$decap_area / ($row_area - $cell_area)}]
if {$decap_share < $decap_share_min} { error [format "decap fills %.1f%% of the free row area" [expr {100.0 * $decap_share}]] }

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

# Timing ECO on the routed database: hold, slew, capacitance and setup
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
source [file dirname [info script]]/routed.tcl
source [file dirname [info script]]/decap.tcl
set started [clock seconds]
read_db $out/6_final.odb
set block [ord::get_db_block]

set_dont_use $dont_use_cells
# The spares are dont_touch and were connected when they were made.
suppress_message ODB 383

# Unchanged nets keep the extraction of 6_final, and the nets that the ECO makes or changes are
# estimated from their placement. The guides kept in a routed database no longer reach every pin,
# so the resizer can't build its trees from the global route (RSZ-0074).
corner_wire_rc
set_routing_layers -signal $route_layer_bottom-$route_layer_top
read_corner_parasitics 6_final
set ::clock_tree_built 1
read_sdc $constraints/flow.sdc
read_corner_parasitics 6_final

proc summary {label} {
  global corner_capacitance
  set line [format "%-26s setup WNS %8.3f  TNS %11.3f  hold" $label [ns [sta::worst_slack_cmd max]] [ns [sta::total_negative_slack_cmd max]]]
  foreach corner [dict keys $corner_capacitance] {
    lassign [check_figures min $corner] worst total count
    append line [format "  %s %7.3f (%d)" $corner $worst $count]
  }
  return $line
}
proc electrical {label} {
  return [format "%-26s pins over max slew %d, over max capacitance %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set figures [list [summary "routed, extracted"]]
set checks [list [electrical "routed, extracted"]]

# Filler out. Decap stays, except where a new or resized cell needs its place.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}

# Each signal net's pins and each instance's master and place, to find what the repair changed
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { iterm_name $iterm }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
proc signal_nets {} {
  return [lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set net
  }]
}
set pins_before {}
foreach net [signal_nets] { dict set pins_before [$net getName] [net_pins $net] }
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }

global_route -start_incremental
est::set_parasitics_src placement

repair_design
lappend checks [electrical "after repair_design"]
repair_timing -setup -setup_margin 0.0 -max_passes $eco_setup_passes -repair_tns 0 -skip_last_gasp
lappend figures [summary "after setup repair"]

# Hold is repaired against every corner at once. Paths whose setup already fails get delay too
# when the first pass leaves them, because hold is met in every mode and setup is an RTL matter.
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set short 0
foreach corner [dict keys $corner_capacitance] {
  if {[lindex [check_figures min $corner] 0] < $eco_hold_margin} { set short 1 }
}
if {$short} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -allow_setup_violations
}
lappend figures [summary "after hold repair"]

# New and resized cells are placed among fixed neighbours, in room made by taking out every
# decap cell. The decap goes back into the gaps afterwards, and a gap that the ECO left alone gets
# the same cells in the same places as before. Every other cell keeps its place, so that only the
# changed nets are routed again.
proc changed_cells {} {
  global cells_before
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  return $changed
}
proc place_changed {changed} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

set decap_removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr decap_removed
  }
}
set changed [changed_cells]
place_changed $changed

# Legalizing can carry a new buffer far from its net (190 um in one run, where a buf_1 was left
# driving 0.73 pF), so the slew and capacitance limits are repaired once more where the cells stand.
lappend checks [electrical "legalized"]
repair_design
set changed [changed_cells]
place_changed $changed
lappend checks [electrical "repaired again, legalized"]
lappend figures [summary "legalized"]

set decap_added [insert_decap decap_]
global_connect
check_placement -verbose
lassign [decap_areas] row_area cell_area decap_area
set decap_share [expr {$decap_area / ($row_area - $cell_area)}]
if {$decap_share < $decap_share_min} { error [format "decap fills %.1f%% of the free row area" [expr {100.0 * $decap_share}]] }

# The wires of every net whose pins changed or moved are taken out and routed again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {![string match sg13g2_decap* [[$inst getMaster] getName]]} { lappend moved $inst }
  }
}
set rerouted {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set rerouted $name $net }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

proc route {} {
  global reports route_end_iteration
  detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}
route
save_stage 6_eco.odb

# Rerouted long nets can break an antenna ratio again.
set round 0
while {[check_antennas -report_file $reports/6_eco_antennas_$round.txt] && $round < $antenna_route_rounds} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement -verbose
  route
  incr round
}
set violations [exec sh -c "grep -c '^violation type' $reports/6_eco_drc.rpt || true"]
set antennas [check_antennas -report_file $reports/6_eco_antennas.txt]
set unrouted 0
foreach net [signal_nets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}

filler_placement -prefix fill_ $fill_cells
check_placement -verbose
global_connect
foreach name {VDD VSS} {
  if {![check_power_grid -net $name]} { error "supply $name is not connected" }
}
save_stage 6_eco.odb
set elapsed [expr {[clock seconds] - $started}]

extract_corners 6_eco
set tables [time_modes 6_eco]

set report [open $reports/6_eco.txt w]
puts $report "Timing ECO on the routed database (ns)\n"
puts $report "Repair, func with test controls free, extracted parasitics with estimates for the changed nets"
puts $report [join $figures \n]
puts $report ""
puts $report [join $checks \n]
puts $report "\ncells added or resized: [dict size $changed]"
puts $report "other cells moved: [expr {[llength $moved] - [dict size $changed]}]"
puts $report "nets routed again: [dict size $rerouted]"
puts $report "decap cells taken out $decap_removed, put in $decap_added, [format %.1f%% [expr {100.0 * $decap_share}]] of the free row area"
puts $report "filler cells replaced: $fillers"
puts $report "router violations: $violations"
puts $report "nets breaking an antenna rule: $antennas"
puts $report "antenna repair rounds: $round"
puts $report "unrouted nets: $unrouted"
puts $report "run time to the saved database: [expr {$elapsed / 60}] min [expr {$elapsed % 60}] s"
puts $report "\nRouted timing after the ECO, OpenRCX parasitics\n"
puts $report $tables
puts $report "Cells"
dict for {kind count} [cell_counts] { puts $report [format "%-20s %7d" $kind $count] }
close $report
puts [exec cat $reports/6_eco.txt]

if {$violations > 0 || $antennas > 0 || $unrouted > 0} {
  error "the ECO left $violations router violations, $antennas antenna nets and $unrouted unrouted nets"
}

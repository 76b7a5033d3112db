# Repair on the routed database: slew, capacitance, hold and setup, then the touched nets routed again

# Each step's wall time goes to the log.
set phase_mark [clock milliseconds]
proc phase {label} {
  global phase_mark
  set now [clock milliseconds]
  puts [format "phase %-32s %8.1f s" $label [expr {($now - $phase_mark) / 1000.0}]]
  set phase_mark $now
}

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
source [file dirname [info script]]/routed.tcl
source [file dirname [info script]]/decap.tcl
source [file dirname [info script]]/electrical.tcl
phase libraries
set started [clock seconds]

# A database left by a failed run would look up to date to make, so the final database is written
# only once every check below has passed.
file delete $out/6_final.odb
read_db $out/6_1_fill.odb
set block [ord::get_db_block]

# The smallest buffer stays out here too: repair_design put buf_1 cells on nets that took over a
# nanosecond once routed.
set_dont_use [concat $dont_use_cells $small_buffers]
# The spares are dont_touch and were connected when they were made.
suppress_message ODB 383

# Unchanged nets keep the extraction of 6_1_fill, and the nets that the ECO makes or changes are
# estimated from their placement. The guides kept in a routed database no longer reach every pin,
# so the resizer can't build its trees from the global route (RSZ-0074).
corner_wire_rc
set_routing_layers -signal $route_layer_bottom-$route_layer_top
read_corner_parasitics 6_1_fill
set ::clock_tree_built 1
read_sdc $constraints/eco.sdc
read_corner_parasitics 6_1_fill
phase "database and parasitics"

proc summary {label} {
  global corner_capacitance
  lassign [setup_figures] worst total
  set line [format "%-30s setup WNS %8.3f  TNS %11.3f  hold" $label $worst $total]
  foreach corner [dict keys $corner_capacitance] {
    lassign [check_figures min $corner] worst total count
    append line [format "  %s %7.3f (%d)" $corner $worst $count]
  }
  return $line
}
proc electrical {label} {
  return [format "%-30s pins over max slew %d, over max capacitance %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set figures [list [summary "routed, extracted"]]
set checks [list [electrical "routed, extracted"]]
phase "first figures"

# filler out
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
phase "filler out"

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
set cells_before [cell_places]
phase "pins and places before"

start_placer
global_route -start_incremental
est::set_parasitics_src placement
phase "placer and router started"

# Slew and capacitance. SRAM pins still over a limit after the first pass get a buffer of their own,
# other nets still over one a repeater, and the second pass repairs the nets that those buffers and
# the pulled-in ones changed.
# repair_design counts an antenna diode as a fanout load, sign-off does not. On rel2 the 19 nets
# that it buffered for fanout each had eight loads and a diode, and one of those buffers cost the
# worst setup path 0.3 ns. The diodes are therefore taken off their nets for the electrical repair
# and put back on the same nets after it.
proc diodes_off {} {
  global antenna_diode
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_diode} continue
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend pins $iterm $net
    $iterm disconnect
  }
  return $pins
}
proc diodes_on {pins} {
  foreach {iterm net} $pins { $iterm connect $net }
}
set diode_pins [diodes_off]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set pulled [pull_in_buffers $cells_before $buffer_box_tolerance]
lappend checks [electrical "after repair_design"]
set macro_buffers [buffer_macro_pins 0.0 0.0 $macro_pin_buffer [electrical_violators]]
set repeaters [repeat_far_loads [electrical_violators] $repeater_buffer]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
incr pulled [pull_in_buffers $cells_before $buffer_box_tolerance]
diodes_on $diode_pins
lappend checks [electrical "buffered, repaired again"]
lappend figures [summary "after repair_design"]
phase "electrical repair"

# Hold rounds, each taken out again when it costs setup
foreach line [hold_rounds $eco_hold_rounds $eco_hold_margin $eco_setup_margin $eco_setup_tolerance $eco_tns_tolerance \
  $hold_buffer_percent summary] {
  if {[string match "hold round * refused:*" $line]} { lappend checks $line } else { lappend figures $line }
}
phase "hold rounds"

repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_setup_passes -repair_tns 0 -skip_last_gasp
lappend figures [summary "after setup repair"]
phase "setup repair"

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
phase "decap out, legalized"

# Legalizing can carry a new buffer far from its net (190 um in one run, where a buf_1 was left
# driving 0.73 pF), so the slew and capacitance limits are repaired once more where the cells stand.
lappend checks [electrical "legalized"]
# The steps since the first repair leave the resizer on the global routes, whose guides miss pins
# that moved (RSZ-0074 on run sram_diodes), so the placement estimate is set again.
est::set_parasitics_src placement
set diode_pins [diodes_off]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
incr pulled [pull_in_buffers $cells_before $buffer_box_tolerance]
diodes_on $diode_pins
set changed [changed_cells]
place_changed $changed
lappend checks [electrical "repaired again, legalized"]
lappend figures [summary "legalized"]
phase "repaired again, legalized"

# Buffers that the repairs put at SRAM pins, or on nets that SRAMs drive, get their diodes too
# (electrical.tcl), placed among the fixed cells.
set sram_diodes [macro_diodes $antenna_diode $sram_diode_reach $gate_diode_reach eco_sram_diode_]
set changed [changed_cells]
place_changed $changed
phase "SRAM pin diodes"

set decap_added [insert_decap decap_]
global_connect
check_placement -verbose
lassign [decap_areas] row_area cell_area decap_area
set decap_share [expr {$decap_area / ($row_area - $cell_area)}]
if {$decap_share < $decap_share_min} { error [format "decap fills %.1f%% of the free row area" [expr {100.0 * $decap_share}]] }
phase "decap in"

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
phase "changed nets found"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
phase "global route"

# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch. The wires of the nets that its message names are taken out and the route is run once more.
proc route {} {
  global reports route_end_iteration
  set command [list detailed_route -output_drc $reports/6_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
  if {![catch $command message]} return
  if {![string match *DRT-1231* $message]} { error $message }
  set block [ord::get_db_block]
  set named {}
  foreach word [regexp -all -inline {[^\s'\"(),]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} { set net [[$inst findITerm $pin_name] getNet] }
    }
    if {$net ne "NULL" && $net ne ""} { dict set named [$net getName] $net }
  }
  if {![dict size $named]} { error $message }
  puts "routed again after DRT-1231 with the wires of [dict size $named] nets taken out: [dict keys $named]"
  dict for {name net} $named {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  eval $command
}
# The router takes the route threads, as in detailed route, because nothing else of the chain runs
# beside this stage. Its result follows the count.
set_thread_count $route_threads
route
phase "detailed route"
save_stage 6_eco.odb
phase "saved"

# Rerouted long nets can break an antenna ratio again, and each round of diodes is routed again.
set round 0
while {[check_antennas -report_file $reports/6_eco_antennas_$round.txt] && $round < $antenna_route_rounds} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement -verbose
  route
  incr round
  phase "antenna round $round"
}
set_thread_count $threads
set violations [exec sh -c "grep -c '^violation type' $reports/6_eco_drc.rpt || true"]
set antennas [check_antennas -report_file $reports/6_eco_antennas.txt]
set unrouted 0
foreach net [signal_nets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
phase "route checks"

filler_placement -prefix fill_ $fill_cells
check_placement -verbose
global_connect
foreach name {VDD VSS} {
  if {![check_power_grid -net $name]} { error "supply $name is not connected" }
}
save_stage 6_eco.odb
set elapsed [expr {[clock seconds] - $started}]
phase "filler in, saved"

extract_corners 6_eco
phase extraction
set tables [time_modes 6_eco]
phase "routed timing"

set report [open $reports/6_eco.txt w]
puts $report "Repair on the routed database (ns)\n"
puts $report "Routing parasitics of 6_1_fill with estimates for the changed nets, func budgets with the shift budgets and the test controls free"
puts $report [join $figures \n]
puts $report ""
puts $report [join $checks \n]
puts $report "\nSRAM pins given a buffer: $macro_buffers"
puts $report "repeaters on nets still over a limit: $repeaters"
puts $report "new buffers pulled back to their nets: $pulled"
puts $report "cells added or resized: [dict size $changed]"
puts $report "antenna diodes put beside SRAM pins and the cell pins that SRAMs drive: $sram_diodes"
puts $report "other cells moved: [expr {[llength $moved] - [dict size $changed]}]"
puts $report "nets routed again: [dict size $rerouted]"
puts $report "decap cells taken out $decap_removed, put in $decap_added, [format %.1f%% [expr {100.0 * $decap_share}]] of the free row area"
puts $report "filler cells replaced: $fillers"
puts $report "router violations: $violations"
puts $report "nets breaking an antenna rule: $antennas"
puts $report "antenna repair rounds: $round"
puts $report "unrouted nets: $unrouted"
puts $report "run time to the routed database: [expr {$elapsed / 60}] min [expr {$elapsed % 60}] s"
puts $report "\nRouted timing after the ECO, OpenRCX parasitics\n"
puts $report $tables
puts $report "Cells"
dict for {kind count} [cell_counts] { puts $report [format "%-20s %7d" $kind $count] }
close $report
puts [exec cat $reports/6_eco.txt]

if {$violations > 0 || $antennas > 0 || $unrouted > 0} {
  error "the ECO left $violations router violations, $antennas antenna nets and $unrouted unrouted nets"
}
# 6_eco.odb was saved before the extraction, which the database in this session now holds.
check_names
file copy -force $out/6_eco.odb $out/6_final.odb

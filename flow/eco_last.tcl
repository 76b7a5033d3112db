# Last repair on the routed database: SRAM inputs over their slew or capacitance limit and hold
# endpoints short of the margin, both judged on the routed ECO's own extraction, each mended by one
# cell at the pin, and only the changed nets routed again.
#
# The routed ECO times the nets that it changes on placement estimates, and its routed result can
# still leave a long SRAM input net over the SRAM's 0.6 ns slew limit or a hold endpoint a few
# picoseconds short. Here no repair_design or repair_timing runs: each SRAM input over a limit gets
# a buffer at the pin for the pins of its SRAM on that net (the long wire then ends at a cell input,
# whose limit is 2.5 ns), and each hold endpoint under the margin gets the first cell of a list that
# brings it to the margin while setup stays met. New SRAM nets get their diodes as in the ECO.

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
set started [clock seconds]

# Settings of this stage. The hold cells are tried in this order at each endpoint; the margin is
# the routed ECO's. A stage that would touch more pins than the limits stops, since that is no
# longer a last repair.
set last_hold_margin $eco_hold_margin
set last_hold_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set last_setup_margin 0.0
set last_hold_limit 40
set last_pin_limit 40

file delete $out/6_final.odb
read_db $out/6_eco.odb
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells $small_buffers]
suppress_message ODB 383

corner_wire_rc
set_routing_layers -signal $route_layer_bottom-$route_layer_top
read_corner_parasitics 6_eco
set ::clock_tree_built 1
read_sdc $constraints/eco.sdc
read_corner_parasitics 6_eco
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
# Worst slack of a pin over every corner and path group, on one side
proc pin_slack {pin side} {
  set ends [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
  if {![llength $ends]} { return 1e9 }
  return [ns [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]]
}

set figures [list [summary "routed, extracted"]]
set checks [list [electrical "routed, extracted"]]
set violators [electrical_violators]
set sram_pins {}
set other_pins {}
foreach name $violators {
  set pin [get_pins $name]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock] && [get_property $pin direction] eq "input"} {
    lappend sram_pins $name
  } else {
    lappend other_pins $name
  }
}
set hold_pins {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $last_hold_margin] {
  dict set hold_pins [get_full_name [$end pin]] [$end pin]
}
set hold_ends [lsort [dict keys $hold_pins]]
puts "SRAM inputs over a limit: [llength $sram_pins] $sram_pins"
puts "other pins over a limit: [llength $other_pins] $other_pins"
puts "hold endpoints under [format %.3f $last_hold_margin] ns: [llength $hold_ends] $hold_ends"
if {[llength $sram_pins] + [llength $other_pins] > $last_pin_limit || [llength $hold_ends] > $last_hold_limit} {
  error "more pins to mend than a last repair takes"
}
phase "pins found"

# Fillers out, and every place and net noted, to find what changed
set fillers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
set pins_before {}
foreach net [signal_nets] { dict set pins_before [$net getName] [net_pins $net] }
set cells_before [cell_places]
start_placer
global_route -start_incremental
est::set_parasitics_src placement
phase "fillers out, placer and router started"

# SRAM inputs over a limit: a buffer at the pin. Other pins over a limit: a repeater.
set macro_buffers [buffer_macro_pins 0.0 0.0 $macro_pin_buffer $sram_pins]
set repeaters [expr {[llength $other_pins] ? [repeat_far_loads $other_pins $repeater_buffer] : 0}]
lappend checks [electrical "buffered"]
phase "pins buffered"

# Hold endpoints: a cell at the pin, the first of the list that gives the margin with setup met
set hold_lines {}
set hold_count 0
foreach name $hold_ends {
  set pin [dict get $hold_pins $name]
  set before [pin_slack $pin min]
  if {$before >= $last_hold_margin} {
    lappend hold_lines [format "%-60s hold %7.3f, met after the pins before" $name $before]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set xy [term_xy $iterm]
  set inst ""
  foreach cell $last_hold_cells {
    if {$inst eq ""} {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [microns [lindex $xy 0]] [microns [lindex $xy 1]]] -buffer_name last_hold -net_name last_hold_net
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set inst [$other getInst] }
      }
    } else {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    if {$hold >= $last_hold_margin || $setup < $last_setup_margin} break
  }
  if {$setup < $last_setup_margin} {
    error [format "%s: hold %.3f, setup %.3f ns with %s" $name $hold $setup $cell]
  }
  incr hold_count
  lappend hold_lines [format "%-60s hold %7.3f to %7.3f, setup %7.3f, %s %s" $name $before $hold $setup $cell [$inst getName]]
}
lappend figures [summary "mended, estimated"]
lappend checks [electrical "mended, estimated"]
phase "hold endpoints"

# New SRAM nets get their diodes, and the new cells are placed among fixed neighbours, in room
# made by taking out every decap cell, which goes back into the gaps afterwards.
set sram_diodes [macro_diodes $antenna_diode $sram_diode_reach $gate_diode_reach last_sram_diode_]
set decap_removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr decap_removed
  }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
lappend figures [summary "legalized"]
lappend checks [electrical "legalized"]
set decap_added [insert_decap decap_]
global_connect
check_placement -verbose
lassign [decap_areas] row_area cell_area decap_area
set decap_share [expr {$decap_area / ($row_area - $cell_area)}]
if {$decap_share < $decap_share_min} { error [format "decap fills %.1f%% of the free row area" [expr {100.0 * $decap_share}]] }
phase "placed, decap in"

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
global_route -end_incremental -congestion_report_file $reports/6_last_congestion.rpt
phase "changed nets, global route"

# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched.
# The wires of the nets that its message names are taken out and the route is run once more.
proc route {} {
  global reports route_end_iteration
  set command [list detailed_route -output_drc $reports/6_last_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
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
set_thread_count $route_threads
route
phase "detailed route"

set round 0
while {[check_antennas -report_file $reports/6_last_antennas_$round.txt] && $round < $antenna_route_rounds} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement -verbose
  route
  incr round
  phase "antenna round $round"
}
set_thread_count $threads
set violations [exec sh -c "grep -c '^violation type' $reports/6_last_drc.rpt || true"]
set antennas [check_antennas -report_file $reports/6_last_antennas.txt]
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
save_stage 6_last.odb
set elapsed [expr {[clock seconds] - $started}]
phase "filler in, saved"

extract_corners 6_last
phase extraction
set tables [time_modes 6_last]
phase "routed timing"

set report [open $reports/6_last.txt w]
puts $report "Last repair on the routed database (ns)\n"
puts $report "Routing parasitics of the routed ECO (6_eco), estimates for the changed nets, func budgets with the shift budgets and the test controls free"
puts $report [join $figures \n]
puts $report ""
puts $report [join $checks \n]
puts $report "\nSRAM inputs over a limit: [llength $sram_pins] ([join $sram_pins {, }])"
puts $report "other pins over a limit: [llength $other_pins]"
puts $report "SRAM pins given a buffer: $macro_buffers"
puts $report "repeaters: $repeaters"
puts $report [format "hold endpoints under %.3f ns: %d, given a cell: %d" $last_hold_margin [llength $hold_ends] $hold_count]
foreach line $hold_lines { puts $report "  $line" }
puts $report "antenna diodes put beside SRAM pins and the cell pins that SRAMs drive: $sram_diodes"
puts $report "cells added or resized: [dict size $changed]"
puts $report "other cells moved: [expr {[llength $moved] - [dict size $changed]}]"
puts $report "nets routed again: [dict size $rerouted]"
puts $report "decap cells taken out $decap_removed, put in $decap_added, [format %.1f%% [expr {100.0 * $decap_share}]] of the free row area"
puts $report "filler cells replaced: $fillers"
puts $report "router violations: $violations"
puts $report "nets breaking an antenna rule: $antennas"
puts $report "antenna repair rounds: $round"
puts $report "unrouted nets: $unrouted"
puts $report "run time to the routed database: [expr {$elapsed / 60}] min [expr {$elapsed % 60}] s"
puts $report "\nRouted timing after the last repair, OpenRCX parasitics\n"
puts $report $tables
close $report
puts [exec cat $reports/6_last.txt]

if {$violations > 0 || $antennas > 0 || $unrouted > 0} {
  error "the last repair left $violations router violations, $antennas antenna nets and $unrouted unrouted nets"
}
check_names
file copy -force $out/6_last.odb $out/6_final.odb

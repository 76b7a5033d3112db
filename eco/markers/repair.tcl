# Repair of the marker ECO on its routed, extracted database, a round a session, then filler
set here [file normalize [file dirname [info script]]]
source $here/../../flow/settings.tcl

# Hold after each round is measured on the routed wires, extracted. A corner short of the target
# gets another round on those wires, with the margin raised by what routing took from the last one.
# The target keeps 5 ps beside sign-off's 30 ps at fast, since the flow's extraction read hold within
# 1 ps of sign-off's on rel3.
set hold_target 0.035
set repair_rounds 3

if {![info exists ::env(ECO_ROUND)]} {
  set out $::env(BUILD_DIR)
  file delete $out/eco_3_repair.odb
  for {set round 1} {$round <= $repair_rounds} {incr round} {
    set last $round
    set ::env(ECO_ROUND) $round
    exec openroad -exit -no_init -threads $threads [info script] >@ stdout 2>@ stderr
    set channel [open $out/eco_3_repair_$round.hold]
    set verdict [gets $channel]
    close $channel
    if {$verdict eq "hold met"} break
  }
  if {$verdict ne "hold met"} { puts "hold is still short of $hold_target ns after $repair_rounds rounds, so the last round is kept" }
  file copy -force $out/eco_3_repair_$last.odb $out/eco_3_repair.odb
  foreach corner {slow fast typ} {
    file copy -force $out/eco_3_repair_${last}_rcx_$corner.spef $out/eco_3_repair_rcx_$corner.spef
  }
  puts "repair ended after round $last"
  exit
}

set phase_mark [clock milliseconds]
source $here/../../flow/setup.tcl
source $here/../../flow/clocked.tcl
source $here/../../flow/routed.tcl
source $here/../../flow/decap.tcl
source $here/../../flow/electrical.tcl
source $here/physical.tcl
phase libraries
set started [clock seconds]

set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "eco_2_route" : "eco_3_repair_[expr {$round - 1}]"}]
set stage eco_3_repair_$round
file delete $out/$stage.odb $out/$stage.hold
read_db $out/$input.odb
set block [ord::get_db_block]
read_base
set_dont_use [concat $dont_use_cells $small_buffers]
# The spares are dont_touch and were connected when they were made.
suppress_message ODB 383

corner_wire_rc
set_routing_layers -signal $route_layer_bottom-$route_layer_top
read_corner_parasitics $input
set ::clock_tree_built 1
read_sdc $constraints/eco.sdc
read_corner_parasitics $input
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
proc hold_worst {} {
  global corner_capacitance
  return [lmap corner [dict keys $corner_capacitance] { lindex [check_figures min $corner] 0 }]
}
# Hold slack of each endpoint pin, the worst over the corners
proc endpoint_hold {pins} {
  return [lmap pin $pins {
    ns [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay min -to [list $pin] -group_path_count 1] { $end slack }]]
  }]
}
set figures [list [summary "routed, extracted"]]
set checks [list [electrical "routed, extracted"]]
set extracted_before [hold_worst]
phase "first figures"

# Loss from the estimates of the repair ahead of the route to the extracted wires, at each endpoint
# that was short of its margin there
set route_losses {}
if {$round == 1} {
  set file $out/eco_1_timing_endpoints.txt
  if {![file isfile $file]} { error "no estimated endpoints $file" }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line name before
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "endpoint $name of $file is not in the routed database" }
    lappend route_losses [expr {$before - [endpoint_hold $pin]}]
  }
  close $channel
}
set route_loss_max [expr {[llength $route_losses] ? [tcl::mathfunc::max {*}$route_losses] : 0.0}]
set route_loss_mean [expr {[llength $route_losses] ? [tcl::mathop::+ {*}$route_losses] / [llength $route_losses] : 0.0}]
set route_loss_line [format "route loss max %.3f mean %.3f over %d endpoints from the estimates ahead of the route" \
  $route_loss_max $route_loss_mean [llength $route_losses]]

# A route that meets the hold target with no electrical miss and no setup miss needs no round, so
# only the filler goes in and the route's extraction stands.
if {$round == 1 && [tcl::mathfunc::min {*}$extracted_before] >= $hold_target && [sta::max_slew_violation_count] == 0 &&
    [sta::max_capacitance_violation_count] == 0 && [lindex [setup_figures] 0] >= 0.0} {
  filler_placement -prefix eco_fill_${round}_ $fill_cells
  check_placement -verbose
  global_connect
  foreach name {VDD VSS} {
    if {![check_power_grid -net $name]} { error "supply $name is not connected" }
  }
  save_stage $stage.odb
  foreach corner [dict keys $corner_capacitance] {
    file copy -force $out/${input}_rcx_$corner.spef $out/${stage}_rcx_$corner.spef
  }
  set channel [open $out/$stage.hold w]
  puts $channel "hold met"
  puts $channel [format "no round: the route met the target %.3f" $hold_target]
  foreach corner [dict keys $corner_capacitance] after $extracted_before {
    puts $channel [format "corner %s extracted %.3f" $corner $after]
  }
  puts $channel $route_loss_line
  close $channel
  set report [open $reports/$stage.txt w]
  puts $report "Marker ECO repair round $round on the routed database (ns)\n"
  puts $report "The route met the hold target of $hold_target ns at every corner with no electrical or setup miss, so no cell changed and only the filler went in."
  puts $report [join $figures \n]
  puts $report [join $checks \n]
  puts $report "\nHold loss from the estimate to the extracted wires"
  puts $report [exec cat $out/$stage.hold]
  close $report
  puts [exec cat $reports/$stage.txt]
  exit
}

# The margin of a later round adds the largest loss that routing gave an endpoint in the last one.
set margin $eco_hold_margin
if {$round > 1} {
  set channel [open $out/$input.hold]
  foreach line [split [read $channel] \n] {
    if {[regexp {^endpoint loss max (\S+)} $line -> loss]} { set margin [expr {$eco_hold_margin + max(0.0, $loss)}] }
  }
  close $channel
}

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

# Filler in every gap left. The detailed placer reads the database only when a session first
# calls it, so decap that insert_decap created after an earlier legalization is unknown to it
# and the filler would go on top (DPL-0033 on the first routed repair round). A legalization with
# every cell held makes it read the database again first.
proc fill_gaps {prefix} {
  global fill_cells
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  set failed [catch {detailed_placement} message]
  foreach inst $held { $inst setPlacementStatus PLACED }
  if {$failed} { error $message }
  filler_placement -prefix $prefix $fill_cells
}

set pins_before [dict create]
foreach net [signal_nets] { dict set pins_before [$net getName] [net_pins $net] }
set cells_before [cell_places]
start_placer
global_route -start_incremental
est::set_parasitics_src placement
phase "placer and router started"

# Electrical and setup repair come in the first round only, as in the routed repair of release 1.0:
# repair_design counts an antenna diode as a load, so the diodes are off their nets meanwhile.
set macro_buffers 0
set repeaters 0
set pulled 0
if {$round == 1} {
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
}

# Hold rounds, each taken out again when it costs setup
set short_pins {}
foreach corner [dict keys $corner_capacitance] {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max $margin] {
    lappend short_pins [$end pin]
  }
}
set short_pins [lsort -unique $short_pins]
foreach line [hold_rounds $eco_hold_rounds $margin $eco_setup_margin $eco_setup_tolerance $eco_tns_tolerance \
  $hold_buffer_percent summary] {
  if {[string match "hold round * refused:*" $line]} { lappend checks $line } else { lappend figures $line }
}
phase "hold rounds"

# Setup on the extracted wires. On release 1.0's database the first route of the ECO read -0.99 ns
# where the repair ahead of it had -0.05 ns on estimates: the changed nets detour round release
# 1.0's wires (single-fanout nets of the new logic carried 0.2 pF over 250 um between their pins),
# so five passes of the flow's routed repair reached only -0.77 ns. The new logic is sized and
# buffered here as ahead of the route, on every failing endpoint with a margin for the nets that
# this round adds, and then legalized and sized again in turns. Buffer removal is left out, since
# a buffer of release 1.0 taken out is a change of its placement.
set routed_setup_margin 0.1
set routed_setup_passes 100
set legal_passes 3
if {$round == 1} {
  repair_timing -setup -setup_margin $routed_setup_margin -max_passes $routed_setup_passes -repair_tns 100 -skip_buffer_removal
  lappend figures [summary "after setup repair"]
  phase "setup repair"
} else {
  set legal_passes 1
}
set estimated [hold_worst]
set estimated_pins [endpoint_hold $short_pins]

# Changed cells legalized in room made near them, then repaired once more where they stand, since
# legalizing can carry a new buffer away from its net. Cells of release 1.0 never move.
proc changed_cells {} {
  global cells_before
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}
proc eco_cells {insts} {
  global base_cells
  return [lmap inst $insts { if {[dict exists $base_cells [$inst getName]]} continue; set inst }]
}
proc legalize {} {
  global cells_before
  lassign [settle_release_cells $cells_before] reverted removed
  lappend removed {*}[place_with_room [eco_cells [changed_cells]]]
  return [list $reverted $removed]
}
# A cell of release 1.0 that gets its old master back costs setup again, so it is held at that size
# while the sizing and legalizing alternate.
set reverted {}
set room_removed {}
set held_sizes {}
proc hold_size {names} {
  global held_sizes
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_sizes $inst
  }
}
for {set pass 1} {$pass <= $legal_passes} {incr pass} {
  lassign [legalize] reverted_now removed_now
  hold_size $reverted_now
  lappend reverted {*}$reverted_now
  lappend room_removed {*}$removed_now
  lappend checks [electrical "legalized $pass"]
  set diode_pins [diodes_off]
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  incr pulled [pull_in_buffers $cells_before $buffer_box_tolerance]
  diodes_on $diode_pins
  lassign [legalize] reverted_now removed_now
  hold_size $reverted_now
  lappend reverted {*}$reverted_now
  lappend room_removed {*}$removed_now
  lappend checks [electrical "repaired again, legalized $pass"]
  lappend figures [summary "legalized $pass"]
  if {$pass == $legal_passes || [lindex [setup_figures] 0] >= 0.0} break
  repair_timing -setup -setup_margin $routed_setup_margin -max_passes $routed_setup_passes -repair_tns 100 -skip_buffer_removal
  lappend figures [summary "sized again $pass"]
}
foreach inst $held_sizes { $inst setDoNotTouch 0 }
set reverted [lsort -unique $reverted]
set changed [changed_cells]
set lost {}
dict for {name entry} $cells_before {
  if {[dict exists $base_cells $name] && ![is_physical [lindex $entry 0]] && [$block findInst $name] eq "NULL"} { lappend lost $name }
}
if {[llength $lost]} { error "the repair took out [llength $lost] cells of release 1.0, for example [lrange $lost 0 4]" }
phase "legalized"

set decap_added [insert_decap eco_repair_decap_${round}_]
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
    if {![is_physical [[$inst getMaster] getName]]} { lappend moved $inst }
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
set channel [open $out/${stage}_nets.txt w]
foreach name [dict keys $rerouted] { puts $channel [list $name] }
close $channel
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
phase "global route"

set antenna_room {}
lassign [route_changed $stage] antenna_rounds violations antennas unrouted

fill_gaps eco_fill_${round}_
check_placement -verbose
global_connect
foreach name {VDD VSS} {
  if {![check_power_grid -net $name]} { error "supply $name is not connected" }
}
save_stage $stage.odb
set elapsed [expr {[clock seconds] - $started}]
phase "filler in, saved"

# Hold on the extracted wires against the estimate of the same session
extract_corners $stage
read_corner_parasitics $stage
set extracted [hold_worst]
set extracted_pins [endpoint_hold $short_pins]
lappend figures [summary "routed again, extracted"]
set losses [lmap before $estimated_pins after $extracted_pins { expr {$before - $after} }]
set loss_max [expr {[llength $losses] ? [tcl::mathfunc::max {*}$losses] : 0.0}]
set loss_mean [expr {[llength $losses] ? [tcl::mathop::+ {*}$losses] / [llength $losses] : 0.0}]
phase "extraction"

set met [expr {[tcl::mathfunc::min {*}$extracted] >= $hold_target}]
set channel [open $out/$stage.hold w]
puts $channel [expr {$met ? "hold met" : "hold short"}]
puts $channel [format "margin %.3f target %.3f" $margin $hold_target]
foreach corner [dict keys $corner_capacitance] before $extracted_before estimate $estimated after $extracted {
  puts $channel [format "corner %s extracted before %.3f estimated %.3f extracted after %.3f loss %.3f" \
    $corner $before $estimate $after [expr {$estimate - $after}]]
}
puts $channel [format "endpoint loss max %.3f mean %.3f over %d endpoints short of the margin" $loss_max $loss_mean [llength $losses]]
if {$round == 1} { puts $channel $route_loss_line }
close $channel

set report [open $reports/$stage.txt w]
puts $report "Marker ECO repair round $round on the routed database (ns)\n"
puts $report "Routing parasitics of $input with estimates for the changed nets, func budgets with the shift budgets and the test controls free"
puts $report [join $figures \n]
puts $report ""
puts $report [join $checks \n]
puts $report "\nSRAM pins given a buffer: $macro_buffers"
puts $report "repeaters on nets still over a limit: $repeaters"
puts $report "new buffers pulled back to their nets: $pulled"
puts $report "cells added or resized: [llength $changed]"
puts $report "cells of release 1.0 given their old master back, since the new one did not fit in place: [llength [lsort -unique $reverted]]"
puts $report "other cells moved: [expr {[llength $moved] - [llength $changed]}]"
puts $report "nets routed again: [dict size $rerouted]"
puts $report "decap and filler cells taken out for room: [llength $room_removed], for diodes: [llength $antenna_room]; decap put in: $decap_added"
puts $report [format "decap share of the free row area before filler: %.2f%%" [expr {100.0 * $decap_share}]]
puts $report "router violations: $violations"
puts $report "nets breaking an antenna rule: $antennas"
puts $report "antenna repair rounds: $antenna_rounds"
puts $report "unrouted nets: $unrouted"
puts $report "run time to the routed database: [expr {$elapsed / 60}] min [expr {$elapsed % 60}] s"
puts $report "\nHold loss from the estimate to the extracted wires"
puts $report [exec cat $out/$stage.hold]
close $report
puts [exec cat $reports/$stage.txt]

if {$violations > 0 || $antennas > 0 || $unrouted > 0} {
  file delete $out/$stage.hold
  error "the repair left $violations router violations, $antennas antenna nets and $unrouted unrouted nets"
}

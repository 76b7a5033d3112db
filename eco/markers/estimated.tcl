# Repair of the marker ECO ahead of its route, on release 1.0's extraction and estimates
set phase_mark [clock milliseconds]
set here [file dirname [info script]]
source $here/../../flow/setup.tcl
source $here/../../flow/clocked.tcl
source $here/../../flow/routed.tcl
source $here/../../flow/decap.tcl
source $here/../../flow/electrical.tcl
source $here/physical.tcl
phase libraries

# Hold is repaired here to the routed target plus an allowance for what routing takes from the
# estimates, so that one route of the changed nets can serve. Release 1.0's routed ECO repaired
# hold at fast to 0.050 ns on estimates, and its routed, extracted database read 0.012 ns. The
# routed repair measures the loss again and repairs on the extracted wires where it fell short.
set hold_target 0.035
set routing_loss 0.040
set margin [expr {$hold_target + $routing_loss}]

file delete $out/eco_1_timing.odb
read_db $out/eco_1_place.odb
set block [ord::get_db_block]
# The spares are dont_touch and were connected when they were made.
suppress_message ODB 383
read_base
set_dont_use [concat $dont_use_cells $small_buffers]
corner_wire_rc
set_routing_layers -signal $route_layer_bottom-$route_layer_top
set ::clock_tree_built 1
read_sdc $constraints/eco.sdc
phase "database and base"

# repair_design counts an antenna diode as a load, so release 1.0's diodes are off their nets for
# the whole stage. Taken off after the estimator has started, they stop it (EST-0104).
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

# Parasitics
# Every net that keeps release 1.0's pins keeps its extracted wires, so it takes release 1.0's
# extraction. The others are estimated from placement. The estimator needs one full pass first.
est::set_parasitics_src placement
estimate_parasitics -placement
# The extraction names nets that the cones took out, and pins that they moved, which are estimated
# below.
foreach id {1648 1650 1651} { suppress_message STA $id }
foreach corner [dict keys $corner_capacitance] {
  set file $::env(ECO_BASE_SPEF)_$corner.spef
  if {![file isfile $file]} { error "no parasitics $file" }
  read_spef -corner $corner $file
}
est::set_parasitics_src placement
proc changed_nets {} {
  global base_nets
  return [lmap net [signal_nets] {
    set name [$net getName]
    if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq [net_pins $net]} continue
    set net
  }]
}
set estimated 0
foreach net [changed_nets] {
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} { error "net [$net getName] is not known to timing" }
  est::estimate_parasitic_net $sta_net
  incr estimated
}
phase "parasitics"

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
set figures [list [summary "estimated"]]
set checks [list [electrical "estimated"]]
phase "first figures"

set cells_before [cell_places]
start_placer

# Electrical repair
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set pulled [pull_in_buffers $cells_before $buffer_box_tolerance]
set macro_buffers [buffer_macro_pins 0.0 0.0 $macro_pin_buffer [electrical_violators]]
set repeaters [repeat_far_loads [electrical_violators] $repeater_buffer]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
incr pulled [pull_in_buffers $cells_before $buffer_box_tolerance]
lappend checks [electrical "electrical repair"]
lappend figures [summary "electrical repair"]
phase "electrical repair"

# Setup, hold, then setup again
# The cone copy gives the new logic synthesis's cells at their smallest size, so its paths are
# sized here on every failing endpoint. Buffer removal is left out, since a buffer of release 1.0
# taken out is a change of its placement. A hold round that costs setup is taken out again.
set new_logic_passes 100
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $new_logic_passes -repair_tns 100 -skip_buffer_removal
lappend figures [summary "new logic sized"]
phase "new logic sized"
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
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_setup_passes -repair_tns 0 -skip_last_gasp \
  -skip_buffer_removal
lappend figures [summary "setup repair"]
phase "setup repair"

# Legal places
# New and resized cells are legalized in room made near them and repaired once more where they
# stand, since legalizing can carry a new buffer away from its net. Cells of release 1.0 never move.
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
# and the sizing and legalizing alternate a few times.
set reverted {}
set room_removed {}
set held_sizes {}
set legal_passes 3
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
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  incr pulled [pull_in_buffers $cells_before $buffer_box_tolerance]
  lassign [legalize] reverted_now removed_now
  hold_size $reverted_now
  lappend reverted {*}$reverted_now
  lappend room_removed {*}$removed_now
  lappend checks [electrical "legalized $pass"]
  lappend figures [summary "legalized $pass"]
  if {$pass == $legal_passes || [lindex [setup_figures] 0] >= 0.0} break
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $new_logic_passes -repair_tns 100 -skip_buffer_removal
  lappend figures [summary "sized again $pass"]
}
foreach inst $held_sizes { $inst setDoNotTouch 0 }
set lost {}
dict for {name entry} $cells_before {
  if {[dict exists $base_cells $name] && ![is_physical [lindex $entry 0]] && [$block findInst $name] eq "NULL"} { lappend lost $name }
}
if {[llength $lost]} { error "the repair took out [llength $lost] cells of release 1.0, for example [lrange $lost 0 4]" }
lassign [base_changes] added removed resized moved
set moved_base [lmap name $moved { if {[is_physical [lindex [dict get $base_cells $name] 0]]} continue; set name }]
if {[llength $moved_base]} { error "the repair moved [llength $moved_base] cells of release 1.0, for example [lrange $moved_base 0 2]" }
phase "legalized"

# Estimated hold of each endpoint that was short of the margin, the worst over the corners, for
# the routed repair to measure the loss against
set channel [open $out/eco_1_timing_endpoints.txt w]
foreach pin $short_pins {
  set slacks [lmap end [find_timing_paths -path_delay min -to [list $pin] -group_path_count 1] { $end slack }]
  if {![llength $slacks]} continue
  puts $channel [list [get_full_name $pin] [ns [tcl::mathfunc::min {*}$slacks]]]
}
close $channel

diodes_on $diode_pins
set decap_added [insert_decap eco_timing_decap_]
global_connect
check_placement -verbose
lassign [decap_areas] row_area cell_area decap_area
set decap_share [expr {$decap_area / ($row_area - $cell_area)}]
if {$decap_share < $decap_share_min} { error [format "decap fills %.1f%% of the free row area" [expr {100.0 * $decap_share}]] }
phase "decap in"

# Nets to route: every net whose pins differ from release 1.0, and every net of a cell of release
# 1.0 that now has another size, whose pin shapes the old wires no longer reach (DRT-0206)
set rerouted [dict create]
foreach net [changed_nets] { dict set rerouted [$net getName] 1 }
set resized_base 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} continue
  lassign [dict get $base_cells $name] master x y
  if {[is_physical $master] || ([[$inst getMaster] getName] eq $master && [list $x $y] eq [$inst getLocation])} continue
  incr resized_base
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    dict set rerouted [$net getName] 1
  }
}
set rerouted [dict keys $rerouted]
set channel [open $out/eco_1_timing_nets.txt w]
foreach name $rerouted { puts $channel [list $name] }
close $channel

set report [open $reports/eco_1_timing.txt w]
puts $report "Repair of the marker ECO ahead of its route (ns)\n"
puts $report "Release 1.0's extraction for the nets that keep their pins, placement estimates for the $estimated others"
puts $report [format "hold margin %.3f: routed target %.3f and routing loss %.3f" $margin $hold_target $routing_loss]
puts $report [join $figures \n]
puts $report ""
puts $report [join $checks \n]
puts $report "\nSRAM pins given a buffer: $macro_buffers"
puts $report "repeaters on nets still over a limit: $repeaters"
puts $report "new buffers pulled back to their nets: $pulled"
puts $report "cells added or resized here: [llength [lmap inst [changed_cells] { if {[is_physical [[$inst getMaster] getName]]} continue; set inst }]]"
puts $report "cells of release 1.0 given their old master back, since the new one did not fit in place: [llength [lsort -unique $reverted]]"
puts $report "endpoints short of the margin before the hold rounds: [llength $short_pins]"
puts $report "decap and filler cells taken out for room: [llength $room_removed]; decap put in: $decap_added"
puts $report [format "decap share of the free row area: %.2f%%" [expr {100.0 * $decap_share}]]
puts $report "cells of release 1.0 with another size: $resized_base"
puts $report "nets to route: [llength $rerouted], those whose pins differ from release 1.0 and those of the resized cells"
close $report
puts [exec cat $reports/eco_1_timing.txt]

save_stage eco_1_timing.odb

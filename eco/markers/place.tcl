# Marker count cells placed among release 1.0's locked cells, with clock, scan and decap
set phase_mark [clock milliseconds]
set here [file dirname [info script]]
source $here/../../flow/setup.tcl
source $here/../../flow/clocked.tcl
source $here/../../flow/routed.tcl
source $here/../../flow/decap.tcl
source $here/../../flow/electrical.tcl
source $here/physical.tcl
phase libraries

file delete $out/eco_1_place.odb
read_db $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
# The spares are dont_touch and were connected when they were made.
suppress_message ODB 383
read_base
phase "database and base"

lassign [base_changes] added removed resized moved
set physical_removed [lmap name $removed { if {![is_physical [lindex [dict get $base_cells $name] 0]]} continue; set name }]
if {[llength $physical_removed]} { error "cones.odb lacks [llength $physical_removed] decap or filler cells of release 1.0" }
if {[llength $moved]} { error "cones.odb moved [llength $moved] cells of release 1.0, for example [lrange $moved 0 2]" }
if {![llength $added]} { error "cones.odb adds no cell to release 1.0" }
puts "cones: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized"

# Scan twins
# Synthesis gives plain flops, and every flop of the block is a scan flop. The twin has two more
# pins, so the cell is made again with the same name and connections.
set scan_swapped 0
set added_insts {}
foreach name $added {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbpq?)_(\d+)$} $master_name -> kind size]} {
    set twin [$db findMaster sg13g2_s${kind}_$size]
    if {$twin eq "NULL"} { error "no scan twin of $master_name" }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    if {$status ni {NONE UNPLACED}} {
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr scan_swapped
  }
  lappend added_insts $inst
}
phase "scan twins"

# First places
# The global placer places the new cells among release 1.0's cells, which are held where they stand.
# Decap and filler cells leave the rows meanwhile, since they fill every gap, and come back at their
# own places before the new cells are legalized in room made around them.
# Release 1.0 fills 52% of the rows. A target above that lets the new cells gather near the cells
# that they share nets with, in the same way as a fresh placement at 0.62 gathers a unit.
set eco_place_density 0.75
set physical_cells {}
set held_cells {}
set new_names [dict create]
foreach inst $added_insts { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical [$master getName]]} {
    lappend physical_cells [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  } elseif {![dict exists $new_names [$inst getName]] && [$inst isPlaced]} {
    lappend held_cells [list $inst [$inst getPlacementStatus]]
  }
}
foreach entry $physical_cells { odb::dbInst_destroy [$block findInst [lindex $entry 0]] }
foreach entry $held_cells { [lindex $entry 0] setPlacementStatus FIRM }
foreach inst $added_insts { $inst setPlacementStatus UNPLACED }
global_placement -density $eco_place_density -pad_left 1 -pad_right 1
foreach entry $held_cells { lassign $entry inst status; $inst setPlacementStatus $status }
foreach entry $physical_cells {
  lassign $entry name master location orient status
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
set unplaced [llength [lmap inst $added_insts { if {[$inst isPlaced]} continue; set inst }]]
if {$unplaced} { error "the global placer left $unplaced new cells without a place" }
puts "first places: [llength $added_insts] new cells placed among [llength $held_cells] held cells,\
  [llength $physical_cells] decap and filler cells out and back"
phase "first places"

# Clock and scan pins that the cones left open on flops of release 1.0 go back on their nets.
set restored 0
dict for {net_name pins} $base_nets {
  foreach pin $pins {
    if {![regexp {^(.*)/(CLK|SCD|SCE)$} $pin -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst findITerm $pin_name] getNet] ne "NULL"} continue
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "$pin was on $net_name, which the cones took out" }
    [$inst findITerm $pin_name] connect $net
    incr restored
  }
}

# Clock
# Each new flop goes on a leaf net of the tree that clocks the flops of its unit, one with a free
# load within the reach, so that it takes its neighbours' latency. Flops left over get a new leaf
# buffer beside one of those leaves, on the same parent net, in groups of the fanout limit.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  return [expr {[regexp {^(.*)\.[^.]+$} $name -> unit] ? $unit : ""}]
}
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
# A leaf behind a clock gate belongs to another tree.
proc behind_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} { return 1 }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}
set new_flops {}
foreach inst $added_insts {
  if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} { lappend new_flops $inst }
}
# New registers named after their RTL unit join that unit's leaves, and the others the tracker's.
set changed_units {}
foreach inst $new_flops {
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} { lappend changed_units $unit }
}
if {![llength $changed_units]} { set changed_units {u_track_core.u_pdu_tracker} }
set changed_units [lsort -unique $changed_units]
set leaves [dict create]
foreach name [dict keys $base_cells] {
  if {![string match sg13g2_sdf* [lindex [dict get $base_cells $name] 0]] || [string match spare_* $name]} continue
  if {[lsearch -exact $changed_units [unit_of $name]] < 0} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || [behind_gate $net]} continue
  dict set leaves [$net getName] [list $net $driver]
}
if {![dict size $leaves]} { error "no clock leaf of the units [join $changed_units {, }] was found" }

# A new flop keeps a clock that the cones gave it when that is a leaf net within the fanout limit.
set unclocked {}
set on_nets [dict create]
foreach inst $new_flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend unclocked $inst
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    lappend unclocked $inst
    continue
  }
  dict lappend on_nets [$net getName] $inst
}
dict for {name insts} $on_nets {
  set keep [expr {$clock_max_fanout - ([sink_count [$block findNet $name]] - [llength $insts])}]
  foreach inst [lrange $insts [expr {max(0, $keep)}] end] {
    [$inst findITerm CLK] disconnect
    lappend unclocked $inst
  }
}
proc inst_middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_reach [dbu 60.0]
set on_leaves 0
set waiting {}
foreach inst $unclocked {
  lassign [inst_middle $inst] x y
  set best ""
  set best_distance $clock_reach
  dict for {name entry} $leaves {
    lassign $entry net driver
    if {[sink_count $net] >= $clock_max_fanout} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance <= $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend waiting [list $inst $x $y]
    continue
  }
  [$inst findITerm CLK] connect $best
  incr on_leaves
}
set leaf_buffers {}
foreach group [load_groups $waiting $clock_max_fanout] {
  lassign [group_middle $group] x y
  set best ""
  set best_distance Inf
  dict for {name entry} $leaves {
    lassign $entry net driver
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [sink_count $parent] >= $clock_max_fanout} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best [list $parent [[$driver getInst] getMaster]]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock parent net with a free load for [llength $group] new flops" }
  lassign $best parent master
  set index [llength $leaf_buffers]
  set buffer [odb::dbInst_create $block $master clkbuf_eco_markers_$index]
  set net [odb::dbNet_create $block clknet_eco_markers_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  foreach load $group { [[lindex $load 0] findITerm CLK] connect $net }
  lappend leaf_buffers $buffer
  dict set leaves [$net getName] [list $net [$buffer findITerm X]]
}
phase "clock"

# One tie cell for each load of a new tie net, beside the load, as release 1.0's ties are. The cone
# copy gives all new flops' resets one tie-high net, which would run over the whole new logic.
set tie_splits 0
foreach inst $added_insts {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set output [[$iterm getMTerm] getName]
    foreach load [lrange [lmap other [$net getITerms] { expr {[$other getInst] eq $inst ? [continue] : $other} }] 1 end] {
      set tie [odb::dbInst_create $block $master eco_markers_tie_$tie_splits]
      set tie_net [odb::dbNet_create $block eco_markers_tie_net_$tie_splits]
      [$tie findITerm $output] connect $tie_net
      $load disconnect
      $load connect $tie_net
      $tie setLocation {*}[[$load getInst] getLocation]
      $tie setPlacementStatus PLACED
      lappend added_insts $tie
      incr tie_splits
    }
  }
}

# Room and legal places
# Only the new cells and the new leaf buffers move. A resized cell of release 1.0 keeps its place.
lassign [settle_release_cells $base_cells] reverted settled_removed
set moving [concat $added_insts $leaf_buffers]
set first_places [dict create]
foreach inst $moving { dict set first_places [$inst getName] [$inst getLocation] }
# The global placer kept the new cells off release 1.0's cells, so the room is first taken right
# under their places, and the search around them serves only where that does not legalize.
set room_removed [concat $settled_removed [room_under $moving 1.0]]
if {[catch {place_only $moving} message]} {
  puts "legalization in the room under the new cells failed: $message"
  lappend room_removed {*}[place_with_room $moving]
}
set displacements [lmap inst $moving {
  lassign [dict get $first_places [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  microns [expr {abs($lx - $x) + abs($ly - $y)}]
}]
phase "room, legalized"

# Scan
# A new flop without a scan input goes into the chain just ahead of the nearest core flop of release
# 1.0, which is never a synchronizer stage, and takes that flop's scan input and enable.
proc scan_source_flop {net} {
  set driver [driver_of $net]
  while {$driver ne ""} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    if {![string match {sg13g2_[bd][ul][fy]*} [[$inst getMaster] getName]]} { return "" }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} { return "" }
    set driver [driver_of $input]
  }
  return ""
}
proc is_stage {inst} { return [regexp {(^|[./])stage[12]($|[$\[])} [string map {\\ ""} [$inst getName]]] }
set hosts {}
foreach name [dict keys $base_cells] {
  if {![string match sg13g2_sdf* [lindex [dict get $base_cells $name] 0]] || [string match spare_* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [is_stage $inst] || [clock_port $inst] ne "core_clk"} continue
  set scan_in [[$inst findITerm SCD] getNet]
  if {$scan_in eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} continue
  set source [scan_source_flop $scan_in]
  if {$source ne "" && [is_stage $source]} continue
  lappend hosts [list $inst {*}[inst_middle $inst]]
}
set stitched 0
foreach inst $new_flops {
  set scan_in [$inst findITerm SCD]
  set net [$scan_in getNet]
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  }
  if {[clock_port $inst] ne "core_clk"} { error "new flop [$inst getName] is not clocked from core_clk" }
  lassign [inst_middle $inst] x y
  set best -1
  set best_distance Inf
  set index 0
  foreach host $hosts {
    lassign $host host_inst hx hy
    set distance [expr {abs($hx - $x) + abs($hy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} { error "no chain flop left to take new flop [$inst getName]" }
  set host [lindex $hosts $best 0]
  set hosts [lreplace $hosts $best $best]
  set host_in [$host findITerm SCD]
  set chain_net [$host_in getNet]
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $q
  }
  if {$net ne "NULL"} { $scan_in disconnect }
  $scan_in connect $chain_net
  $host_in disconnect
  $host_in connect $q
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne "NULL"} { $enable disconnect }
  $enable connect [[$host findITerm SCE] getNet]
  incr stitched
}
phase "scan"

# Tie cells of the cones that the stitch left without a load go again.
set ties_removed 0
foreach inst $added_insts {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  lappend ties_gone $inst
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr ties_removed
}
set added_insts [lmap inst $added_insts { if {[info exists ties_gone] && $inst in $ties_gone} continue; set inst }]

# Every input of a new cell must be driven.
set floating {}
foreach inst [concat $added_insts $leaf_buffers] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend floating [iterm_name $iterm] }
  }
}
if {[llength $floating]} { error "[llength $floating] inputs of new cells are not connected, for example [lrange $floating 0 4]" }

# Electrical repair of the new nets
# The cone copy leaves synthesis's buffers out and keeps its gates at size 1, so the new nets come
# unbuffered. They are repaired here on placement estimates, before the first route, and the routed
# repair then starts from buffered nets.
corner_wire_rc
set_routing_layers -signal $route_layer_bottom-$route_layer_top
set_dont_use [concat $dont_use_cells $small_buffers]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $constraints/eco.sdc
estimate_parasitics -placement
set electrical_before [format "pins over max slew %d, over max capacitance %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set cells_before [cell_places]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set pulled [pull_in_buffers $cells_before $buffer_box_tolerance]
lassign [settle_release_cells $cells_before] repair_reverted repair_removed
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] && (![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName])} {
    lappend repaired $inst
  }
}
lappend room_removed {*}$repair_removed {*}[place_with_room $repaired]
estimate_parasitics -placement
set electrical_after [format "pins over max slew %d, over max capacitance %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
phase "electrical repair"

# Decap back into the gaps that the new cells left
set decap_added [insert_decap eco_place_decap_]
global_connect
check_placement -verbose
lassign [decap_areas] row_area cell_area decap_area
set decap_share [expr {$decap_area / ($row_area - $cell_area)}]
if {$decap_share < $decap_share_min} { error [format "decap fills %.1f%% of the free row area" [expr {100.0 * $decap_share}]] }
phase "decap in"

# Nets to route again: every net whose pins differ from release 1.0
set rerouted {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_pins $net]} { lappend rerouted $name }
}
set channel [open $out/eco_1_place_nets.txt w]
foreach name $rerouted { puts $channel [list $name] }
close $channel

set room_decap [llength [lmap name $room_removed { if {![string match sg13g2_decap* [lindex [dict get $base_cells $name] 0]]} continue; set name }]]

set report [open $reports/eco_1_place.txt w]
puts $report "Placement of the marker count's cells in release 1.0's routed database\n"
puts $report "cells added by the cones: [llength $added] ($scan_swapped plain flops made scan flops)"
puts $report "cells swept by the cones: [llength $removed]"
puts $report "cells resized by the cones: [llength $resized], [llength $reverted] of them given their old master back to keep their place"
puts $report "new flops: [llength $new_flops], [llength $unclocked] given a clock here: $on_leaves on existing leaves, [expr {[llength $unclocked] - $on_leaves}] on [llength $leaf_buffers] new leaf buffers"
puts $report "clock and scan pins of release 1.0's flops connected again: $restored"
puts $report "new flops stitched into the scan chains: $stitched, tie cells left without a load and taken out: $ties_removed"
puts $report "tie cells added so that each load of a new tie net has its own: $tie_splits"
puts $report [format "cells legalized: %d, moved from their first place by %.1f um on average and %.1f um at most" [llength $moving] \
  [expr {[tcl::mathop::+ 0.0 {*}$displacements] / max(1, [llength $displacements])}] [tcl::mathfunc::max 0.0 {*}$displacements]]
puts $report "electrical repair on placement estimates: before $electrical_before, after $electrical_after"
puts $report "cells added or resized by the repair: [llength $repaired], new buffers pulled back to their nets: $pulled, cells of release 1.0 given their old master back: [llength $repair_reverted]"
puts $report "decap and filler cells taken out for room: [llength $room_removed] ($room_decap decap), decap cells put back in the gaps: $decap_added"
puts $report [format "decap share of the free row area: %.2f%%" [expr {100.0 * $decap_share}]]
puts $report "nets whose pins differ from release 1.0: [llength $rerouted]"
close $report
puts [exec cat $reports/eco_1_place.txt]

save_stage eco_1_place.odb

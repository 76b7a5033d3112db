# Slack of the floorplan's path groups and the nets that cross between the bands
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
set stage $::env(GROUP_STAGE)
set parasitics [expr {[info exists ::env(GROUP_PARASITICS)] ? $::env(GROUP_PARASITICS) : "placement"}]

if {$parasitics eq "rcx"} {
  source [file dirname [info script]]/routed.tcl
  read_db $out/$stage.odb
  read_corner_parasitics $stage
  set ::clock_tree_built 1
  read_sdc $constraints/func.sdc
  read_corner_parasitics $stage
} elseif {$parasitics eq "placement"} {
  load_stage $stage.odb func.sdc
  set_routing_layers -signal $route_layer_bottom-$route_layer_top
  estimate_parasitics -placement
} else {
  load_clocked_stage $stage.odb $parasitics func.sdc
}
set block [ord::get_db_block]

proc registers {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} { lappend found $cell }
  }
  if {![llength $found]} { error "no registers match $pattern" }
  return $found
}

# The tracker's first-beat compares to the segment end, the session read registers into the
# tracker stage, and the connection read registers through the way compare (A1 to A2).
# Flops carry their RTL register's name: the session and connection read registers sit in the
# SRAM wrappers, and the segment-end registers in the tracker.
set segment_end {}
foreach register {expected next_marker interval lattice mark_copy} {
  lappend segment_end u_track_core.u_pdu_tracker.${register}*
}
set groups [dict create \
  first_beat_to_segment_end [list -from [registers u_track_core.third_*] -to [registers $segment_end]] \
  session_read_to_tracker [list -from [registers u_track_core.u_session_store.u_sess_*.read_data*]] \
  a1_to_a2 [list -from [registers u_conn_table.u_conn_w*.read_data*]]]

set report [open $reports/${stage}_path_groups.txt w]
puts $report "Path groups of $stage, func, slow, $parasitics parasitics (ns)\n"
puts $report [format "%-26s %8s %10s %6s %7s" group WNS TNS fail ends]
dict for {name arguments} $groups {
  set ends [find_timing_paths -path_delay max -corner slow {*}$arguments -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} { error "group $name has no paths" }
  set slacks [lmap end $ends { ns [$end slack] }]
  set failing [lmap slack $slacks { expr {$slack < 0.0 ? $slack : [continue]} }]
  set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
  puts $report [format "%-26s %8.3f %10.3f %6d %7d" $name [tcl::mathfunc::min {*}$slacks] $total [llength $failing] [llength $slacks]]
}

# Nets with pins on both sides of the seam between rows B and C
set c_top ""
set b_bottom ""
dict for {row plan} $macro_rows {
  foreach key [lindex $plan 2] {
    if {$key eq ""} continue
    set box [[find_macro $key] getBBox]
    if {$row eq "C"} { set c_top [expr {$c_top eq "" ? [$box yMax] : max($c_top, [$box yMax])}] }
    if {$row eq "B"} { set b_bottom [expr {$b_bottom eq "" ? [$box yMin] : min($b_bottom, [$box yMin])}] }
  }
}
set seam [expr {($c_top + $b_bottom) / 2}]
set crossing 0
set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set north 0
  set south 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] valid x y
    if {!$valid} { set y [[[$iterm getInst] getBBox] yMin] }
    if {$y > $seam} { set north 1 } else { set south 1 }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $seam} { set north 1 } else { set south 1 }
  }
  incr signal
  if {$north && $south} { incr crossing }
}
puts $report [format "\nnets crossing the seam at y = %.1f um: %d of %d signal nets" [microns $seam] $crossing $signal]

# Height and placed density of each band: cell area over row area between the macro rows' pin
# faces, and in the rows beside the middle macro rows
set edges [dict create]
dict for {row plan} $macro_rows {
  set low ""
  set high ""
  foreach key [lindex $plan 2] {
    if {$key eq ""} continue
    set box [[find_macro $key] getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  dict set edges $row [list $low $high]
}
set spans [dict create \
  N [list [lindex [dict get $edges B] 1] [lindex [dict get $edges A] 0]] \
  middle [list [lindex [dict get $edges C] 0] [lindex [dict get $edges B] 1]] \
  S [list [lindex [dict get $edges D] 1] [lindex [dict get $edges C] 0]]]
set row_area [dict create N 0.0 middle 0.0 S 0.0]
set cell_area [dict create N 0.0 middle 0.0 S 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {band span} $spans {
    if {$y > [lindex $span 0] && $y < [lindex $span 1]} { dict set row_area $band [expr {[dict get $row_area $band] + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}] }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {band span} $spans {
    if {$y > [lindex $span 0] && $y < [lindex $span 1]} { dict set cell_area $band [expr {[dict get $cell_area $band] + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}] }
  }
}
puts $report "\nband     height (um)  row area (um2)  cell area (um2)  density"
dict for {band span} $spans {
  set rows [dict get $row_area $band]
  puts $report [format "%-8s %11.1f %15.0f %16.0f %8.3f" $band [microns [expr {[lindex $span 1] - [lindex $span 0]}]] $rows \
    [dict get $cell_area $band] [expr {$rows > 0.0 ? [dict get $cell_area $band] / $rows : 0.0}]]
}
close $report
puts [exec cat $reports/${stage}_path_groups.txt]

# The range store's per-session stale flags belong in band N, beside the way compare.
set in_band [dict create N 0 middle 0 S 0 other 0]
foreach inst [$block getInsts] {
  if {![string match {u_track_core.u_range_store.stale\[*} [string map {\\ ""} [$inst getName]]]} continue
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set where other
  dict for {band span} $spans {
    if {$y > [lindex $span 0] && $y < [lindex $span 1]} { set where $band }
  }
  dict incr in_band $where
}
set report [open $reports/${stage}_path_groups.txt a]
puts $report "\nrange store stale flags by band: [join [lmap {band count} $in_band { format "%s %d" $band $count }] {, }]"
close $report
puts "range store stale flags by band: $in_band"

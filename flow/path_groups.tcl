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
set groups [dict create \
  first_beat_to_segment_end [list -from [registers u_track_core.third_*] -to [registers u_track_core.final_*]] \
  session_read_to_tracker [list -from [registers u_track_core.session_rdata*]] \
  a1_to_a2 [list -from [registers {a1_way0* a1_way1*}]]]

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
close $report
puts [exec cat $reports/${stage}_path_groups.txt]

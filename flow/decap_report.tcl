# Decap of the final database against the row area left free by logic and spare cells
source [file dirname [info script]]/session.tcl
read_final
set block [ord::get_db_block]

# Rows under a macro or its halo take no cell, so their area is not free.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set rows 0
set row_area 0.0
set blocked_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr rows
  set height [microns [$box dy]]
  set row_area [expr {$row_area + [microns [$box dx]] * $height}]
  set spans {}
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
    set low [expr {max($x0, [$box xMin])}]
    set high [expr {min($x1, [$box xMax])}]
    if {$low < $high} { lappend spans [list $low $high] }
  }
  set covered 0
  set reach -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    set low [expr {max($low, $reach)}]
    if {$high > $low} { incr covered [expr {$high - $low}] }
    set reach [expr {max($reach, $high)}]
  }
  set blocked_area [expr {$blocked_area + [microns $covered] * $height}]
}
if {!$rows} { error "the database has no rows" }

# Cells by class, and decap by master
set classes {logic spare decap fill other}
foreach class $classes {
  set counts($class) 0
  set areas($class) 0.0
}
set physical [physical_only_masters]
set decap_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match sg13g2_decap_* $name]} {
    set class decap
    dict update decap_masters $name entry {
      if {![info exists entry]} { set entry {0 0.0} }
      set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
    }
  } elseif {[string match sg13g2_fill_* $name]} {
    set class fill
  } elseif {$name in $physical} {
    set class other
  } elseif {[string match spare_* [string map {\\ ""} [$inst getName]]]} {
    set class spare
  } else {
    set class logic
  }
  incr counts($class)
  set areas($class) [expr {$areas($class) + $area}]
}
if {!$counts(decap)} { error "the database holds no decap cell (sg13g2_decap_*)" }
if {!$counts(logic)} { error "the database holds no logic cell" }

# Antenna diodes stay in the free area, as the rule takes off only logic and spare cells.
set free_area [expr {$row_area - $blocked_area - $areas(logic) - $areas(spare)}]
if {$free_area <= 0.0} { error [format "no free row area (%.0f um2)" $free_area] }
set share [expr {$areas(decap) / $free_area}]

set channel [open $reports/decap.txt w]
puts $channel "Decap in 6_final.odb against the row area left free by logic and spare cells\n"
puts $channel [format "%-30s %9s %14s %9s" "" cells "area (um2)" "of free"]
puts $channel [format "%-30s %9d %14.0f" rows $rows $row_area]
puts $channel [format "%-30s %9s %14.0f" "rows under macro halos" "" $blocked_area]
puts $channel [format "%-30s %9d %14.0f" "logic cells" $counts(logic) $areas(logic)]
puts $channel [format "%-30s %9d %14.0f" "spare cells" $counts(spare) $areas(spare)]
puts $channel [format "%-30s %9s %14.0f %8.2f%%" "free row area" "" $free_area 100.0]
puts $channel [format "%-30s %9d %14.0f %8.2f%%" decap $counts(decap) $areas(decap) [expr {100 * $share}]]
foreach name [lsort [dict keys $decap_masters]] {
  lassign [dict get $decap_masters $name] count area
  puts $channel [format "%-30s %9d %14.0f %8.2f%%" "  $name" $count $area [expr {100 * $area / $free_area}]]
}
puts $channel [format "%-30s %9d %14.0f %8.2f%%" fill $counts(fill) $areas(fill) [expr {100 * $areas(fill) / $free_area}]]
puts $channel [format "%-30s %9d %14.0f %8.2f%%" "antenna diodes" $counts(other) $areas(other) [expr {100 * $areas(other) / $free_area}]]
puts $channel ""
puts $channel [format "Decap fills %.2f%% of the free row area (%.3f mm2), against a minimum of %.0f%%, so it %s." \
  [expr {100 * $share}] [expr {$areas(decap) / 1e6}] [expr {100 * $decap_share_min}] \
  [expr {$share >= $decap_share_min ? "meets it" : "falls short"}]]
close $channel
puts [read [open $reports/decap.txt]]

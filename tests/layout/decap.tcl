# Decap share of the row area left free by logic and spare cells
source [file dirname [info script]]/layout.tcl

set decap_share_min 0.70

run_check decap {
  set block [open_layout]
  set totals [class_totals $block]

  # Row area, less any stretch of a row that lies under a macro or its halo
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
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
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
    set blocked_area [expr {$blocked_area + [microns $covered] * [microns [$box dy]]}]
  }
  if {!$rows} { error "the database has no rows" }

  set logic_area [lindex [dict get $totals logic] 1]
  set spare_area [lindex [dict get $totals spare] 1]
  lassign [dict get $totals decap] decap_cells decap_area

  # Taps and antenna diodes stay in the free area, because the rule takes off only logic and
  # spare cells. That errs on the side of more decap.
  set free_area [expr {$row_area - $blocked_area - $logic_area - $spare_area}]
  if {$free_area <= 0.0} { error [format "no free row area (%.0f um2)" $free_area] }

  puts [format "%-28s %9s %14s %9s" item cells "area (um2)" "of free"]
  table_row "rows" [group_digits $rows] [group_digits $row_area]
  table_row "rows under macro halos" "" [group_digits $blocked_area]
  foreach {class label} {logic "logic cells" spare "spare cells"} {
    lassign [dict get $totals $class] count area
    table_row $label [group_digits $count] [group_digits $area]
  }
  table_row "free row area" "" [group_digits $free_area] 100.00%
  foreach {class label} {decap decap fill fill tap "taps and antenna diodes"} {
    lassign [dict get $totals $class] count area
    table_row $label [group_digits $count] [group_digits $area] [format %.2f%% [expr {100.0 * $area / $free_area}]]
  }

  set share [expr {$decap_area / $free_area}]
  verdict [expr {$share >= $decap_share_min}] share \
    [format "decap fills %.2f%% of the free row area, at least %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $decap_share_min}]]
  set summary [format "%.2f%% of the free row area, %s um2 of decap" [expr {100.0 * $share}] [group_digits $decap_area]]
}

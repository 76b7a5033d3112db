# Spare groups: their share of the logic cell area and their reach over the logic cells and rows
source [file dirname [info script]]/layout.tcl

set spare_share_min 0.01
set spare_distance_max 150.0
set spare_gates_min 3
set bin_size 50.0
set row_grid 10.0

# Distance to the nearest group centre. The core is cut into bins, and a bin keeps only the groups
# that can be nearest to some point in it, which are those no farther from the bin than the
# smallest distance at which one group covers all of it.
proc nearest_group {centres x y} {
  global bin_size bins
  set column [expr {int(floor($x / $bin_size))}]
  set row [expr {int(floor($y / $bin_size))}]
  if {![info exists bins($column,$row)]} {
    set x0 [expr {$column * $bin_size}]
    set y0 [expr {$row * $bin_size}]
    set x1 [expr {$x0 + $bin_size}]
    set y1 [expr {$y0 + $bin_size}]
    set bound Inf
    set reach {}
    foreach centre $centres {
      lassign $centre group cx cy
      set near [expr {hypot(max($x0 - $cx, 0.0, $cx - $x1), max($y0 - $cy, 0.0, $cy - $y1))}]
      set far [expr {hypot(max(abs($cx - $x0), abs($cx - $x1)), max(abs($cy - $y0), abs($cy - $y1)))}]
      set bound [expr {min($bound, $far)}]
      lappend reach $near $centre
    }
    set bins($column,$row) {}
    foreach {near centre} $reach {
      if {$near <= $bound} { lappend bins($column,$row) $centre }
    }
  }
  set nearest Inf
  set nearest_group ""
  foreach centre $bins($column,$row) {
    lassign $centre group cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  return [list $nearest $nearest_group]
}

run_check spares {
  set block [open_layout]
  set totals [class_totals $block]

  # groups by name, spare_<group>_<cell>
  set groups [dict create]
  set places [dict create]
  set unnamed {}
  set gate_cells {}
  foreach inst [$block getInsts] {
    if {[instance_class $inst] ne "spare"} continue
    if {![regexp {^spare_([A-Za-z0-9]+)_} [$inst getName] -> group]} {
      lappend unnamed [$inst getName]
      continue
    }
    if {![dict exists $groups $group]} { dict set groups $group {members 0 x 0.0 y 0.0 flops 0 gates 0} }
    set box [$inst getBBox]
    set cx [expr {[microns [$box xMin]] / 2.0 + [microns [$box xMax]] / 2.0}]
    set cy [expr {[microns [$box yMin]] / 2.0 + [microns [$box yMax]] / 2.0}]
    dict lappend places $group $cx $cy
    dict with groups $group {
      incr members
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      dict with groups $group { incr flops }
    } elseif {![string match sg13g2_tie* $master] && ![[$inst getMaster] isSequential]} {
      dict with groups $group { incr gates }
      lappend gate_cells $inst
    }
  }
  verdict [expr {![llength $unnamed]}] names \
    "[llength $unnamed] spare cells outside the spare_<group>_<cell> pattern[first_few $unnamed]"

  set centres {}
  set incomplete {}
  dict for {group fields} $groups {
    dict with fields {
      lappend centres [list $group [expr {$x / $members}] [expr {$y / $members}]]
      if {!$flops || $gates < $spare_gates_min} { lappend incomplete "$group ($flops flops, $gates gates)" }
    }
  }
  verdict [expr {[dict size $groups] && ![llength $incomplete]}] groups \
    "[dict size $groups] groups, [llength $incomplete] short of a scan flop and $spare_gates_min gates[first_few $incomplete]"

  # Distances are taken to a group's centre, so a scattered group would look closer than its
  # cells are. The spread is reported for that reason.
  set spread 0.0
  set widest ""
  foreach centre $centres {
    lassign $centre group x y
    foreach {cx cy} [dict get $places $group] {
      if {hypot($cx - $x, $cy - $y) > $spread} {
        set spread [expr {hypot($cx - $x, $cy - $y)}]
        set widest $group
      }
    }
  }
  if {$widest ne ""} {
    puts [format "%-4s %-10s %s" note spread [format "the farthest spare cell is %.1f um from its group centre, in group %s" $spread $widest]]
  }

  # A gate input counts as tied off on a supply net or on a net that a tie cell drives.
  set inputs 0
  set loose {}
  foreach inst $gate_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      incr inputs
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        if {[$net getSigType] in {POWER GROUND}} { set tied 1 }
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
        }
      }
      if {!$tied} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  verdict [expr {$inputs && ![llength $loose]}] tie_off "$inputs gate inputs, [llength $loose] not tied off[first_few $loose]"

  lassign [dict get $totals logic] logic_cells logic_area
  lassign [dict get $totals spare] spare_cells spare_area
  set share [expr {$logic_area > 0.0 ? $spare_area / $logic_area : 0.0}]
  verdict [expr {$share >= $spare_share_min}] area [format "%s um2 of spares in %s cells, %.2f%% of %s um2 of logic, at least %.2f%%" \
    [group_digits $spare_area] [group_digits $spare_cells] [expr {100.0 * $share}] [group_digits $logic_area] [expr {100.0 * $spare_share_min}]]

  # Distance from every logic cell and from every sampled row point to the nearest group centre
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_x1 [microns [$core xMax]]
  set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set worst {-1.0 "" "" 0 0}
  set beyond 0
  foreach inst [$block getInsts] {
    if {[instance_class $inst] ne "logic"} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) * $scale / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) * $scale / 2.0}]
    lassign [nearest_group $centres $cx $cy] nearest nearest_group
    if {$nearest > $spare_distance_max} { incr beyond }
    if {$nearest > [lindex $worst 0]} { set worst [list $nearest [$inst getName] $nearest_group $cx $cy] }
  }
  lassign $worst distance cell group cx cy
  if {![llength $centres] || $distance < 0.0} {
    verdict 0 distance "no spare group or no logic cell to measure between"
  } else {
    verdict [expr {$distance <= $spare_distance_max}] distance \
      [format "%s of %s logic cells beyond %.0f um, farthest %s at (%.1f, %.1f) is %.1f um from group %s" \
      [group_digits $beyond] [group_digits $logic_cells] $spare_distance_max $cell $cx $cy $distance $group]
  }

  # Row points are taken along the lower and upper edge of every row, on a grid from the core
  # origin and at both ends.
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [list [microns [$box yMin]] [microns [$box yMax]]] [microns [$box xMin]] [microns [$box xMax]]
  }
  set grid_xs {}
  for {set step 0} {$core_x0 + $step * $row_grid < $core_x1} {incr step} { lappend grid_xs [expr {$core_x0 + $step * $row_grid}] }
  lappend grid_xs $core_x1
  set points 0
  set point_worst {-1.0 "" 0 0}
  set point_beyond 0
  dict for {span spans} $rows {
    foreach y $span {
      set xs {}
      foreach {x0 x1} $spans {
        lappend xs $x0 $x1
        foreach x $grid_xs {
          if {$x > $x0 && $x < $x1} { lappend xs $x }
        }
      }
      foreach x [lsort -real -unique $xs] {
        incr points
        lassign [nearest_group $centres $x $y] nearest nearest_group
        if {$nearest > $spare_distance_max} { incr point_beyond }
        if {$nearest > [lindex $point_worst 0]} { set point_worst [list $nearest $nearest_group $x $y] }
      }
    }
  }
  lassign $point_worst point_distance point_group px py
  if {![llength $centres] || $point_distance < 0.0} {
    verdict 0 rows "no spare group or no row point to measure between"
  } else {
    verdict [expr {$point_distance <= $spare_distance_max}] rows \
      [format "%s of %s row points (row edges every %.0f um) beyond %.0f um, farthest (%.1f, %.1f) is %.1f um from group %s" \
      [group_digits $point_beyond] [group_digits $points] $row_grid $spare_distance_max $px $py $point_distance $point_group]
  }

  set summary [format "%d groups, %.2f%% of the logic area" [dict size $groups] [expr {100.0 * $share}]]
  if {$distance >= 0.0 && $distance < Inf} { append summary [format ", farthest cell %.1f um" $distance] }
  if {$point_distance >= 0.0 && $point_distance < Inf} { append summary [format ", farthest row point %.1f um" $point_distance] }
}

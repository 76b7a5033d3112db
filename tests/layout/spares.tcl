# Spare groups: their share of the logic cell area and their reach over the logic cells
source [file dirname [info script]]/layout.tcl

set spare_share_min 0.01
set spare_distance_max 150.0
set spare_gates_min 3
set bin_size 50.0

proc bin_candidates {centres x0 y0 size} {
  set x1 [expr {$x0 + $size}]
  set y1 [expr {$y0 + $size}]
  set bound Inf
  set reach {}
  foreach centre $centres {
    lassign $centre group x y
    set near [expr {hypot(max($x0 - $x, 0.0, $x - $x1), max($y0 - $y, 0.0, $y - $y1))}]
    set far [expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}]
    set bound [expr {min($bound, $far)}]
    lappend reach $near $centre
  }
  set candidates {}
  foreach {near centre} $reach {
    if {$near <= $bound} { lappend candidates $centre }
  }
  return $candidates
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

  # Distance from every logic cell to the nearest group centre. The core is cut into bins, and
  # a bin keeps only the groups that can be nearest to some point in it, which are those no
  # farther from the bin than the smallest distance at which one group covers all of it.
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set columns [expr {int(ceil([microns [$core dx]] / $bin_size))}]
  set bin_rows [expr {int(ceil([microns [$core dy]] / $bin_size))}]
  set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set worst {-1.0 "" "" 0 0}
  set beyond 0
  foreach inst [$block getInsts] {
    if {[instance_class $inst] ne "logic"} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) * $scale / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) * $scale / 2.0}]
    set column [expr {min(max(int(($cx - $core_x0) / $bin_size), 0), $columns - 1)}]
    set row [expr {min(max(int(($cy - $core_y0) / $bin_size), 0), $bin_rows - 1)}]
    if {![info exists bins($column,$row)]} {
      set bins($column,$row) [bin_candidates $centres [expr {$core_x0 + $column * $bin_size}] [expr {$core_y0 + $row * $bin_size}] $bin_size]
    }
    set nearest Inf
    set nearest_group ""
    foreach centre $bins($column,$row) {
      lassign $centre group x y
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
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

  set summary [format "%d groups, %.2f%% of the logic area" [dict size $groups] [expr {100.0 * $share}]]
  if {$distance >= 0.0 && $distance < Inf} { append summary [format ", farthest cell %.1f um" $distance] }
}

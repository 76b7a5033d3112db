# Spare groups for metal-only changes
source [file dirname [info script]]/setup.tcl
# The bad-input test brings settings of its own.
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
load_stage 3_4_detail.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Distance from each point to the nearest site, with the index of that site. Points are binned,
# and a bin keeps only the sites that can be nearest to some point in it.
proc nearest_sites {points sites bin} {
  set candidates [dict create]
  set result {}
  foreach {x y} $points {
    set key [expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]
    if {![dict exists $candidates $key]} {
      lassign [split $key ,] column row
      set x0 [expr {$column * $bin}]
      set y0 [expr {$row * $bin}]
      set x1 [expr {$x0 + $bin}]
      set y1 [expr {$y0 + $bin}]
      set bound Inf
      set reach {}
      set index 0
      foreach {sx sy} $sites {
        set near [expr {hypot(max($x0 - $sx, 0.0, $sx - $x1), max($y0 - $sy, 0.0, $sy - $y1))}]
        set bound [expr {min($bound, hypot(max(abs($sx - $x0), abs($sx - $x1)), max(abs($sy - $y0), abs($sy - $y1))))}]
        lappend reach $near $index $sx $sy
        incr index
      }
      set kept {}
      foreach {near index sx sy} $reach {
        if {$near <= $bound} { lappend kept $index $sx $sy }
      }
      dict set candidates $key $kept
    }
    set nearest Inf
    set nearest_index -1
    foreach {index sx sy} [dict get $candidates $key] {
      set distance [expr {hypot($x - $sx, $y - $sy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_index $index
      }
    }
    lappend result $nearest $nearest_index
  }
  return $result
}

proc farthest {distances} {
  set worst -1.0
  set worst_index -1
  set index 0
  foreach {distance site} $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  return [list $worst $worst_index]
}

# Interval lists {low high ...} in microns
proc cut_intervals {intervals low high} {
  set result {}
  foreach {a b} $intervals {
    if {$high <= $a || $low >= $b} {
      lappend result $a $b
      continue
    }
    if {$low > $a} { lappend result $a $low }
    if {$high < $b} { lappend result $high $b }
  }
  return $result
}

proc common_intervals {first second} {
  set result {}
  foreach {a b} $first {
    foreach {c d} $second {
      set low [expr {max($a, $c)}]
      set high [expr {min($b, $d)}]
      if {$high > $low} { lappend result $low $high }
    }
  }
  return $result
}

# logic cell area
set logic_area 0.0
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set logic_area [expr {$logic_area + [master_area $master]}]
  set box [$inst getBBox]
  lappend cell_points [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group contents. Flops go in the middle row of a group, tie cells in the row above and gates in the
# row below, so the footprint is three rows high and as wide as its widest row.
set group_cells [concat $spare_group {tiehi sg13g2_tiehi tielo sg13g2_tielo}]
set group_area 0.0
set row_widths {0.0 0.0 0.0}
foreach {role master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no spare master $master_name" }
  set group_area [expr {$group_area + [master_area $master]}]
  set level [expr {[$master isSequential] ? 1 : ([string match sg13g2_tie* $master_name] ? 2 : 0)}]
  lset row_widths $level [expr {[lindex $row_widths $level] + [microns [$master getWidth]]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]
set area_groups [expr {int(ceil($spare_area_share * $spare_area_growth * $logic_area / $group_area))}]

# Row space
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set row_space [dict create]
set row_orient [dict create]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [microns [$box yMin]]
  dict lappend row_space $y [microns [$box xMin]] [microns [$box xMax]]
  dict set row_orient [format %.3f $y] [$row getOrient]
}
set row_ys [lsort -real [dict keys $row_space]]

# Macros, their halos and the placement blockages keep groups out.
set obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lappend obstructions [microns [expr {[$box xMin] - [lindex $margins 0]}]] [microns [expr {[$box yMin] - [lindex $margins 1]}]] \
    [microns [expr {[$box xMax] + [lindex $margins 2]}]] [microns [expr {[$box yMax] + [lindex $margins 3]}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstructions [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Places for a group centre. A group needs three rows on top of each other, clear of every
# obstruction over its whole width.
set free_rows [dict create]
foreach y $row_ys {
  set intervals [dict get $row_space $y]
  foreach {x0 y0 x1 y1} $obstructions {
    if {$y1 > $y && $y0 < $y + $row_height} { set intervals [cut_intervals $intervals $x0 $x1] }
  }
  dict set free_rows [format %.3f $y] $intervals
}
set places {}
foreach y $row_ys {
  set below [format %.3f [expr {$y - $row_height}]]
  set above [format %.3f [expr {$y + $row_height}]]
  if {![dict exists $free_rows $below] || ![dict exists $free_rows $above]} continue
  set intervals [common_intervals [dict get $free_rows [format %.3f $y]] [dict get $free_rows $below]]
  set intervals [common_intervals $intervals [dict get $free_rows $above]]
  foreach {low high} $intervals {
    set low [expr {$low + $group_width / 2.0}]
    set high [expr {$high - $group_width / 2.0}]
    if {$high >= $low} { lappend places [expr {$y + $row_height / 2.0}] $low $high }
  }
}
if {![llength $places]} { error "no three stacked rows of [format %.1f $group_width] um free for a spare group" }

proc nearest_place {x y} {
  global places
  set best Inf
  foreach {centre_y low high} $places {
    set px [expr {min(max($x, $low), $high)}]
    set distance [expr {hypot($px - $x, $centre_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set found [list $px $centre_y]
    }
  }
  return $found
}

# Row points: a grid over the core, kept where it falls in a row, and the ends of every row.
set grid $spare_grid
set grid_xs {}
for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + $grid}]} { lappend grid_xs $x }
lappend grid_xs $core_x1
set row_points {}
foreach y $row_ys {
  set intervals [dict get $row_space $y]
  foreach {low high} $intervals {
    lappend row_points $low $y $high $y $low [expr {$y + $row_height}] $high [expr {$y + $row_height}]
  }
  set first [expr {int(ceil(($y - $core_y0) / $grid - 1e-9))}]
  for {set line $first} {$core_y0 + $line * $grid <= $y + $row_height} {incr line} {
    set grid_y [expr {$core_y0 + $line * $grid}]
    foreach x $grid_xs {
      foreach {low high} $intervals {
        if {$x >= $low && $x <= $high} {
          lappend row_points $x $grid_y
          break
        }
      }
    }
  }
}

# Staggered lattice. With a reach R, rows of sites 1.5 R apart, each sqrt(3) R apart along the
# row and shifted by half of that from the row below, leave no point farther than R. The lattice
# is tried at a few shifts along the rows, and the one that needs the fewest sites is kept.
set reach [expr {$spare_reach - $spare_reach_margin}]
set pitch_x [expr {sqrt(3.0) * $reach}]
set pitch_y [expr {1.5 * $reach}]
set core_height [expr {$core_y1 - $core_y0}]
set lattice_rows [expr {$core_height > $reach ? int(ceil(($core_height - $reach) / $pitch_y - 1e-9)) + 1 : 1}]
set lattice {}
foreach shift {0.0 0.125 0.25 0.375 0.5 0.625 0.75 0.875} {
  set sites {}
  for {set row 0} {$row < $lattice_rows} {incr row} {
    set y [expr {$core_y0 + $core_height / 2.0 + ($row - ($lattice_rows - 1) / 2.0) * $pitch_y}]
    set start [expr {$core_x0 + ($shift + ($row % 2) / 2.0) * $pitch_x}]
    set first [expr {int(floor(($core_x0 - $pitch_x / 2.0 - $start) / $pitch_x))}]
    for {set column $first} {1} {incr column} {
      set x [expr {$start + $column * $pitch_x}]
      if {$x - $pitch_x / 2.0 >= $core_x1} break
      if {$x + $pitch_x / 2.0 <= $core_x0} continue
      lappend sites [expr {min(max($x, $core_x0), $core_x1)}] [expr {min(max($y, $core_y0), $core_y1)}]
    }
  }
  if {![llength $lattice] || [llength $sites] < [llength $lattice]} { set lattice $sites }
}
set lattice_sites [expr {[llength $lattice] / 2}]

# A site that is the nearest to no row point within reach is dropped, and the rest move to the
# nearest free place.
set distances [nearest_sites $row_points $lattice 50.0]
set needed [dict create]
foreach {distance index} $distances {
  if {$distance <= $reach} { dict set needed $index 1 }
}
set sites {}
set index 0
foreach {x y} $lattice {
  if {[dict exists $needed $index]} { lappend sites {*}[nearest_place $x $y] }
  incr index
}
set kept_sites [expr {[llength $sites] / 2}]

# Row points that the moved sites leave out of reach get sites of their own. The next site goes
# to the middle of the points out of reach near the farthest one, which stays within reach of it.
set distances [nearest_sites $row_points $sites 50.0]
set added_reach 0
set added_share 0
while {1} {
  lassign [farthest $distances] worst worst_index
  if {$worst <= $reach && [llength $sites] / 2 >= $area_groups} break
  set fx [lindex $row_points [expr {2 * $worst_index}]]
  set fy [lindex $row_points [expr {2 * $worst_index + 1}]]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach {x y} $row_points {distance owner} $distances {
    if {$distance > $reach && hypot($x - $fx, $y - $fy) <= $reach} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lassign [nearest_place $fx $fy] sx sy
  if {$count} {
    lassign [nearest_place [expr {$sum_x / $count}] [expr {$sum_y / $count}]] middle_x middle_y
    if {hypot($middle_x - $fx, $middle_y - $fy) <= $reach} {
      set sx $middle_x
      set sy $middle_y
    }
  }
  if {$worst > $reach && hypot($sx - $fx, $sy - $fy) > $reach} {
    error [format "no free place for a spare group within %.1f um of the row point (%.1f, %.1f)" $reach $fx $fy]
  }
  lappend sites $sx $sy
  set site_index [expr {[llength $sites] / 2 - 1}]
  set updated {}
  foreach {x y} $row_points {distance owner} $distances {
    if {abs($x - $sx) <= $worst && abs($y - $sy) <= $worst} {
      set new [expr {hypot($x - $sx, $y - $sy)}]
      if {$new < $distance} {
        lappend updated $new $site_index
        continue
      }
    }
    lappend updated $distance $owner
  }
  set distances $updated
  if {$worst > $reach} { incr added_reach } else { incr added_share }
}
set groups [expr {[llength $sites] / 2}]

# The core clock's own net, behind the clock mux, so that the spare flops join the core tree.
set mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set clock_net [[$mux findITerm X] getNet]

# Groups. Gate inputs are tied high and flop inputs low, so that each tie cell keeps within the fanout
# limit, and the reset is held released. The flops stay free of dont_touch, since the tree builder
# must buffer their clock pins.
set protected_cells {}
set index 0
foreach {site_x site_y} $sites {
  set prefix spare_$index
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set middle_y [expr {$site_y - $row_height / 2.0}]
  set left [expr {$site_x - $group_width / 2.0}]
  set next_x [list $left $left $left]
  foreach {role master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    set level [expr {[$master isSequential] ? 1 : ([string match sg13g2_tie* $master_name] ? 2 : 0)}]
    set row_y [format %.3f [expr {$middle_y + ($level - 1) * $row_height}]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$inst findITerm [$mterm getName]]
      switch -glob [$mterm getIoType],[$mterm getName] {
        OUTPUT,L_HI { $pin connect $high_net }
        OUTPUT,L_LO { $pin connect $low_net }
        OUTPUT,* - INOUT,* { }
        *,CLK { $pin connect $clock_net }
        *,RESET_B { $pin connect $high_net }
        *,D - *,SCD - *,SCE { $pin connect $low_net }
        default { $pin connect $high_net }
      }
    }
    set x [lindex $next_x $level]
    $inst setOrient [dict get $row_orient $row_y]
    $inst setLocation [dbu [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]] [dbu $row_y]
    $inst setPlacementStatus PLACED
    lset next_x $level [expr {$x + [microns [$master getWidth]]}]
    if {![$master isSequential]} { lappend protected_cells [$inst getName] }
  }
  incr index
}

detailed_placement
check_placement -verbose
global_connect

foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Global connections skip dont_touch cells, so the spares are protected only once connected.
set_dont_touch [get_nets {spare_*_high spare_*_low}]
set_dont_touch [get_cells $protected_cells]

# Reach after legalizing, from each cell and each row point to the nearest group's middle
set sum_x [dict create]
set sum_y [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  dict incr sum_x $index [expr {([$box xMin] + [$box xMax]) / 2}]
  dict incr sum_y $index [expr {([$box yMin] + [$box yMax]) / 2}]
  dict incr members $index
}
set centres {}
dict for {index size} $members {
  lappend centres [microns [expr {double([dict get $sum_x $index]) / $size}]] [microns [expr {double([dict get $sum_y $index]) / $size}]]
}
lassign [farthest [nearest_sites $cell_points $centres 50.0]] worst_cell cell_index
lassign [farthest [nearest_sites $row_points $centres 50.0]] worst_point point_index

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}] }
}
set report [open $reports/4_spares.txt w]
puts $report [format "logic cell area: %.0f um2" $logic_area]
puts $report [format "lattice: %d sites at %.1f x %.1f um for a reach of %.1f um, %d with row space in reach" \
  $lattice_sites $pitch_x $pitch_y $reach $kept_sites]
puts $report [format "spare groups: %d (%d on the lattice, %d added for reach, %d added for the area share), %.1f um2 each" \
  $groups $kept_sites $added_reach $added_share $group_area]
puts $report [format "groups for the area share: %d, %.1f%% of the logic cell area grown by %.2f" \
  $area_groups [expr {100.0 * $spare_area_share}] $spare_area_growth]
puts $report [format "spare cell area: %.0f um2, %.2f%% of the logic cell area" $spare_area [expr {100.0 * $spare_area / $logic_area}]]
puts $report [format "row points: %d on a %.1f um grid and at the row ends" [expr {[llength $row_points] / 2}] $grid]
puts $report [format "farthest cell from a group: %.1f um at (%.1f, %.1f)" $worst_cell \
  [lindex $cell_points [expr {2 * $cell_index}]] [lindex $cell_points [expr {2 * $cell_index + 1}]]]
puts $report [format "farthest row point from a group: %.1f um at (%.1f, %.1f)" $worst_point \
  [lindex $row_points [expr {2 * $point_index}]] [lindex $row_points [expr {2 * $point_index + 1}]]]
close $report
puts [exec cat $reports/4_spares.txt]

if {$worst_cell > $spare_reach} { error "a cell is [format %.1f $worst_cell] um from the nearest spare group" }
if {$worst_point > $spare_reach} { error "a row point is [format %.1f $worst_point] um from the nearest spare group" }
save_stage 4_1_spares.odb

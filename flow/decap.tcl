# Decap in the row gaps

# Each gap takes the mix of wide and narrow decap cells that covers most of it, and the one to
# three sites left go to filler cells after routing. The tool's filler placement stops on a gap
# that its cells can't fill exactly, so the gaps are filled here. Returns the count placed.
proc insert_decap {prefix} {
  global decap_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [lmap name $decap_cells { $db findMaster $name }] wide narrow
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set wide_sites [expr {[$wide getWidth] / $site_width}]
  set narrow_sites [expr {[$narrow getWidth] / $site_width}]

  set occupied {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_start [$box xMin]
    set row_end [$box xMax]
    set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
    set x $row_start
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $row_end $row_end]]] {
      lassign $span start end
      if {$end <= $row_start || $start > $row_end} continue
      set sites [expr {(min($start, $row_end) - $x) / $site_width}]
      set best {0 0 0}
      for {set narrow_count 0} {$narrow_count < $wide_sites && $narrow_count * $narrow_sites <= $sites} {incr narrow_count} {
        set wide_count [expr {($sites - $narrow_count * $narrow_sites) / $wide_sites}]
        set covered [expr {$wide_count * $wide_sites + $narrow_count * $narrow_sites}]
        if {$covered > [lindex $best 0]} { set best [list $covered $wide_count $narrow_count] }
      }
      lassign $best covered wide_count narrow_count
      foreach master [concat [lrepeat $wide_count $wide] [lrepeat $narrow_count $narrow]] {
        set inst [odb::dbInst_create $block $master $prefix$count]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        incr count
      }
      set x [expr {max($x, $end)}]
    }
  }
  return $count
}

# {row area, area of cells other than decap, decap area} in um2
proc decap_areas {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set cell_area 0.0
  set decap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_decap* [$master getName]]} {
      set decap_area [expr {$decap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $row_area $cell_area $decap_area]
}

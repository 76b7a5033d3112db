# Procedures shared by the marker ECO's physical stages

proc phase {label} {
  global phase_mark
  set now [clock milliseconds]
  if {![info exists phase_mark]} { set phase_mark $now }
  puts [format "phase %-36s %8.1f s" $label [expr {($now - $phase_mark) / 1000.0}]]
  set phase_mark $now
}

# Release 1.0's cells {master x y orient status} and net pins, as base.tcl wrote them
proc read_base {} {
  global out base_cells base_nets
  set base_cells [dict create]
  set base_nets [dict create]
  foreach {file kind} [list $out/base_cells.txt cells $out/base_nets.txt nets] {
    if {![file isfile $file] || [file size $file] == 0} { error "missing or empty base snapshot $file" }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {$kind eq "cells"} {
        dict set base_cells [lindex $line 0] [lrange $line 1 end]
      } else {
        dict set base_nets [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $channel
  }
}

proc is_physical {master_name} {
  return [expr {[string match sg13g2_decap* $master_name] || [string match sg13g2_fill* $master_name]}]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { iterm_name $iterm }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

proc signal_nets {} {
  return [lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set net
  }]
}

# Changes against release 1.0: {added removed resized moved}, lists of names. Decap and filler
# cells are counted apart by the callers.
proc base_changes {} {
  global base_cells
  set block [ord::get_db_block]
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_cells $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $base_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {[list $x $y] ne [$inst getLocation]} { lappend moved $name }
  }
  set removed [lmap name [dict keys $base_cells] { if {[dict exists $present $name]} continue; set name }]
  return [list $added $removed $resized $moved]
}

# Runs of decap and filler cells between the other cells of each row, {y x_low x_high insts},
# binned by their middle on a square grid (um).
proc physical_runs {bin_size} {
  set block [ord::get_db_block]
  set bin [dbu $bin_size]
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst [is_physical [[$inst getMaster] getName]]]
  }
  set runs [dict create]
  dict for {y cells} $by_row {
    set run {}
    foreach cell [concat [lsort -integer -index 0 $cells] {{0 0 {} 0}}] {
      lassign $cell low high inst physical
      if {$physical && [llength $run] && $low == [lindex $run 1]} {
        lset run 1 $high
        lset run 2 [concat [lindex $run 2] [list $inst]]
        continue
      }
      if {[llength $run]} {
        lassign $run run_low run_high
        set key [list [expr {($run_low + $run_high) / 2 / $bin}] [expr {$y / $bin}]]
        dict lappend runs $key [list $y {*}$run]
        set run {}
      }
      if {$physical} { set run [list $low $high [list $inst]] }
    }
  }
  return $runs
}

# Decap and filler cells come out only where cells need room. The needs {x y area width} (dbu) are
# grouped in squares of the bin size, and each group takes a stretch of the runs nearest to its
# middle, whole cells around the point of each run nearest to the middle, until the stretches give
# the factor times its area and one of them is as wide as its widest cell, or the search reaches its
# end. The legalizer then looks further on its own. Returns the names taken out.
proc make_room {needs factor {bin_size 10.0}} {
  set runs [physical_runs $bin_size]
  set bin [dbu $bin_size]
  set groups [dict create]
  foreach need $needs {
    lassign $need x y
    dict lappend groups [list [expr {int($x) / $bin}] [expr {int($y) / $bin}]] $need
  }
  set taken [dict create]
  set removed {}
  set short 0
  dict for {key members} $groups {
    set area 0.0
    set widest 0
    set sum_x 0.0
    set sum_y 0.0
    foreach need $members {
      lassign $need x y need_area width
      set area [expr {$area + $need_area}]
      set widest [expr {max($widest, $width)}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / [llength $members]}]
    set middle_y [expr {$sum_y / [llength $members]}]
    lassign $key bin_x bin_y
    set freed 0.0
    set wide 0
    for {set ring 0} {$ring <= 40 && ($freed < $factor * $area || !$wide)} {incr ring} {
      set candidates {}
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} continue
          set near [list [expr {$bin_x + $dx}] [expr {$bin_y + $dy}]]
          if {![dict exists $runs $near]} continue
          foreach run [dict get $runs $near] {
            lassign $run y low high cells
            if {[dict exists $taken [lindex $cells 0]]} continue
            set distance [expr {abs(min(max($middle_x, $low), $high) - $middle_x) + abs($y - $middle_y)}]
            lappend candidates [list $distance $run]
          }
        }
      }
      foreach candidate [lsort -real -index 0 $candidates] {
        if {$freed >= $factor * $area && $wide} break
        lassign [lindex $candidate 1] y low high cells
        dict set taken [lindex $cells 0] 1
        set height [[[lindex $cells 0] getMaster] getHeight]
        set stretch [expr {min($high - $low, max($wide ? 0 : $widest, ($factor * $area - $freed) / $height))}]
        set centre [expr {min(max($middle_x, $low + $stretch / 2.0), $high - $stretch / 2.0)}]
        set from [expr {$centre - $stretch / 2.0}]
        set to [expr {$centre + $stretch / 2.0}]
        set first ""
        set last ""
        foreach inst $cells {
          set box [$inst getBBox]
          if {[$box xMax] <= $from || [$box xMin] >= $to} continue
          if {$first eq ""} { set first [$box xMin] }
          set last [$box xMax]
          lappend removed [$inst getName]
          odb::dbInst_destroy $inst
        }
        if {$first eq ""} continue
        set freed [expr {$freed + double($last - $first) * $height}]
        if {$last - $first >= $widest} { set wide 1 }
      }
    }
    if {$freed < $factor * $area || !$wide} { incr short }
  }
  if {$short} { puts "make_room: $short of [dict size $groups] groups found less room than $factor times their area within [expr {40 * $bin_size}] um" }
  return $removed
}

proc cell_needs {insts} {
  return [lmap inst $insts {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] \
      [expr {double([$master getWidth]) * [$master getHeight]}] [$master getWidth]
  }]
}

# The given cells are legalized among locked neighbours, and every other cell keeps its place.
proc place_only {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
    if {![$inst isPlaced]} { $inst setPlacementStatus PLACED }
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  set failed [catch detailed_placement message]
  foreach inst $held { $inst setPlacementStatus PLACED }
  if {$failed} { error $message }
  check_placement -verbose
}

# Decap and filler cells under each cell's place, in the row nearest to it, with the pad (um) on
# either side, come out. Returns the names taken out.
proc room_under {insts pad} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![is_physical [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set pad [dbu $pad]
  set removed {}
  set gone [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set best [lindex $row_ys 0]
    foreach row_y $row_ys {
      if {abs($row_y - $y) < abs($best - $y)} { set best $row_y }
      if {$row_y > $y} break
    }
    set from [expr {$x - $pad}]
    set to [expr {$x + [[$inst getMaster] getWidth] + $pad}]
    foreach cell [dict get $rows $best] {
      lassign $cell low high other
      if {$high <= $from || $low >= $to || [dict exists $gone $other]} continue
      dict set gone $other 1
      lappend removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  return $removed
}

# Legalizes the cells, taking out more decap and filler around them at each try.
proc place_with_room {insts} {
  set removed {}
  foreach factor {1.5 3.0 6.0} {
    lappend removed {*}[make_room [cell_needs $insts] $factor]
    if {![catch {place_only $insts} message]} { return $removed }
    puts "legalization with room for $factor times the area failed: $message"
  }
  error "the ECO cells could not be legalized"
}

# Cells of release 1.0 keep their places through the repairs: any that a repair moved goes back,
# and a resized one stays where it stands when its new outline covers only decap and filler, which
# then go. One that would cover another cell gets its old master back. Returns {reverted removed}.
proc settle_release_cells {before} {
  global base_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} continue
    lassign [dict get $base_cells $name] master x y orient
    if {[is_physical $master] || [$inst getLocation] eq [list $x $y]} continue
    $inst setLocation $x $y
    $inst setOrient $orient
    incr restored
  }
  if {$restored} { puts "cells of release 1.0 put back in their places: $restored" }

  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst [is_physical [[$inst getMaster] getName]]]
  }
  set core [$block getCoreArea]
  set gone [dict create]
  set reverted {}
  set removed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || ![dict exists $before $name]} continue
    if {[[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} continue
    set box [$inst getBBox]
    set covered {}
    set blocked [expr {[$box xMax] > [$core xMax]}]
    foreach span [dict get $rows [$box yMin]] {
      lassign $span low high other physical
      if {$other eq $inst || [dict exists $gone $other] || $high <= [$box xMin] || $low >= [$box xMax]} continue
      if {$physical} { lappend covered $other } else { set blocked 1 }
    }
    if {$blocked} {
      $inst swapMaster [$db findMaster [lindex [dict get $before $name] 0]]
      lappend reverted $name
      continue
    }
    foreach other $covered {
      dict set gone $other 1
      lappend removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  return [list $reverted $removed]
}

# Detailed route. The router can stop on a pin without an access point (DRT-1231) on a net that
# the ECO did not touch, so the wires of the nets that its message names are taken out and the
# route is run once more.
proc route {drc_report} {
  global route_end_iteration
  set command [list detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1]
  if {![catch $command message]} return
  if {![string match *DRT-1231* $message]} { error $message }
  set block [ord::get_db_block]
  set named {}
  foreach word [regexp -all -inline {[^\s'\"(),]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} { set net [[$inst findITerm $pin_name] getNet] }
    }
    if {$net ne "NULL" && $net ne ""} { dict set named [$net getName] $net }
  }
  if {![dict size $named]} { error $message }
  puts "routed again after DRT-1231 with the wires of [dict size $named] nets taken out: [dict keys $named]"
  dict for {name net} $named {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  eval $command
}

# The diodes need free sites beside the gates of the nets that break a ratio, and every gap of the
# rows is filled, so room for two diodes a gate is made there first.
proc room_for_diodes {antenna_report} {
  global antenna_diode
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $antenna_diode]
  set channel [open $antenna_report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {line name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  if {![dict size $nets]} { error "no net named in $antenna_report" }
  set needs {}
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend needs [list $x $y [expr {2.0 * [$diode getWidth] * [$diode getHeight]}] [$diode getWidth]]
    }
  }
  set removed [make_room $needs 1.0]
  puts "room for diodes on [dict size $nets] nets: [llength $removed] decap and filler cells taken out"
  lappend ::antenna_room {*}$removed
}

# Detailed route of the nets whose wires were taken out, then diodes and routing again until
# check_antennas reads 0. Returns {antenna rounds, router violations, antenna nets, unrouted nets}.
proc route_changed {stage} {
  global reports route_threads threads antenna_diode antenna_iterations antenna_margin antenna_route_rounds
  set_thread_count $route_threads
  route $reports/${stage}_drc.rpt
  phase "detailed route"
  set round 0
  while {[check_antennas -report_file $reports/${stage}_antennas_$round.txt] && $round < $antenna_route_rounds} {
    incr round
    room_for_diodes $reports/${stage}_antennas_[expr {$round - 1}].txt
    # repair_antennas legalizes its diodes, and every other cell is held meanwhile.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    set failed [catch {repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin} message]
    foreach inst $held { $inst setPlacementStatus PLACED }
    if {$failed} { error $message }
    check_placement -verbose
    insert_decap ${stage}_antenna_decap_${round}_
    global_connect
    route $reports/${stage}_drc.rpt
    phase "antenna round $round"
  }
  set_thread_count $threads
  set violations [exec sh -c "grep -c '^violation type' $reports/${stage}_drc.rpt || true"]
  set antennas [check_antennas -report_file $reports/${stage}_antennas.txt]
  set unrouted 0
  foreach net [signal_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  return [list $round $violations $antennas $unrouted]
}

# Electrical repair around repair_design, for the routed stages

# Instance names, to tell afterwards which cells a repair added
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

# Place of a pin or port in database units
proc term_xy {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

# repair_design put some of its long-wire buffers hundreds of um away from the wire they repeat
# (on runA, 235 of them more than 100 um outside the box of their driver and loads), and the
# router then runs the net out to the buffer and back. Every added buffer that stands further
# outside that box than the tolerance (um) is moved to the nearest point of the box, before
# legalization. Two passes, since moving one buffer of a chain changes the box of the next.
proc pull_in_buffers {before tolerance} {
  set block [ord::get_db_block]
  set moved {}
  foreach pass {1 2} {
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set input [$inst findITerm A]
      set output [$inst findITerm X]
      if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
      set points {}
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend points [term_xy $iterm] }
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend points [term_xy $iterm] }
      }
      foreach bterm [concat [[$input getNet] getBTerms] [[$output getNet] getBTerms]] { lappend points [term_xy $bterm] }
      if {[llength $points] < 2} continue
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
      set inside_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
      if {[microns [expr {abs($x - $inside_x) + abs($y - $inside_y)}]] <= $tolerance} continue
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {$left + $inside_x - $x}] [expr {$bottom + $inside_y - $y}]
      dict set moved [$inst getName] 1
    }
  }
  return [dict size $moved]
}

# insert_buffer stops with a floating-point exception on a single load until the detailed placer
# has run in the session. It runs here on the legal placement with every cell held, so nothing moves.
proc start_placer {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# SRAM inputs allow 0.6 ns of slew at slow, against 2.5 ns on the cells, and repair_design left
# address nets that run to two SRAMs, or from a driver far away, up to 3 ns over it. Their outputs
# allow 64 fF. Each SRAM pin whose net reaches further from it than the reach (um, one for inputs
# and one for outputs) gets a buffer of its own at the pin: an input for the pins of its SRAM on
# that net, an output for all of the net's loads. Nets from tie cells, clock pins and ports are
# left alone. Where a list of pins is given, only those are looked at. Returns the count inserted.
proc buffer_macro_pins {input_reach output_reach cell {pins *}} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
      if {[string match *CLK* [[$iterm getMTerm] getName]] || [llength [$net getBTerms]]} continue
      if {$pins ne "*" && [iterm_name $iterm] ni $pins} continue
      lassign [term_xy $iterm] x y
      set reach [expr {[$iterm isOutputSignal] ? $output_reach : $input_reach}]
      set driver ""
      set far 0
      set own {}
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        } elseif {[$other getInst] eq $inst} {
          lappend own [sta::find_pin [iterm_name $other]]
        } else {
          lappend loads [sta::find_pin [iterm_name $other]]
        }
        lassign [term_xy $other] other_x other_y
        if {[microns [expr {abs($other_x - $x) + abs($other_y - $y)}]] > $reach} { set far 1 }
      }
      if {!$far || $driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      if {[$iterm isOutputSignal]} {
        if {![llength $loads]} continue
        set buffered $loads
      } else {
        if {[$driver getInst] eq $inst} continue
        set buffered $own
      }
      insert_buffer -buffer_cell $cell -load_pins $buffered -location [list [microns $x] [microns $y]] \
        -buffer_name macro_pin -net_name macro_pin_net
      incr count
    }
  }
  return $count
}

# Pins over their slew or capacitance limit at any corner, as report_check_types names them
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# A net whose far loads still break a limit after repair_design is mostly routed wire. The resizer
# times it on the extraction but buffers it on its own estimate, which gives a long routed net about
# half of its capacitance, so it leaves the net as it is. Each such net gets a repeater halfway to
# the centroid of its loads beyond half its reach, driving those loads. Returns the count inserted.
proc repeat_far_loads {violators cell} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $violators {
    set pin [sta::find_pin $name]
    # Reports print register names without the escapes that the netlist gives their brackets.
    if {($pin eq "NULL" || $pin eq "") && [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set pin [sta::find_pin [string map {[ \\[ ] \\]} $inst_name]/$pin_name]
    }
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    dict set nets [$net getName] $net
  }
  set count 0
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [term_xy $driver] driver_x driver_y
    set loads {}
    set reach 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [term_xy $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set reach [expr {max($reach, $distance)}]
      lappend loads [list $iterm $x $y $distance]
    }
    set far [lmap load $loads { if {[lindex $load 3] < $reach / 2} continue; set load }]
    if {![llength $far]} continue
    set x [expr {($driver_x + [tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far]) / 2}]
    set y [expr {($driver_y + [tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]) / 2}]
    insert_buffer -buffer_cell $cell -load_pins [lmap load $far { sta::find_pin [iterm_name [lindex $load 0]] }] \
      -location [list [microns $x] [microns $y]] -buffer_name repeater -net_name repeater_net
    incr count
  }
  return $count
}

proc setup_figures {} {
  return [list [ns [sta::worst_slack_cmd max]] [ns [sta::total_negative_slack_cmd max]]]
}

proc hold_short {margin} {
  global corner_capacitance
  foreach corner [dict keys $corner_capacitance] {
    if {[lindex [check_figures min $corner] 0] < $margin} { return 1 }
  }
  return 0
}

# {name {master location}} of every instance
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] { dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
  return $places
}

# A buffer's loads go back to its input net, and the buffer and its output net are destroyed.
proc take_out_buffer {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { lappend input $iterm }
  }
  if {[llength $input] != 1 || $output eq ""} { error "[$inst getName] is not a buffer" }
  set source [[lindex $input 0] getNet]
  set sink [$output getNet]
  if {$source eq "NULL" || $sink eq "NULL" || [llength [$sink getBTerms]]} { error "buffer [$inst getName] can't be taken out" }
  foreach iterm [$sink getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $sink
}

# Takes out what a repair added or resized since the snapshot of cell_places: new buffers are
# removed and resized cells get their masters back. Returns the count removed.
proc undo_repair {places} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      lappend added $name
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $places $name] 0]} {
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $places $name] 0]]
    }
  }
  # The buffers are taken out in the database itself. With the incremental global route started,
  # remove_buffers merges each pair of nets in the router, and stopped on a routed net that the
  # router had not loaded (GRT-0013).
  foreach name $added { take_out_buffer [[ord::get_db_block] findInst $name] }
  set left 0
  foreach name $added {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { incr left }
  }
  if {$left} { error "$left cells of a refused hold round could not be removed" }
  return [llength $added]
}

# Hold repair at every corner, one round at a time while a corner is short of the margin. Each
# round is timed for setup before and after, and a round that takes the worst setup slack down by
# more than the tolerance (ns), or the total by more than its share, is taken out again and ends the
# repair, so hold is never bought with setup. Returns a line for each round, from the summary proc.
proc hold_rounds {rounds margin setup_margin tolerance tns_tolerance buffer_percent summary} {
  set lines {}
  for {set round 1} {$round <= $rounds && [hold_short $margin]} {incr round} {
    lassign [setup_figures] worst_before total_before
    set places [cell_places]
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent $buffer_percent
    lassign [setup_figures] worst_after total_after
    # A round that costs setup is kept while setup stays above its margin.
    if {($worst_after < $worst_before - $tolerance && $worst_after < $setup_margin) || $total_after < $total_before - abs($total_before) * $tns_tolerance} {
      lappend lines [$summary "hold round $round, before undo"]
      set removed [undo_repair $places]
      lappend lines [$summary "hold round $round, taken out"]
      lappend lines [format "hold round %d refused: setup WNS %.3f to %.3f ns, TNS %.3f to %.3f ns, %d cells removed" \
        $round $worst_before $worst_after $total_before $total_after $removed]
      break
    }
    lappend lines [$summary "hold round $round"]
  }
  return $lines
}

# The kit's antenna rule, measured on the GDS with the metal and gates inside the SRAMs, counts a
# driver or diode only from the metal that joins it, and check_antennas, which reads the SRAM pins'
# antenna values from their abstracts, does not. A net into an SRAM pin can therefore pass
# check_antennas and break the rule in the GDS. Every SRAM input, and every cell input that an SRAM
# output drives, gets an antenna diode of its own beside it. A diode of the same net within the
# reach (um) of the pin that serves no other pin counts; otherwise a new one is put at the pin
# (outside the macro's halo, where the rows start, for an SRAM pin) and the legalizer moves it to
# the nearest free site. Supplies are joined by the caller. Returns the count of diodes added.
set sram_diode_reach [expr {$macro_halo + 40.0}]
set gate_diode_reach 30.0
proc macro_diodes {cell macro_reach cell_reach prefix} {
  global macro_halo
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set width [$master getWidth]
  set height [$master getHeight]
  set halo [dbu $macro_halo]
  set wanted {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        lassign [term_xy $iterm] x y
        set sides [lsort -integer -index 0 [list \
          [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - $height}]] \
          [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$box yMax] + $halo}]] \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - $width}] [expr {$y - $height / 2}]] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] [expr {$y - $height / 2}]]]]
        lassign [lindex $sides 0] distance new_x new_y
        lappend wanted [list $iterm $macro_reach $new_x $new_y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
          set load_master [[$load getInst] getMaster]
          if {[$load_master isBlock] || [$load_master getName] eq $cell} continue
          lassign [[$load getInst] getLocation] left bottom
          lappend wanted [list $load $cell_reach [expr {$left - $width}] $bottom]
        }
      }
    }
  }
  # On each net the pins take the nearest free diodes within their reach, pairs in order of distance.
  set by_net {}
  foreach entry $wanted { dict lappend by_net [[lindex $entry 0] getNet] $entry }
  set added 0
  set index 0
  dict for {net entries} $by_net {
    set diodes {}
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $cell} { lappend diodes [term_xy $other] }
    }
    set pairs {}
    set pin 0
    foreach entry $entries {
      lassign [term_xy [lindex $entry 0]] x y
      set diode 0
      foreach place $diodes {
        lassign $place other_x other_y
        set distance [microns [expr {abs($other_x - $x) + abs($other_y - $y)}]]
        if {$distance <= [lindex $entry 1]} { lappend pairs [list $distance $pin $diode] }
        incr diode
      }
      incr pin
    }
    set served {}
    set taken {}
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance pin diode
      if {[dict exists $served $pin] || [dict exists $taken $diode]} continue
      dict set served $pin 1
      dict set taken $diode 1
    }
    set pin 0
    foreach entry $entries {
      if {![dict exists $served $pin]} {
        lassign $entry iterm reach new_x new_y
        while {[$block findInst $prefix$index] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master $prefix$index]
        $diode setLocation $new_x $new_y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
      }
      incr pin
    }
  }
  return $added
}

# Abstract LEF of the block against the final database
source [file dirname [info script]]/../layout/layout.tcl

proc box_text {box} {
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

run_check abstract {
  set block [open_layout]
  set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "build/views/$design.lef"}]
  if {![file readable $lef]} { error "no abstract at $lef" }
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]

  # The abstract is read as a library of its own, beside the masters of the database.
  set db [ord::get_db]
  set libraries [lmap lib [$db getLibs] { $lib getName }]
  read_lef -library $lef
  set master NULL
  foreach lib [$db getLibs] {
    if {[$lib getName] in $libraries} continue
    set master [$lib findMaster $design]
  }
  if {$master eq "NULL"} { error "$lef holds no macro $design" }

  verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] size \
    [format "SIZE %.3f BY %.3f um, die %.3f x %.3f um" [microns [$master getWidth]] [microns [$master getHeight]] \
      [microns $width] [microns $height]]

  # Every block terminal must be a pin with the same shapes, relative to the die's corner, and
  # the same direction and use.
  set pins [dict create]
  foreach mterm [$master getMTerms] { dict set pins [$mterm getName] $mterm }
  set missing {}
  set different {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
      lappend missing $name
      continue
    }
    set mterm [dict get $pins $name]
    dict unset pins $name
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies $name }
    set want {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [box_text $box] layer x0 y0 x1 y1
        lappend want [list $layer [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]]
      }
    }
    set have {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend have [box_text $box] }
    }
    if {[lsort $want] ne [lsort $have] || [$bterm getIoType] ne [$mterm getIoType] || [$bterm getSigType] ne [$mterm getSigType]} {
      lappend different $name
    }
  }
  set extra [dict keys $pins]
  verdict [expr {![llength $missing] && ![llength $extra]}] pins \
    "[llength [$master getMTerms]] pins for [llength [$block getBTerms]] block terminals, [llength $missing] missing[first_few $missing], [llength $extra] extra[first_few $extra]"
  verdict [expr {![llength $different]}] shapes \
    "[llength $different] pins differ from their terminal in layer, place, direction or use[first_few $different]"

  # Signal pins sit on the die's edge.
  set inside {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] != 0 && [$box yMin] != 0 && [$box xMax] != $width && [$box yMax] != $height} {
          lappend inside [$mterm getName]
        }
      }
    }
  }
  verdict [expr {![llength $inside]}] edges "[llength $inside] signal pin shapes off the die's edge[first_few $inside]"

  # The TopMetal2 taps are the only supply pins.
  set supply_pins {}
  set off_layer {}
  set tap_counts {}
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    lappend supply_pins "[$mterm getName] $type"
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} { lappend off_layer "[$mterm getName] on [[$box getTechLayer] getName]" }
      }
    }
    lappend tap_counts "[$mterm getName] [llength [$mterm getMPins]]"
  }
  verdict [expr {[lsort $supply_pins] eq {{VDD POWER} {VSS GROUND}} && ![llength $off_layer]}] supply \
    "supply pins [join [lsort $supply_pins] {, }], taps [join $tap_counts {, }], [llength $off_layer] shapes off TopMetal2[first_few $off_layer]"

  # Metal1 up to the top signal layer, and every layer of the block's own grid, is covered.
  set needed {}
  set top_level [[[$db getTech] findLayer $route_layer_top] getRoutingLevel]
  foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
      dict set needed [$layer getName] 1
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { dict set needed [[$box getTechLayer] getName] 1 }
      }
    }
  }
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      dict set covered [[$box getTechLayer] getName] 1
    }
  }
  set open_layers [lmap layer [dict keys $needed] { if {[dict exists $covered $layer]} continue; set layer }]
  verdict [expr {![llength $open_layers]}] obstructions \
    "die covered on [join [dict keys $covered] {, }], needed on [join [dict keys $needed] {, }], open [llength $open_layers][first_few $open_layers]"

  set summary "[llength [$master getMTerms]] pins, [join $tap_counts { and }] taps on TopMetal2, [dict size $covered] layers obstructed"
}

# Spare cells of the final database
source [file dirname [info script]]/session.tcl
read_final
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reach_limit $spare_reach
set grid $spare_grid

# Distance to the nearest group centre, searched over the groups that can be nearest in a 50 um bin
proc nearest_group {x y} {
  global centres bins
  set column [expr {int(floor($x / 50.0))}]
  set row [expr {int(floor($y / 50.0))}]
  if {![info exists bins($column,$row)]} {
    set x0 [expr {$column * 50.0}]
    set y0 [expr {$row * 50.0}]
    set x1 [expr {$x0 + 50.0}]
    set y1 [expr {$y0 + 50.0}]
    set bound Inf
    foreach {group cx cy} $centres {
      set bound [expr {min($bound, hypot(max(abs($cx - $x0), abs($cx - $x1)), max(abs($cy - $y0), abs($cy - $y1))))}]
    }
    set bins($column,$row) {}
    foreach {group cx cy} $centres {
      if {hypot(max($x0 - $cx, 0.0, $cx - $x1), max($y0 - $cy, 0.0, $cy - $y1)) <= $bound} { lappend bins($column,$row) $group $cx $cy }
    }
  }
  set nearest Inf
  set found ""
  foreach {group cx cy} $bins($column,$row) {
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set found $group
    }
  }
  return [list $nearest $found]
}

# Cell pins are on the lowest routing layer and are reached through the cut layer above it.
set pin_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 1} { lappend pin_layers [$layer getName] }
  if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [[$layer getLowerLayer] getRoutingLevel] == 1} { lappend pin_layers [$layer getName] }
}

# Layers of a routed net's wire, and the layers at which it reaches each of the given pins
proc wire_layers {net pins} {
  set layers [dict create]
  set at_pins [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {{} {}} }
  set boxes {}
  foreach iterm $pins { lappend boxes $iterm [$iterm getBBox] }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
      dict set layers $layer 1
      continue
    }
    if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      set segment [expr {$previous eq "" ? [concat $point $point] : [concat $previous $point]}]
      set previous $point
      set touched $layer
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set touched {}
      foreach box [$via getBoxes] {
        set via_layer [$box getTechLayer]
        if {$via_layer ne "NULL"} { lappend touched [$via_layer getName] }
      }
      set touched [lsort -unique $touched]
      foreach name $touched { dict set layers $name 1 }
      set segment [concat $previous $previous]
    } else {
      continue
    }
    if {[llength $segment] != 4} continue
    lassign $segment ax ay bx by
    foreach {iterm box} $boxes {
      if {max($ax, $bx) < [$box xMin] || min($ax, $bx) > [$box xMax] || max($ay, $by) < [$box yMin] || min($ay, $by) > [$box yMax]} continue
      foreach name $touched {
        if {$name in $::pin_layers} { dict set at_pins $iterm $name 1 }
      }
    }
  }
  return [list [dict keys $layers] $at_pins]
}

# Spare instances are named spare_GROUP_ROLE by the spare stage.
set physical [physical_only_masters]
set logic_area 0.0
set spare_area 0.0
set spare_cells 0
set masters [dict create]
set groups [dict create]
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [string map {\\ ""} [$inst getName]]
  if {![string match spare_* $name]} {
    set logic_area [expr {$logic_area + $area}]
    lappend cell_points $x $y $name
    continue
  }
  if {![regexp {^spare_([^_]+)_(.+)$} $name -> group role]} { error "spare $name does not name its group" }
  dict lappend groups $group [list $inst $role [$master getName] $x $y]
  dict incr masters [$master getName]
  set spare_area [expr {$spare_area + $area}]
  incr spare_cells
}
if {$logic_area == 0.0} { error "the database holds no logic cells" }
if {![dict size $groups]} { error "the database holds no spare cell (no instance named spare_*)" }

# Group centres and contents
set centres {}
set contents [dict create]
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set roles {}
  foreach member $members {
    lassign $member inst role master x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend roles [list $role $master]
  }
  lappend centres $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  dict incr contents [lsort -index 0 $roles]
}

# Reach from the logic cells
set cell_worst {-1.0 "" "" 0 0}
set cells_beyond 0
if {[llength $centres]} {
  foreach {x y name} $cell_points {
    lassign [nearest_group $x $y] distance group
    if {$distance > $reach_limit} { incr cells_beyond }
    if {$distance > [lindex $cell_worst 0]} { set cell_worst [list $distance $name $group $x $y] }
  }
}

# Reach from the rows, along the lower and upper edge of every row on a grid from the core origin
# and at both ends
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [list [microns [$box yMin]] [microns [$box yMax]]] [microns [$box xMin]] [microns [$box xMax]]
}
set point_worst {-1.0 "" 0 0}
set points 0
set points_beyond 0
if {[llength $centres]} {
  dict for {span spans} $rows {
    foreach y $span {
      set xs {}
      foreach {x0 x1} $spans {
        lappend xs $x0 $x1
        for {set x [expr {$core_x0 + ceil(($x0 - $core_x0) / $grid) * $grid}]} {$x < $x1} {set x [expr {$x + $grid}]} { lappend xs $x }
      }
      foreach x [lsort -real -unique $xs] {
        incr points
        lassign [nearest_group $x $y] distance group
        if {$distance > $reach_limit} { incr points_beyond }
        if {$distance > [lindex $point_worst 0]} { set point_worst [list $distance $group $x $y] }
      }
    }
  }
}

# Tie nets. The inputs of the gates and of the flop are the pins that a change moves.
set tie_nets 0
set unrouted {}
set net_layers [dict create]
set reached_pins [dict create]
set moved_pins 0
set tie_offs [dict create]
set flop_clocks [dict create]
set outputs 0
set used_outputs {}
dict for {group members} $groups {
  set held {}
  foreach member $members {
    set inst [lindex $member 0]
    if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      set port [clock_port $inst]
      dict incr flop_clocks [expr {$port eq "" ? "no clock port" : $port}]
    }
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]])} {
          lappend used_outputs [string map {\\ ""} [$inst getName]]
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      incr tie_nets
      set pins [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
      set held_pins [lsort [lmap pin $pins {
        set name [string map {\\ ""} [[$pin getInst] getName]]
        regsub "^spare_${group}_" $name "" role
        expr {"$role.[[$pin getMTerm] getName]"}
      }]]
      regsub "^spare_${group}_" [string map {\\ ""} [$net getName]] "spare_<group>_" net_name
      lappend held [list $net_name [[$inst getMaster] getName] [[$iterm getMTerm] getName] $held_pins]
      incr moved_pins [llength $pins]
      lassign [wire_layers $net $pins] layers at_pins
      if {![llength $layers]} {
        lappend unrouted [$net getName]
        continue
      }
      foreach layer $layers { dict incr net_layers $layer }
      dict for {pin reached} $at_pins { dict incr reached_pins [lsort [dict keys $reached]] }
    }
  }
  dict incr tie_offs [lsort -index 0 $held]
}
if {!$tie_nets} { error "no spare group has a tie net" }

# Layers that a change can use: the signal routing layers and the cuts from Metal1 up to them
set top_level [[$tech findLayer $route_layer_top] getRoutingLevel]
set change_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} { lappend change_layers [$layer getName] }
  if {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    if {$below ne "NULL" && [$below getType] eq "ROUTING" && [$below getRoutingLevel] >= 1 && [$below getRoutingLevel] < $top_level} {
      lappend change_layers [$layer getName]
    }
  }
}

set channel [open $reports/spares.txt w]
puts $channel "Spare cells in 6_final.odb (instances named spare_*)\n"
puts $channel [format "logic cell area       %12.1f um2 (standard cells without fill, decap, antenna and spares)" $logic_area]
puts $channel [format "spare groups          %12d" [dict size $groups]]
puts $channel [format "spare cells           %12d" $spare_cells]
puts $channel [format "spare cell area       %12.1f um2" $spare_area]
puts $channel [format "share of logic area   %11.2f%%" [expr {100 * $spare_area / $logic_area}]]
puts $channel "\ngroup contents (role and master), with the number of groups holding them"
foreach roles [lsort [dict keys $contents]] {
  puts $channel [format "  %4d  %s" [dict get $contents $roles] [join [lmap role $roles { join $role " " }] ", "]]
}
puts $channel "\ncells by master"
foreach master [lsort [dict keys $masters]] { puts $channel [format "  %-20s %6d" $master [dict get $masters $master]] }

puts $channel [format "\nreach to the nearest group centre (limit %.0f um)" $reach_limit]
lassign $cell_worst distance name group x y
puts $channel [format "  farthest logic cell  %7.1f um  %s at (%.1f, %.1f), group %s" $distance $name $x $y $group]
lassign $point_worst distance group x y
puts $channel [format "  farthest row point   %7.1f um  (%.1f, %.1f), group %s" $distance $x $y $group]
puts $channel [format "  logic cells beyond the limit  %d of %d" $cells_beyond [expr {[llength $cell_points] / 3}]]
puts $channel [format "  row points beyond the limit   %d of %d (row edges every %.0f um and the row ends)" $points_beyond $points $grid]

puts $channel "\nmetal-only changes"
puts $channel "  tie-offs (net, driver and the role.pin inputs it holds), with the number of groups wired so"
dict for {held count} $tie_offs {
  set prefix [format "  %4d" $count]
  foreach tie $held {
    lassign $tie net_name master pin held_pins
    puts $channel "$prefix  $net_name ($master $pin): [join $held_pins {, }]"
    set prefix "      "
  }
}
puts $channel "  spare flops by the clock port that reaches CLK"
dict for {port count} $flop_clocks { puts $channel [format "    %-18s %6d" $port $count] }
puts $channel [format "  outputs with a load           %d of %d%s" [llength $used_outputs] $outputs \
  [expr {[llength $used_outputs] ? " ([join [lrange $used_outputs 0 2] {, }])" : ""}]]
puts $channel "  To use a cell, its inputs are cut from the tie net where the tie wire meets the pin, the new"
puts $channel "  nets are routed to the pins and its output is routed to the loads. The pins are on Metal1, so a"
puts $channel "  change needs only the metal and via layers listed below, and the layers under Metal1 stay as"
puts $channel "  they are."
puts $channel [format "  layers a change can use      %s" [join $change_layers " "]]
puts $channel [format "  tie nets                     %d, %d input pins, %d not routed%s" $tie_nets $moved_pins [llength $unrouted] \
  [expr {[llength $unrouted] ? " ([join [lrange $unrouted 0 2] {, }])" : ""}]]
puts $channel "  tie nets by layer used"
foreach layer [lsort [dict keys $net_layers]] { puts $channel [format "    %-10s %6d" $layer [dict get $net_layers $layer]] }
puts $channel "  input pins by the layers that meet them, which a cut must change"
foreach layers [lsort [dict keys $reached_pins]] { puts $channel [format "    %-18s %6d" [join $layers +] [dict get $reached_pins $layers]] }
set found [tcl::mathop::+ 0 {*}[dict values $reached_pins]]
if {$found < $moved_pins} { puts $channel [format "    %-18s %6d" "no tie wire found" [expr {$moved_pins - $found}]] }
close $channel
puts [read [open $reports/spares.txt]]

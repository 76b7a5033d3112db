# Floorplan and scan check on a placed database
set here [file dirname [info script]]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$here/settings.tcl"}]
source $settings
source $here/query.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc verdict {ok item text} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
}
proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# limits of the block
set limits [open [file normalize $here/../signoff/congaree_ice.limits.toml]]
set text [read $limits]
close $limits
if {![regexp {\ntop_layer = "(\w+)"} $text -> limit_top_layer]} { error "no routing top_layer in the limits" }
if {![regexp {\ntop_supply_layer = "(\w+)"} $text -> limit_supply_layer]} { error "no top_supply_layer in the limits" }

# outline
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
verdict [expr {abs($aspect - $die_aspect) < 0.01 * $die_aspect}] outline [format "die %.2f x %.2f um, aspect %.3f against %.3f" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $die_aspect]

# utilization
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set macro_area 0.0
set cell_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]] && ![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
# The frozen outline: the die and core of the settings, never grown.
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set frozen_core [list $margin_x $margin_y [expr {$margin_x + $core_sites * $site_width}] [expr {$margin_y + $core_rows * $row_height}]]
set frozen_die [list 0.0 0.0 [expr {[lindex $frozen_core 2] + $margin_x}] [expr {[lindex $frozen_core 3] + $margin_y}]]
set same 1
foreach have [concat $die $core] want [concat $frozen_die $frozen_core] {
  if {abs($have - $want) > 0.001} { set same 0 }
}
verdict $same frozen_outline [format "die %.2f x %.2f um, core %.2f x %.2f um; frozen die %.2f x %.2f um" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [lindex $frozen_die 2] [lindex $frozen_die 3]]
set placed [expr {($macro_area + $cell_area) / $core_area}]
verdict [expr {$placed <= $utilization_ceiling}] placed_utilization \
  [format "macros and cells as placed fill %.2f%% (target %.2f%% once routed), at most %.2f%%" [expr {100.0 * $placed}] \
  [expr {100.0 * $target_utilization}] [expr {100.0 * $utilization_ceiling}]]

# macros: one per key, in its row, turned as planned, with pins towards its band
set row_names [dict keys $macro_rows]
set found {}
dict for {row plan} $macro_rows {
  lassign $plan orientation layout keys
  set previous ""
  foreach key $keys {
    if {$key eq ""} continue
    if {[catch {find_macro $key} inst]} {
      verdict 0 macro/$key $inst
      continue
    }
    dict set found $key $inst
    set box [box_um [$inst getBBox]]
    set status [$inst getPlacementStatus]
    verdict [expr {[$inst getOrient] eq $orientation && $status in {FIRM LOCKED COVER}}] orientation/$key \
      "[$inst getName] is [$inst getOrient] and $status, planned $orientation"

    # The pins' mean height against the macro's centre tells which edge they are on.
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
      incr count
    }
    set centre [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    set pins_north [expr {$count && $sum / $count > $centre}]
    set band_north [expr {$row in {A C} ? 0 : 1}]
    verdict [expr {$count && $pins_north == $band_north}] pin_edge/$key \
      "[expr {$pins_north ? "north" : "south"}] edge, facing band [expr {$row in {A B} ? "N" : "S"}]"

    set inside [expr {[lindex $box 0] >= $core_x0 && [lindex $box 1] >= $core_y0 && [lindex $box 2] <= $core_x1 && [lindex $box 3] <= $core_y1}]
    verdict $inside inside/$key [format "(%.2f %.2f) (%.2f %.2f)" {*}$box]
    if {$previous ne ""} {
      set gap [expr {[lindex $box 0] - [lindex [box_um [$previous getBBox]] 2]}]
      set least [expr {$layout eq "packed" ? $packed_row_gap : $corridor_width}]
      verdict [expr {$gap >= $least - 0.5}] corridor/$key [format "%.2f um west of it, at least %.1f" $gap $least]
    }
    set previous $inst
  }
}

# rows: A on the north edge, B and C back to back with the row gap, D on the south edge
proc row_span {row} {
  global macro_rows found
  set bottoms {}
  set tops {}
  foreach key [lindex [dict get $macro_rows $row] 2] {
    if {$key eq ""} continue
    if {![dict exists $found $key]} { return {} }
    set box [box_um [[dict get $found $key] getBBox]]
    lappend bottoms [lindex $box 1]
    lappend tops [lindex $box 3]
  }
  return [list [tcl::mathfunc::min {*}$bottoms] [tcl::mathfunc::max {*}$tops] [tcl::mathfunc::max {*}$bottoms] [tcl::mathfunc::min {*}$tops]]
}
set spans {}
foreach row $row_names { dict set spans $row [row_span $row] }
if {[llength [concat {*}[dict values $spans]]] == 16} {
  lassign [dict get $spans A] a_low a_high a_bottom a_top
  lassign [dict get $spans B] b_low b_high b_bottom b_top
  lassign [dict get $spans C] c_low c_high c_bottom c_top
  lassign [dict get $spans D] d_low d_high d_bottom d_top
  verdict [expr {$core_y1 - $a_high < 4.0}] row/A [format "top edge %.2f um below the core's" [expr {$core_y1 - $a_high}]]
  verdict [expr {$d_low - $core_y0 < 4.0}] row/D [format "bottom edge %.2f um above the core's" [expr {$d_low - $core_y0}]]
  verdict [expr {abs($b_low - $c_high - $macro_row_gap) < 0.01 && $b_low - $c_high >= 1.8 && $b_low == $b_bottom && $c_high == $c_top}] row/BC \
    [format "B from %.2f um, C up to %.2f um, %.2f um apart, %.2f planned" $b_low $c_high [expr {$b_low - $c_high}] $macro_row_gap]
  set band_n [list $b_high $a_low]
  set band_s [list $d_high $c_low]
  verdict [expr {$a_low > $b_high && $c_low > $d_high}] bands [format "band N %.1f um, band S %.1f um" \
    [expr {$a_low - $b_high}] [expr {$c_low - $d_high}]]
} else {
  verdict 0 rows "not every macro was found"
  set band_n {0 0}
  set band_s {0 0}
}

# Keep-outs: no row within the halo, and once the cells are legal, no cell either.
set legal [expr {![info exists ::env(CHECK_GLOBAL)]}]
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  set intruders 0
  foreach cell $cells {
    if {[$cell getPlacementStatus] eq "NONE"} continue
    if {[overlaps $keep_out [box_um [$cell getBBox]]]} { incr intruders }
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps $keep_out [box_um [$row getBBox]]]} { incr rows }
  }
  verdict [expr {(!$intruders || !$legal) && !$rows}] keep_out/[$inst getName] "$intruders cells and $rows rows within $macro_halo um"
}
set unplaced 0
foreach cell $cells { if {[$cell getPlacementStatus] eq "NONE"} { incr unplaced } }
verdict [expr {!$unplaced}] placed "$unplaced of [llength $cells] cells unplaced"

# signal pins: edge, band or corridor, layer
set columns {}
foreach key [lindex [dict get $macro_rows A] 2] {
  if {[dict exists $found $key]} { lappend columns [box_um [[dict get $found $key] getBBox]] }
}
set corridors {}
if {[llength $columns] == 3} {
  set corridors [list [list [lindex $columns 0 2] [lindex $columns 1 0]] [list [lindex $columns 1 2] [lindex $columns 2 0]]]
}
set allowed [dict create \
  west_n [list left $band_n] west_s [list left $band_s] east_n [list right $band_n] east_s [list right $band_s] \
  north_w [list top [lindex $corridors 0]] north_e [list top [lindex $corridors 1]]]
set layers {}
foreach layer [$tech getLayers] { if {[$layer getType] eq "ROUTING"} { lappend layers [$layer getName] } }
set top_index [lsearch $layers $limit_top_layer]
set placed_ports {}
dict for {group patterns} $pin_groups {
  lassign [dict get $allowed $group] edge range
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set hit 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1 } }
    if {!$hit} continue
    lappend placed_ports $name
    incr count
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lassign [box_um $box] x0 y0 x1 y1
        set layer [[$box getTechLayer] getName]
        switch $edge {
          left { set ok [expr {$x0 == $die_x0 && $y0 >= [lindex $range 0] && $y1 <= [lindex $range 1]}] }
          right { set ok [expr {$x1 == $die_x1 && $y0 >= [lindex $range 0] && $y1 <= [lindex $range 1]}] }
          top { set ok [expr {$y1 == $die_y1 && $x0 >= [lindex $range 0] && $x1 <= [lindex $range 1]}] }
        }
        if {[lsearch $layers $layer] > $top_index} { set ok 0 }
        if {!$ok} { lappend wrong "$name ($layer [format %.2f,%.2f $x0 $y0])" }
      }
    }
  }
  verdict [expr {$count && ![llength $wrong]}] pins/$group "$count ports on the $edge edge within [join $range -]; off: [lrange $wrong 0 4]"
}
set strays {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_ports} { lappend strays [$bterm getName] }
}
verdict [expr {![llength $strays]}] pins/groups "ports in no group: [lrange $strays 0 9]"

# supply taps
foreach {name north south} {VDD 3 2 VSS 2 3} {
  set bterm [$block findBTerm $name]
  set at_north 0
  set at_south 0
  set other 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lassign [box_um $box] x0 y0 x1 y1
        if {[[$box getTechLayer] getName] ne "TopMetal2"} { incr other } elseif {$y1 == $die_y1} { incr at_north } elseif {$y0 == $die_y0} { incr at_south } else { incr other }
      }
    }
  }
  verdict [expr {$at_north == $north && $at_south == $south && !$other}] taps/$name \
    "$at_north north and $at_south south on TopMetal2, $other elsewhere; planned $north and $south"
}

# routing layers
set bottom_index [lsearch $layers $route_layer_bottom]
set route_top_index [lsearch $layers $route_layer_top]
verdict [expr {$bottom_index >= 0 && $route_top_index == $top_index && $bottom_index <= $route_top_index && $bottom_index >= [lsearch $layers Metal1]}] \
  layers/signal "$route_layer_bottom to $route_layer_top, the block's top signal layer is $limit_top_layer"
set supply_layers {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { lappend supply_layers [[$box getTechLayer] getName] }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_ok [expr {[lsearch $supply_layers Metal5] >= 0}]
foreach layer $supply_layers {
  if {[lsearch $layers $layer] > [lsearch $layers $limit_supply_layer]} { set supply_ok 0 }
}
verdict $supply_ok layers/supply "grid on [join $supply_layers {, }], top supply layer $limit_supply_layer"

# scan
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match *gcp* [$master getName]]} continue
  if {[string match sg13g2_sdf* [$master getName]]} { incr scan } else { lappend plain [$inst getName] }
}
verdict [expr {$scan > 0 && ![llength $plain]}] scan/flops "$scan scan flops, [llength $plain] other flops [lrange $plain 0 4]"

# Chains: each from scan_in[i] to scan_out[i] in one domain, the fabric's last, ending on no
# synchronizer's first stage (a flop whose data comes from a flop of the other domain).
set on_chains 0
for {set index 0} {$index < $scan_chains} {incr index} {
  if {[$block findBTerm "scan_in\[$index\]"] eq "NULL"} {
    verdict 0 scan/chain$index "no port scan_in\[$index\]"
    continue
  }
  lassign [scan_chain $index] flops end
  incr on_chains [llength $flops]
  set domains [lsort -unique [lmap flop $flops { clock_port $flop }]]
  set want [expr {$index == $scan_chains - 1 ? "fabric_clk" : "core_clk"}]
  set sync_end [expr {[llength $flops] && [first_stage [lindex $flops end]]}]
  verdict [expr {[llength $flops] && $end eq "scan_out\[$index\]" && $domains eq $want && !$sync_end}] scan/chain$index \
    "[llength $flops] flops on $domains, ends at '$end'[expr {$sync_end ? ", on a synchronizer's first stage" : ""}]"
}
verdict [expr {$on_chains == $scan}] scan/stitched "$on_chains of $scan scan flops on the chains"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"

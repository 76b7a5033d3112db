# Power grid and supply taps
source [file dirname [info script]]/setup.tcl
load_stage 2_2_scan.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset [expr {$top1_pitch / 4.0}] \
  -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset [expr {$top2_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 stripes over each macro cross its upright Metal4 supply pins.
set srams [lsort -unique [dict values $macro_masters]]
define_pdn_grid -macro -name sram -cells $srams -voltage_domains CORE -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch \
  -offset [expr {$macro_stripe_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply taps: five a rail on TopMetal2 at the die's north and south edges, alternating VDD and
# VSS, each over a TopMetal1 stripe of its own net and joined to it by the grid's own via.
proc grid_via {net} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {[[$via getTopLayer] getName] eq "TopMetal2" && [[$via getBottomLayer] getName] eq "TopMetal1"} { return $via }
    }
  }
  error "no TopMetal1 to TopMetal2 via on [$net getName]"
}

# Centres of the TopMetal1 stripes that reach the die's edge at y.
proc stripe_centres {net y} {
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box yMin] <= $y && [$box yMax] >= $y} { lappend centres [expr {([$box xMin] + [$box xMax]) / 2}] }
    }
  }
  return [lsort -integer -unique $centres]
}

set tech [[ord::get_db] getTech]
set top2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set tap_height [dbu $top2_width]
set half_length [expr {[dbu $tap_length] / 2}]
set sides {north {VDD VSS VDD VSS VDD} south {VSS VDD VSS VDD VSS}}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }

  # pdngen makes a pin of every stripe end on the boundary, and the taps are to be the only ones.
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  set via [grid_via $net]
  set swire [odb::dbSWire_create $net ROUTED]
  dict for {side order} $sides {
    set y [expr {$side eq "north" ? [$die yMax] - $tap_height : [$die yMin]}]
    set centres [stripe_centres $net [expr {$side eq "north" ? [$die yMax] : [$die yMin]}]]
    for {set slot 0} {$slot < 5} {incr slot} {
      if {[lindex $order $slot] ne $name} continue
      set want [expr {[$die xMin] + ($slot + 1) * [$die dx] / 6}]
      set x ""
      foreach centre $centres {
        if {$x eq "" || abs($centre - $want) < abs($x - $want)} { set x $centre }
      }
      odb::dbSBox_create $swire $top2 [expr {$x - $half_length}] $y [expr {$x + $half_length}] [expr {$y + $tap_height}] STRIPE
      odb::dbSBox_create $swire $via $x [expr {$y + $tap_height / 2}] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top2 [expr {$x - $half_length}] $y [expr {$x + $half_length}] [expr {$y + $tap_height}]
      $pin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_3_pdn.odb

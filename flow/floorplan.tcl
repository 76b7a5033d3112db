# Die, rows, macros and pins
source [file dirname [info script]]/setup.tcl

read_physical_views
read_verilog $out/1_synth.v
link_design $design
read_sdc $constraints/flow.sdc
source $::wire_rc
set block [ord::get_db_block]
set db [ord::get_db]

# ABC's buffers go, and the resizer buffers what the placement needs.
remove_buffers

# Cell area once scan replaces the flops, reported against the frozen core
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[$master isSequential] && $twin ne "NULL" && $twin ne $master} {
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Die and core: the frozen outline, with the core's corner on the site and row grid counted from
# the die's origin.
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set utilization [expr {($macro_area + $cell_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block sizing_cell_area $cell_area
odb::dbDoubleProperty_create $block sizing_macro_area $macro_area
odb::dbDoubleProperty_create $block sizing_utilization $utilization
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, macros %.0f um2, cells %.0f um2 after synthesis, %.2f%% of the core" \
  $die_width $die_height $core_width $core_height $macro_area $cell_area [expr {100.0 * $utilization}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro rows. A row of slots has three slots as wide as the widest macro, with the corridors
# between them, and each macro is centred in its slot so that the corridors stay straight. A packed
# row puts its macros side by side with the packed gap, centred in the core.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
proc row_keys {row} {
  global macro_rows
  return [lmap key [lindex [dict get $macro_rows $row] 2] { expr {$key eq "" ? [continue] : $key} }]
}
set slot_width 0.0
set row_height_of [dict create]
dict for {row plan} $macro_rows {
  foreach key [row_keys $row] {
    set master [[find_macro $key] getMaster]
    set slot_width [expr {max($slot_width, [microns [$master getWidth]])}]
    set height [microns [$master getHeight]]
    if {![dict exists $row_height_of $row] || [dict get $row_height_of $row] < $height} { dict set row_height_of $row $height }
  }
}
set span [expr {3.0 * $slot_width + 2.0 * $corridor_width}]
set slot_x0 [expr {$core_x0 + round(($core_width - $span) / 2.0 / $site_width) * $site_width}]

# Row D stands on the south edge and band S is set by its height, so rows B and C stand back to
# back above it. Without a band S height, bands N and S get the same height.
if {$band_s_height ne ""} {
  set middle [expr {$core_y0 + [dict get $row_height_of D] + $band_s_height + [dict get $row_height_of C] + $macro_row_gap}]
} else {
  set middle [expr {($core_y1 - [dict get $row_height_of A] - [dict get $row_height_of B] \
    + [dict get $row_height_of C] + $macro_row_gap + $core_y0 + [dict get $row_height_of D]) / 2.0}]
}
set middle [expr {$core_y0 + round(($middle - $core_y0) / $row_height) * $row_height}]

dict for {row plan} $macro_rows {
  lassign $plan orientation layout keys
  if {$layout eq "packed"} {
    set widths [lmap key $keys { microns [[[find_macro $key] getMaster] getWidth] }]
    set packed [expr {[tcl::mathop::+ {*}$widths] + ([llength $keys] - 1) * $packed_row_gap}]
    if {$packed + 2.0 * $macro_halo > $core_width} {
      error [format "row %s needs a core %.1f um wide and it is %.1f um" $row [expr {$packed + 2.0 * $macro_halo}] $core_width]
    }
    set x [expr {$core_x0 + round(($core_width - $packed) / 2.0 / $site_width) * $site_width}]
  } elseif {$span + 2.0 * $macro_halo > $core_width} {
    error [format "the rows need a core %.1f um wide and it is %.1f um" [expr {$span + 2.0 * $macro_halo}] $core_width]
  }
  set slot 0
  foreach key $keys {
    if {$key eq ""} {
      incr slot
      continue
    }
    set inst [find_macro $key]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$layout ne "packed"} {
      set x [expr {$slot_x0 + $slot * ($slot_width + $corridor_width) + round(($slot_width - $width) / 2.0 / $site_width) * $site_width}]
    }
    switch $row {
      A { set y [expr {$core_y0 + floor(($core_height - $height) / $row_height) * $row_height}] }
      B { set y $middle }
      C { set y [expr {$middle - $macro_row_gap - $height}] }
      D { set y $core_y0 }
    }
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    if {$layout eq "packed"} { set x [expr {$x + $width + $packed_row_gap}] }
    incr slot
  }
}

# Halos: no rows under a macro or within the halo around it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# Halos are placement blockages too, and cut_rows leaves a few row pieces inside them where two
# macros meet back to back.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
    [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
}
foreach keep_out $keep_outs {
  odb::dbBlockage_create $block {*}$keep_out
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# Pin regions: bands N and S between the rows, and the corridors on the north edge.
proc row_edge {row side} {
  set edges {}
  foreach key [row_keys $row] {
    set box [[find_macro $key] getBBox]
    lappend edges [microns [expr {$side eq "bottom" ? [$box yMin] : [$box yMax]}]]
  }
  return [expr {$side eq "bottom" ? [tcl::mathfunc::min {*}$edges] : [tcl::mathfunc::max {*}$edges]}]
}
set band_n [list [expr {[row_edge B top] + $macro_halo}] [expr {[row_edge A bottom] - $macro_halo}]]
set band_s [list [expr {[row_edge D top] + $macro_halo}] [expr {[row_edge C bottom] - $macro_halo}]]
set pin_inset 2.0
set corridor_w [list [expr {$slot_x0 + $slot_width + $pin_inset}] [expr {$slot_x0 + $slot_width + $corridor_width - $pin_inset}]]
set corridor_e [list [expr {$slot_x0 + 2.0 * $slot_width + $corridor_width + $pin_inset}] \
  [expr {$slot_x0 + 2.0 * ($slot_width + $corridor_width) - $pin_inset}]]
set regions [dict create \
  west_n "left:[join $band_n -]" west_s "left:[join $band_s -]" \
  east_n "right:[join $band_n -]" east_s "right:[join $band_s -]" \
  north_w "top:[join $corridor_w -]" north_e "top:[join $corridor_e -]"]
puts "pin regions: $regions"

set placed_pins {}
dict for {group patterns} $pin_groups {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  set_io_pin_constraint -pin_names $names -region [dict get $regions $group]
  lappend placed_pins {*}$names
}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $placed_pins} { error "port [get_full_name $port] is in no pin group" }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.96 -corner_avoidance 0

save_stage 2_1_floorplan.odb

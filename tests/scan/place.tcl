# Quick floorplan, scan swap and global placement of the test netlist
set_thread_count 4
set out $::env(CHECKS_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $masters {
  read_lef $sram_views/lef/$master.lef
  read_liberty $sram_views/lib/${master}_slow_1p08V_125C.lib
}
read_verilog $out/synth.v
link_design congaree_ice
remove_buffers

# die and core at about the block's planned size
set margin_x 24.0
set margin_y 22.68
set core_width 2590.08
set core_height 1726.46
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Macros go in rows of three, taken in name order and filled alternately from the north and
# south edges, so that the logic lies in bands between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] $inst] }
}
set north [expr {$margin_y + $core_height}]
set south $margin_y
set slot [expr {$core_width / 3.0}]
set row 0
foreach group [lsort -index 0 $macros] {
  set inst [lindex $group 1]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set column [expr {$row % 3}]
  set x [expr {$margin_x + $column * $slot + ($slot - $width) / 2.0}]
  if {($row / 3) % 2 == 0} {
    set y [expr {$north - $height}]
    if {$column == 2} { set north [expr {$north - $height - 40.0}] }
  } else {
    set y $south
    if {$column == 2} { set south [expr {$south + $height + 40.0}] }
  }
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu / 480) * 480}] [expr {round($y * $dbu / 3780) * 3780}]
  $inst setPlacementStatus FIRM
  incr row
}
place_pins -hor_layers Metal3 -ver_layers Metal2
source flow/scan_replace.tcl

buffer_ports -inputs -outputs
global_placement -density 0.6 -pad_left 1 -pad_right 1
write_db $out/placed.odb

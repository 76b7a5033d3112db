# Scan flop replacement, ahead of the power grid, since scan_replace crashes on this kit once the grid exists
source [file dirname [info script]]/setup.tcl
load_stage 2_1_floorplan.odb

scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} { incr scan } elseif {[string match sg13g2_df* $master]} { incr plain }
}
puts "scan: $scan scan flops, $plain plain flops"
if {$plain} { error "$plain flops have no scan twin" }

save_stage 2_2_scan.odb

# Legal placement
source [file dirname [info script]]/setup.tcl
load_stage 3_3_repair.odb

# improve_placement is left out: it shortens wires without seeing timing, and it took the placed
# worst slack from -1.98 to -4.03 ns on the RTL of 387b1ec.
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

# Every placed cell must sit on the grid by now.
foreach name {VDD VSS} {
  if {![check_power_grid -net $name]} { error "supply $name is not connected" }
}

report_design_area
save_stage 3_4_detail.odb

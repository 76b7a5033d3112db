# Legal placement
source [file dirname [info script]]/setup.tcl
load_stage 3_3_repair.odb

# improve_placement is left out: it shortens wires without seeing timing, and it took the placed
# worst slack from -1.98 to -4.03 ns on the RTL of 387b1ec.
detailed_placement

# Repair after legalization
# Legalization moves cells by 2.9 um on average and up to 228 um. A pass without new buffers on the
# legal placement took the worst slack from -1.58 to -1.51 ns and TNS from -156 to -134 ns.
set_dont_use [concat $dont_use_cells $small_buffers]
set_routing_layers -signal $route_layer_bottom-$route_layer_top
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -skip_last_gasp -skip_buffering
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

optimize_mirroring
check_placement -verbose

global_connect

# Every placed cell must sit on the grid by now.
foreach name {VDD VSS} {
  if {![check_power_grid -net $name]} { error "supply $name is not connected" }
}

report_design_area
save_stage 3_4_detail.odb

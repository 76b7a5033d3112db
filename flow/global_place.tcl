# Port buffers and global placement
source [file dirname [info script]]/setup.tcl
load_stage 2_3_pdn.odb

set_dont_use [concat $dont_use_cells $small_buffers]
set_routing_layers -signal $route_layer_bottom-$route_layer_top
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area

global_connect
save_stage 3_1_global.odb

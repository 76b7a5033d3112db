# Electrical and setup repair on the placed cells
source [file dirname [info script]]/setup.tcl
load_stage 3_2_stitch.odb

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_bottom-$route_layer_top
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

report_design_area
report_worst_slack -max
report_tns

global_connect
save_stage 3_3_repair.odb

# A net named like an instance, which save_stage must refuse
source [file dirname [info script]]/../../flow/setup.tcl
read_db $out/2_1_floorplan.odb
set block [ord::get_db_block]
set inst [lindex [$block getInsts] 0]
odb::dbNet_create $block [$inst getName]
save_stage 2_2_named.odb

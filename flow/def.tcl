# DEF of the final database for the GDS stream
source [file dirname [info script]]/session.tcl
read_final
write_def $out/6_final.def

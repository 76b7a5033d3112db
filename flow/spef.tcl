# Parasitics of the final layout
source [file dirname [info script]]/session.tcl
read_final

# Extraction needs the router's wires, and writes nothing without them.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
if {$routed == 0} { error "6_final.odb holds no routed signal net" }
puts "routed signal nets: $routed"

# The platform's rules hold a single, nominal model, so both corners get the same parasitics.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [require $platform/rcx_patterns.rules]
foreach corner {slow fast} {
  write_spef $out/6_final_$corner.spef
  require $out/6_final_$corner.spef
}

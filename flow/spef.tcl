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

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [require $platform/rcx_patterns.rules]
set nominal $out/6_final_nominal.spef
write_spef $nominal

# The kit's rules hold one nominal model, so each corner scales its capacitance through the
# capacitance unit, by sign-off's factors. The fill's extra share, which the routed stages add at
# the slow corner, is left out, so that the chip times the block as sign-off does.
foreach {corner factor} $corner_capacitance {
  set input [open $nominal]
  set output [open $out/6_final_$corner.spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $output "*C_UNIT $factor PF"
      set scaled 1
      break
    }
    puts $output $line
  }
  if {!$scaled} { error "$nominal has no capacitance unit of 1 PF" }
  fcopy $input $output
  close $input
  close $output
  puts "6_final_$corner.spef: capacitance unit $factor PF"
}
file delete $nominal

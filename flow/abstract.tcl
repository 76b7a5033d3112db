# Abstract LEF of the block
source [file dirname [info script]]/session.tcl
read_final

# Every layer that the block uses is an obstruction over the whole die, apart from the pins,
# since the block's own grid leaves the chip no room on them.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The abstract must carry every signal pin and the five supply taps of each rail.
set abstract [read [open $views/$design.lef]]
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp "\n *PIN [string map {[ \\[ ] \\]} $name]\n" $abstract]} { error "$name is missing from the abstract" }
}
foreach net {VDD VSS} {
  set start [string first "PIN $net\n" $abstract]
  set ports [regexp -all {\n *PORT\n} [string range $abstract $start [string first "END $net" $abstract $start]]]
  if {$ports != 5} { error "$net has $ports ports in the abstract, not 5" }
}
puts "abstract: [llength [$block getBTerms]] pins"

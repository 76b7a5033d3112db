# Liberty timing model of the block at one corner
#
# Each corner is written in a session of its own with only that corner loaded. With several
# loaded, the fast model takes the slow corner's clock-to-output and hides hold misses at the chip.
source [file dirname [info script]]/session.tcl
set corner $::env(CORNER)
read_corner $corner
read_final
read_sdc [require $views/$design.sdc]

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
if {$parasitics eq "spef"} {
  read_spef [require $out/6_final_$corner.spef]
} elseif {$parasitics eq "placement"} {
  source $::wire_rc
  estimate_parasitics -placement
} else {
  error "PARASITICS is '$parasitics', not spef or placement"
}

set file $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $file

# A model from estimated parasitics says so in its first line.
if {$parasitics ne "spef"} {
  set text [read [open $file]]
  set channel [open $file w]
  puts $channel "/* Parasitics: $parasitics estimate, not extracted. Not for sign-off or hand-off. */"
  puts -nonewline $channel $text
  close $channel
}

set model [read [open $file]]
set block [ord::get_db_block]
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  incr signals
  set name [string map {[ \\[ ] \\]} [$bterm getName]]
  if {![regexp "pin *\\(\"?$name\"?\\)" $model]} { error "[$bterm getName] is missing from $file" }
}
puts "$file: $signals signal pins"

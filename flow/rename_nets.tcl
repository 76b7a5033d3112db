# Renames nets that carry an instance's name, on a routed database written before the flow gave
# inserted buffers net names of their own. Only names change: no wire, cell or connection moves.
source [file dirname [info script]]/setup.tcl
set stage [expr {[info exists ::env(RENAME_STAGE)] ? $::env(RENAME_STAGE) : "6_final"}]
read_db $out/$stage.odb
set block [ord::get_db_block]

set instances [dict create]
foreach inst [$block getInsts] { dict set instances [$inst getName] 1 }
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instances $name]} continue
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [dict exists $instances $new]} { error "cannot rename $name: $new is taken" }
  $net rename $new
  incr renamed
}
puts "nets renamed: $renamed"
check_names
write_db $out/$stage.odb

# Bad input for the marker ECO's placement: one logic cell of release 1.0 moved by 10 um
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [string match {sg13g2_[df][ei][cl]*} [$master getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
  puts "moved_cell: [$inst getName] moved by 10 um"
  break
}

write_db $::env(BAD_DB)

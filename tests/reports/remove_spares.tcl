# Bad input for the spare report: every spare cell removed
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  # The flow marks spares and their tie nets dont_touch, which the database also enforces on removal.
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "remove_spares: $removed spare cells removed"

write_db $::env(BAD_DB)

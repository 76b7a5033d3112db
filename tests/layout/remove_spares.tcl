# Bad input for the spare check: every spare cell in the south-west quarter of the core removed
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set core [$block getCoreArea]
set x_limit [expr {[$core xMin] + [$core dx] / 2}]
set y_limit [expr {[$core yMin] + [$core dy] / 2}]
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $x_limit && ([$box yMin] + [$box yMax]) / 2 < $y_limit} {
    # The flow marks spares and their tie nets dont_touch, which the database also enforces on removal.
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "remove_spares: $removed spare cells removed"

write_db $::env(BAD_DB)

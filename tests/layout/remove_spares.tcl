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
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "remove_spares: $removed spare cells removed"

write_db $::env(BAD_DB)

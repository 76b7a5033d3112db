# Bad input for the utilization check: die and core grown 2% each way after sizing
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set die [$block getDieArea]
set core [$block getCoreArea]
set grow_x [expr {round(0.02 * [$core dx])}]
set grow_y [expr {round(0.02 * [$core dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow_x}] [expr {[$die yMax] + $grow_y}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow_x}] [expr {[$core yMax] + $grow_y}]]
puts "grow_core: die and core grown by $grow_x x $grow_y database units"

write_db $::env(BAD_DB)

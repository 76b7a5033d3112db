# Spare cells of the final database
source [file dirname [info script]]/session.tcl
read_final
set block [ord::get_db_block]

# Spare instances are named spare_GROUP_CELL by the spare stage.
set physical [physical_only_masters]
set logic_area 0.0
set spares {}
set masters {}
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![string match spare_* [string map {\\ ""} [$inst getName]]]} {
    set logic_area [expr {$logic_area + $area}]
    continue
  }
  set box [$inst getBBox]
  lappend spares [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  dict incr masters [$master getName]
  set spare_area [expr {$spare_area + $area}]
}

# groups by name
set by_group [dict create]
foreach spare $spares {
  set name [string map {\\ ""} [[lindex $spare 0] getName]]
  if {![regexp {^spare_([^_]+)_} $name -> group]} { error "spare $name does not name its group" }
  dict lappend by_group $group $spare
}
set groups [dict values $by_group]

if {$logic_area == 0.0} { error "the database holds no logic cells" }

set channel [open $reports/spares.txt w]
puts $channel "Spare cells in 6_final.odb (instances named spare_*)\n"
puts $channel [format "logic cell area       %12.1f um2 (standard cells without fill, decap, antenna and spares)" $logic_area]
puts $channel [format "spare groups          %12d" [llength $groups]]
puts $channel [format "spare cells           %12d" [llength $spares]]
puts $channel [format "spare cell area       %12.1f um2" $spare_area]
puts $channel [format "share of logic area   %11.2f%%" [expr {100 * $spare_area / $logic_area}]]
if {[llength $groups] == 0} {
  puts $channel "\nNo spare cells: the database holds no instance named spare_*."
} else {
  puts $channel "\ncells by master"
  foreach master [lsort [dict keys $masters]] { puts $channel [format "  %-20s %6d" $master [dict get $masters $master]] }
  puts $channel "\ngroups: cells, centre (um), first cell"
  foreach members $groups {
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    puts $channel [format "  %3d  (%7.1f, %7.1f)  %s" [llength $members] $x $y [[lindex $members 0 0] getName]]
  }
}
close $channel
puts [read [open $reports/spares.txt]]

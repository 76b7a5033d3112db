# Spare groups for metal-only changes
source [file dirname [info script]]/setup.tcl
# The bad-input test brings settings of its own.
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
load_stage 3_4_detail.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# logic cell area
set logic_area 0.0
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set logic_area [expr {$logic_area + [master_area $master]}]
  set box [$inst getBBox]
  lappend cell_points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set group_area 0.0
foreach {role master_name} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no spare master $master_name" }
  set group_area [expr {$group_area + [master_area $master]}]
}
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
  set group_area [expr {$group_area + [master_area [$db findMaster $master_name]]}]
}
set area_groups [expr {int(ceil($spare_area_share * $logic_area / $group_area))}]

# Group sites. Every placed cell falls in a bin, and sites are taken farthest-first over the occupied
# bins until every bin is within reach and the groups make up their share of the area.
set bin [dbu $spare_bin]
set occupied {}
foreach {x y} $cell_points {
  dict set occupied [expr {$x / $bin}],[expr {$y / $bin}] 1
}
set bin_x {}
set bin_y {}
foreach key [lsort [dict keys $occupied]] {
  lassign [split $key ,] column row
  lappend bin_x [expr {($column + 0.5) * $bin}]
  lappend bin_y [expr {($row + 0.5) * $bin}]
}
set count [llength $bin_x]

set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set next 0
set best Inf
for {set index 0} {$index < $count} {incr index} {
  set distance [expr {hypot([lindex $bin_x $index] - $centre_x, [lindex $bin_y $index] - $centre_y)}]
  if {$distance < $best} { set best $distance; set next $index }
}

set reach [dbu [expr {$spare_reach - $spare_reach_margin}]]
set nearest [lrepeat $count Inf]
set sites {}
while {1} {
  set site_x [lindex $bin_x $next]
  set site_y [lindex $bin_y $next]
  lappend sites $site_x $site_y
  set farthest 0.0
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {min([lindex $nearest $index], hypot([lindex $bin_x $index] - $site_x, [lindex $bin_y $index] - $site_y))}]
    lset nearest $index $distance
    if {$distance > $farthest} { set farthest $distance; set next $index }
  }
  if {$farthest <= $reach && [llength $sites] / 2 >= $area_groups} break
}
set groups [expr {[llength $sites] / 2}]

# The core clock's own net, behind the clock mux, so that the spare flops join the core tree.
set mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set clock_net [[$mux findITerm X] getNet]

# Groups. Gate inputs are tied high and flop inputs low, so that each tie cell keeps within the fanout
# limit, and the reset is held released. The flops stay free of dont_touch, since the tree builder
# must buffer their clock pins.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach {site_x site_y} $sites {
  set prefix spare_$index
  set high_net [odb::dbNet_create $block ${prefix}_high]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set x [expr {int($site_x) - [dbu 12.0]}]
  set y [expr {int($site_y)}]
  foreach {master_name output net} [list sg13g2_tiehi L_HI $high_net sg13g2_tielo L_LO $low_net] {
    set tie [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_[string range $master_name 7 end]]
    [$tie findITerm $output] connect $net
    $tie setLocation $x [expr {$y + $row_height}]
    $tie setPlacementStatus PLACED
    incr x [[$tie getMaster] getWidth]
  }
  set x [expr {int($site_x) - [dbu 12.0]}]
  foreach {role master_name} $spare_group {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      set pin [$inst findITerm [$mterm getName]]
      switch [$mterm getName] {
        CLK { $pin connect $clock_net }
        RESET_B { $pin connect $high_net }
        D - SCD - SCE { $pin connect $low_net }
        default { $pin connect $high_net }
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if {$role eq "flop"} {
      set x [expr {int($site_x) - [dbu 12.0] + [dbu 4.0]}]
      set y [expr {$y - $row_height}]
    }
  }
  incr index
}

detailed_placement
check_placement -verbose
global_connect

foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# Global connections skip dont_touch cells, so the spares are protected only once connected.
set_dont_touch [get_nets {spare_*_high spare_*_low}]
set_dont_touch [get_cells {spare_*_tiehi spare_*_tielo spare_*_nand spare_*_nor spare_*_inv spare_*_buf}]

# Reach, measured from each cell to the nearest group's middle after legalizing
set sum_x {}
set sum_y {}
set members {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  dict incr sum_x $index [expr {([$box xMin] + [$box xMax]) / 2}]
  dict incr sum_y $index [expr {([$box yMin] + [$box yMax]) / 2}]
  dict incr members $index
}
set group_x {}
set group_y {}
dict for {index size} $members {
  lappend group_x [expr {double([dict get $sum_x $index]) / $size}]
  lappend group_y [expr {double([dict get $sum_y $index]) / $size}]
}
set worst 0.0
foreach {x y} $cell_points {
  set nearest Inf
  foreach gx $group_x gy $group_y {
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  set worst [expr {max($worst, $nearest)}]
}

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}] }
}
set report [open $reports/4_spares.txt w]
puts $report [format "logic cell area: %.0f um2" $logic_area]
puts $report [format "spare groups: %d (%d for the area share), %.1f um2 each" $groups $area_groups $group_area]
puts $report [format "spare cell area: %.0f um2, %.2f%% of the logic cell area" $spare_area [expr {100.0 * $spare_area / $logic_area}]]
puts $report [format "farthest cell from a group: %.1f um" [microns $worst]]
close $report
puts [exec cat $reports/4_spares.txt]

if {[microns $worst] > $spare_reach} { error "a cell is [format %.1f [microns $worst]] um from the nearest spare group" }
save_stage 4_1_spares.odb

# Scan flop swap by odb, sourced on the floorplan before the power grid
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} { error "scan_replace: no scan_en port net" }
set scan_enable_net [$scan_enable_port getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {![regexp {^sg13g2_(dfrbpq?_\d+)$} $name -> flavour]} {
    if {![string match sg13g2_s* $name]} { lappend kept "[$inst getName] $name" }
    continue
  }
  set twin [$db findMaster sg13g2_s$flavour]
  if {$twin eq "NULL"} { error "scan_replace: no scan twin sg13g2_s$flavour for [$inst getName]" }

  # connections and place of the plain flop
  set inst_name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }

  # The scan input loops back to the flop's own Q until the chains are stitched after
  # placement, so that it pulls on nothing while the cells are placed.
  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set q_net [odb::dbNet_create $block ${inst_name}_q]
    $q connect $q_net
  }
  [$scan findITerm SCD] connect [$q getNet]
  [$scan findITerm SCE] connect $scan_enable_net
  incr swapped
}

puts "scan_replace: $swapped flops swapped, [llength $kept] sequential cells without a scan twin"
foreach line $kept { puts "scan_replace: kept $line" }

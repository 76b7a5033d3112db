# Cells and net pins of release 1.0's final database, for the marker ECO's stages to compare against
source [file dirname [info script]]/../../flow/session.tcl
set base [require $::env(ECO_BASE)]
read_db $base
set block [ord::get_db_block]

# One Tcl list a line, since names hold brackets and escapes. The cell list is the output that make
# looks for, so it takes its name last.
file delete $out/base_cells.txt
set cells [open $out/base_cells.part w]
foreach inst [$block getInsts] {
  puts $cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
close $cells

set nets [open $out/base_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set pins [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  puts $nets [list [$net getName] {*}[lsort $pins]]
}
close $nets
file rename -force $out/base_cells.part $out/base_cells.txt
puts "base: [llength [$block getInsts]] cells, [llength [$block getNets]] nets of $base"

# Parasitics of the final database with the GDS metal fill of some layers added
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routed.tcl
set case $::env(FILL_CASE)
set layers $::env(FILL_LAYERS)
set shapes $out/fill_effect/fill_shapes.txt
read_db $out/6_final.odb
set out $out/fill_effect

# OpenRCX takes no fill objects (dbFill) into its search, but it does take the wires of supply
# nets. The fill therefore goes in as the wires of a ground net of its own, which no pin touches.
set block [ord::get_db_block]
if {[$block findNet metal_fill] ne "NULL"} { error "the database already holds a net metal_fill" }
set fill_net [odb::dbNet_create $block metal_fill]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]

set tech [ord::get_db_tech]
set added {}
foreach layer $layers {
  if {[$tech findLayer $layer] eq "NULL"} { error "no layer $layer" }
  dict set added $layer 0
}
if {[[ord::get_db_block] getDbUnitsPerMicron] != 1000} { error "the fill boxes are in nanometres, the database is not" }
set channel [open $shapes]
gets $channel title
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    fill {
      lassign $line - layer left bottom right top
      if {![dict exists $added $layer]} continue
      odb::dbSBox_create $fill_wire [$tech findLayer $layer] $left $bottom $right $top FILLWIRE
      dict incr added $layer
    }
    window {}
    default { error "$shapes: unknown line '$line'" }
  }
}
close $channel
dict for {layer count} $added {
  if {$count == 0} { error "$shapes holds no $layer fill" }
  puts "$layer: $count fill boxes"
}

extract_corners fill_$case 0
foreach corner [dict keys $corner_capacitance] {
  if {![file size $out/fill_${case}_rcx_$corner.spef]} { error "empty parasitics for $corner" }
}

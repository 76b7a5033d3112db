# Bad input for the equivalence check: a copy of the edited database with the inputs of one
# copied gate swapped, on a gate whose function changes with the swap
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set pairs {sg13g2_a21oi A1 B1 sg13g2_o21ai A1 B1 sg13g2_nand2b A_N B sg13g2_nor2b A B_N sg13g2_mux2 A0 A1}
set copied {}
foreach inst [$block getInsts] {
  if {[regexp {^eco_markers_(\d+)$} [$inst getName] -> index]} { lappend copied [list $index $inst] }
}
set victim ""
foreach entry [lsort -integer -index 0 $copied] {
  set inst [lindex $entry 1]
  regsub {_\d+$} [[$inst getMaster] getName] "" family
  foreach {kind first second} $pairs {
    if {$family ne $kind} continue
    set first_net [[$inst findITerm $first] getNet]
    set second_net [[$inst findITerm $second] getNet]
    if {$first_net eq "NULL" || $second_net eq "NULL" || $first_net eq $second_net} continue
    set victim $inst
    break
  }
  if {$victim ne ""} break
}
if {$victim eq ""} { error "no copied gate with two distinct inputs to swap" }

[$victim findITerm $first] disconnect
[$victim findITerm $second] disconnect
[$victim findITerm $first] connect $second_net
[$victim findITerm $second] connect $first_net
puts "swapped $first and $second of [$victim getName] ([[$victim getMaster] getName])"
write_db $::env(BAD_DB)
write_verilog $::env(BAD_NETLIST)

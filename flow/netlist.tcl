# Final netlists
source [file dirname [info script]]/session.tcl
read_final

# The full netlist lists every instance. Gate simulation takes the second, in which fill, decap
# and antenna cells are left out since the cell models have no use for them.
write_verilog $out/6_final.v
set physical [physical_only_masters]
puts "left out of 6_final_logic.v: $physical"
write_verilog -remove_cells $physical $out/6_final_logic.v

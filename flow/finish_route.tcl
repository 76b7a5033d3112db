# Filler cells, supply check and routed timing ahead of the ECO
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
source [file dirname [info script]]/routed.tcl
read_db $out/5_2_route.odb
set block [ord::get_db_block]

# The spares are dont_touch and were connected when they were made.
suppress_message ODB 383

filler_placement -prefix fill_ $fill_cells
check_placement -verbose
global_connect

foreach name {VDD VSS} {
  if {![check_power_grid -net $name]} { error "supply $name is not connected" }
}
save_stage 6_1_fill.odb

# Routed timing on parasitics extracted once, with a file for each corner. With several corners
# in one session, the extraction reached only one of them.
extract_corners 6_1_fill
set tables [time_modes 6_1_fill]

set report [open $reports/6_1_fill.txt w]
puts $report "Routed timing before the ECO, OpenRCX parasitics (ns)\n"
puts $report $tables
puts $report "Cells"
dict for {kind count} [cell_counts] { puts $report [format "%-20s %7d" $kind $count] }
close $report
puts [exec cat $reports/6_1_fill.txt]

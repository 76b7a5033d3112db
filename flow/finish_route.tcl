# Filler cells, supply check and routed timing
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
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
save_stage 6_final.odb

# Routed timing on the router's extraction, every corner alike. The SDC picks its reference
# registers from the extracted tree, and the extraction runs again after it because a load set
# after the parasitics is timed wrongly until they are read again.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $constraints/flow.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

proc hold_slack {corner} {
  return [ns [lindex [lsort -real [lmap end [find_timing_paths -path_delay min -corner $corner -group_path_count 1] { $end slack }]] 0]]
}
proc setup_slack {corner} {
  return [ns [lindex [lsort -real [lmap end [find_timing_paths -path_delay max -corner $corner -group_path_count 1] { $end slack }]] 0]]
}

set report [open $reports/6_final.txt w]
puts $report "Routed timing, func with test controls free, OpenRCX parasitics (ns)\n"
foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.3f  hold %7.3f" $corner [setup_slack $corner] [hold_slack $corner]]
}
puts $report [format "setup TNS, all corners: %.3f" [ns [sta::total_negative_slack_cmd max]]]
puts $report "\nCells"
dict for {kind count} [cell_counts] { puts $report [format "%-20s %7d" $kind $count] }
close $report
sta::redirect_file_begin $reports/6_final_paths.txt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 3
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 3
}
sta::redirect_file_end
puts [exec cat $reports/6_final.txt]

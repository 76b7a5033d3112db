# Setup and hold repair on the built clock tree
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
source [file dirname [info script]]/routed.tcl
load_clocked_stage 4_2_cts.odb placement
set block [ord::get_db_block]
corner_wire_rc
estimate_parasitics -placement

set_dont_use $dont_use_cells
# The spares are dont_touch and were connected when they were made.
suppress_message ODB 383

proc hold_slack {corner} {
  return [ns [lindex [lsort -real [lmap end [find_timing_paths -path_delay min -corner $corner -group_path_count 1] { $end slack }]] 0]]
}
proc hold_short {margin} {
  global corner_capacitance
  foreach corner [dict keys $corner_capacitance] {
    if {[hold_slack $corner] < $margin} { return 1 }
  }
  return 0
}
proc summary {label} {
  return [format "%-22s setup WNS %8.3f  TNS %11.3f  hold slow %7.3f  fast %7.3f  typ %7.3f" $label \
    [ns [sta::worst_slack_cmd max]] [ns [sta::total_negative_slack_cmd max]] [hold_slack slow] [hold_slack fast] [hold_slack typ]]
}
set figures [list [summary "after the tree"]]
sta::redirect_file_begin $reports/4_hold_before.txt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
report_checks -path_delay min -corner typ -group_path_count 5 -digits 3
sta::redirect_file_end

# Setup repair to a margin
# Every endpoint is repaired to the margin, not only the worst, since routing still takes up to
# 0.57 ns from paths that this estimate passes.
repair_timing -setup -setup_margin $tree_setup_margin -max_passes $tree_setup_passes -repair_tns 100
lappend figures [summary "after setup repair"]

# Rebuffer chains
# The repair strings rebuffer cells along side paths here too. A run of 17 on the vrd_ready path
# lost 0.7 ns when it was legalized, so the runs are taken out and sizing alone repairs again.
set chained [rebuffer_chains $rebuffer_chain_min]
# An empty list would strip every buffer of the design.
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $tree_setup_margin -max_passes $tree_setup_passes -repair_tns 100 -skip_buffering
}
lappend figures [summary "[llength $chained] chain buffers out"]

# Hold is repaired against every corner at once. The first pass keeps most of the setup margin,
# since without it a delay cell on the seg_len inputs took 0.7 ns from seg_ready. Paths whose
# setup already fails get delay too when the first pass leaves any corner short of the margin,
# because hold is met in every mode and setup is an RTL matter.
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
if {[hold_short $hold_margin]} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -allow_setup_violations
}
lappend figures [summary "after hold repair"]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
lappend figures [summary "legalized"]

# Legalizing takes some of the margin, so hold is repaired once more if a corner is left short
# of half of it.
if {[hold_short [expr {$hold_margin / 2}]]} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -allow_setup_violations
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  lappend figures [summary "hold repaired again"]
}

set report [open $reports/4_repair.txt w]
puts $report "Timing repair after the tree, func with test controls free, placement parasitics scaled for each corner (ns)\n"
puts $report [join $figures \n]
puts $report "\nCells"
dict for {kind count} [cell_counts] { puts $report [format "%-20s %7d" $kind $count] }
close $report
sta::redirect_file_begin $reports/4_repair_paths.txt
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_checks -path_delay min -corner typ -group_path_count 3 -digits 3
sta::redirect_file_end
puts [exec cat $reports/4_repair.txt]

save_stage 4_3_repair.odb

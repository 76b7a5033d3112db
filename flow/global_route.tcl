# Global route, repair on its parasitics and antenna diodes
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
source [file dirname [info script]]/routed.tcl
source [file dirname [info script]]/electrical.tcl
load_clocked_stage 4_3_repair.odb placement
set block [ord::get_db_block]
corner_wire_rc
estimate_parasitics -placement

# The smallest buffer stays out, as at placement: a buf_1 that repair puts on a long routed net
# breaks the limits once extracted.
set_dont_use [concat $dont_use_cells $small_buffers]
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
  return [format "%-24s setup WNS %8.3f  TNS %11.3f  hold slow %7.3f  fast %7.3f  typ %7.3f" $label \
    [ns [sta::worst_slack_cmd max]] [ns [sta::total_negative_slack_cmd max]] [hold_slack slow] [hold_slack fast] [hold_slack typ]]
}
proc electrical {label} {
  return [format "%-24s pins over max slew %d, over max capacitance %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set figures [list [summary "placement estimate"]]
set checks {}

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $reports/5_congestion.rpt -verbose

estimate_parasitics -global_routing
lappend figures [summary "global route"]

# Repair on the routes' parasitics. The cells that move are routed again incrementally. Hold is
# repaired only where it costs no setup: on the slot directory route, trading setup for hold here
# took setup from -5.30 to -7.33 ns and still left hold 0.5 ns short, so what remains is for the
# ECO on the routed database.
lappend checks [electrical "global route"]
set before [instance_names]
start_placer
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# Only the SRAM pins that repair_design leaves over a limit get a buffer, since with the placer
# started every insert_buffer legalizes the whole placement (about 4 minutes on 119,865 cells).
set macro_buffers [buffer_macro_pins $macro_input_reach $macro_output_reach $macro_pin_buffer [electrical_violators]]
lappend checks [electrical "after repair_design"]
repair_timing -setup -setup_margin 0.0 -max_passes $setup_repair_passes -repair_tns 0 -skip_last_gasp
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
# Buffers are pulled in last, since a repair after a move waits on the old routes of every moved cell.
set pulled [pull_in_buffers $before $buffer_box_tolerance]
# A diode beside each SRAM input and each cell input that an SRAM drives, placed and routed with the
# repaired cells (electrical.tcl).
set sram_diodes [macro_diodes $antenna_diode $sram_diode_reach $gate_diode_reach sram_diode_]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
lappend figures [summary "repaired"]
lappend checks [electrical "repaired, legalized"]

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/5_grt_antennas.txt

estimate_parasitics -global_routing
lappend figures [summary "with antenna diodes"]

set report [open $reports/5_grt.txt w]
puts $report "Global route, func with test controls free, global-route parasitics scaled for each corner (ns)\n"
puts $report [join $figures \n]
puts $report ""
puts $report [join $checks \n]
puts $report "SRAM pins given a buffer: $macro_buffers"
puts $report "new buffers pulled back to their nets: $pulled"
puts $report "antenna diodes put beside SRAM pins and the cell pins that SRAMs drive: $sram_diodes"
puts $report "\nGlobal route ended without overflow, since it stops on any."
puts $report "\nCells"
dict for {kind count} [cell_counts] { puts $report [format "%-20s %7d" $kind $count] }
close $report
sta::redirect_file_begin $reports/5_grt_paths.txt
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_checks -path_delay min -corner typ -group_path_count 3 -digits 3
sta::redirect_file_end
puts [exec cat $reports/5_grt.txt]

save_stage 5_1_grt.odb

# worst paths
source [file dirname [info script]]/paths.tcl
set report [open $reports/5_grt.txt a]
puts $report "\n[worst_paths max]\n\n[worst_paths min]"
close $report

# Routed timing of one mode at every corner, on the extracted parasitics
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
source [file dirname [info script]]/routed.tcl
source [file dirname [info script]]/paths.tcl
set stage $::env(ROUTED_STAGE)
set mode $::env(MODE)

# The SDC picks its reference registers from the extracted tree, and the parasitics are read
# again after it because a load set after them is timed wrongly until they are.
read_db $out/$stage.odb
read_corner_parasitics $stage
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
read_corner_parasitics $stage

set report [open $reports/${stage}_timing_$mode.txt w]
puts $report "Routed timing of $stage, mode $mode, OpenRCX parasitics (ns)\n"
puts $report [format "%-5s %9s %11s %6s   %9s %9s %6s" corner "setup WNS" TNS fail "hold WNS" TNS fail]
foreach corner [dict keys $corner_capacitance] {
  lassign [check_figures max $corner] setup_worst setup_total setup_count
  lassign [check_figures min $corner] hold_worst hold_total hold_count
  puts $report [format "%-5s %9.3f %11.3f %6d   %9.3f %9.3f %6d" $corner $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
}
puts $report "\nPins over their slew and capacitance limits"
foreach corner [dict keys $corner_capacitance] {
  set line [format "%-5s" $corner]
  foreach {kind label} {max_slew slew max_capacitance capacitance} {
    sta::redirect_string_begin
    report_check_types -scenes $corner -$kind -violators -max_count 1000000
    set text [sta::redirect_string_end]
    set pins {}
    foreach row [split $text \n] {
      if {[regexp {^(\S+)\s.*\(VIOLATED\)} $row -> pin]} { lappend pins $pin }
    }
    append line [format "  %s %5d" $label [llength [lsort -unique $pins]]]
  }
  puts $report $line
}
puts $report "\nWorst hold endpoints"
foreach corner [dict keys $corner_capacitance] {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 20 -slack_max 0.0] {
    puts $report [format "%-5s %7.3f %s from %s" $corner [ns [$end slack]] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
  }
}
puts $report "\n[worst_paths max]\n\n[worst_paths min]"
close $report

sta::redirect_file_begin $reports/${stage}_timing_${mode}_paths.txt
foreach corner [dict keys $corner_capacitance] {
  report_checks -path_delay max -corner $corner -group_path_count 3 -digits 3
  report_checks -path_delay min -corner $corner -group_path_count 3 -digits 3
}
sta::redirect_file_end
puts [exec cat $reports/${stage}_timing_$mode.txt]

# Placed timing at the slow corner in func, hold at slow and fast
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/paths.tcl
load_stage 3_4_detail.odb func.sdc
set_routing_layers -signal $route_layer_bottom-$route_layer_top
estimate_parasitics -placement

proc ns {seconds} { return [sta::time_sta_ui $seconds] }

# Start, end, slack and depth of the worst paths, with the unit that the end register is in.
proc path_table {ends {count 20}} {
  set lines {}
  foreach end [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 [expr {$count - 1}]] {
    set path [$end path]
    # The path's pins begin with the clock network, which ends at a register's or macro's clock pin.
    set pins [lreverse [$path pins]]
    set first 0
    foreach pin $pins {
      incr first
      if {[regexp {/([AB]_)?(BIST_)?CLK$} [get_full_name $pin]]} break
    }
    if {$first == [llength $pins]} { set first 0 }
    set levels -1
    set start ""
    foreach pin [lrange $pins $first end] {
      if {$start eq ""} { set start [get_full_name $pin] }
      if {[get_property $pin direction] eq "output"} { incr levels }
    }
    set finish [get_full_name [$end pin]]
    set unit [lindex [split [string map {\\ ""} $finish] ./] 0]
    lappend lines [format "%8.3f %4d  %-16s %s -> %s" [ns [$end slack]] $levels $unit $start $finish]
  }
  return [join $lines \n]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set read_pins {}
foreach name $macros { lappend read_pins {*}[get_pins -quiet [list $name/A_DOUT* $name/B_DOUT*]] }

set report [open $reports/3_timing.txt w]
puts $report "Placed timing, func, ideal clocks, 5% OCV and clock uncertainty\n"
foreach {side corner} {max slow min slow min fast} {
  puts $report [format "worst %s slack at %s: %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
    [ns [lindex [lsort -real [lmap end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] { $end slack }]] 0]]]
}
puts $report [format "setup TNS, all corners: %.3f ns" [ns [sta::total_negative_slack_cmd max]]]

puts $report "\nWorst setup paths at slow: slack, logic levels, unit, start -> end"
puts $report [path_table [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]]
puts $report "\nWorst SRAM read paths at slow"
puts $report [path_table [find_timing_paths -path_delay max -corner slow -through $read_pins -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] 12]
puts $report "\nWorst hold paths at slow"
puts $report [path_table [find_timing_paths -path_delay min -corner slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 10]
puts $report "\nWorst hold paths at fast"
puts $report [path_table [find_timing_paths -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 10]
puts $report "\n[worst_paths max]\n\n[worst_paths min]"
close $report

sta::redirect_file_begin $reports/3_timing_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -corner slow -through $read_pins -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
sta::redirect_file_end

puts [exec cat $reports/3_timing.txt]

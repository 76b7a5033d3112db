# Worst paths of one side with their units, depth, delays and span

proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} { error "no block pin [get_full_name $pin]" }
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  if {!$found} { error "no location for pin [get_full_name $pin]" }
  return [list [microns $x] [microns $y]]
}

proc path_unit {name} { return [lindex [split [string map {\\ ""} $name] ./] 0] }

# The delays are summed from the path report, which has a line for each pin. The increment at a
# cell's output pin is cell delay, and every other increment is wire delay.
proc worst_paths {side {count 10}} {
  set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 [expr {$count - 1}]]
  if {![llength $ends]} { error "no $side paths to report" }

  sta::set_report_path_format full
  sta::set_report_path_fields 1 0 0 0 0 0 0 0
  sta::set_report_path_digits 4
  set title [expr {$side eq "max" ? "setup" : "hold"}]
  set lines [list "Worst $title paths: slack, corner, logic levels, cell and wire delay (ns), start to end pin distance (um), units, pins" \
    [format "%8s %-5s %6s %7s %7s %8s  %s" slack corner levels cell wire distance "start unit -> end unit, start pin -> end pin"]]
  foreach end $ends {
    set path [$end path]
    set pins [lreverse [$path pins]]
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    if {![regexp -line {^Corner: (\S+)} $text -> corner]} { error "no corner in the report of the path to [get_full_name [$end pin]]" }

    # arrival lines only, up to the data arrival time
    set increments {}
    foreach line [split [lindex [split [string map [list "data arrival time" \x01] $text] \x01] 0] \n] {
      if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\(} $line -> increment name]} {
        lappend increments [list $increment $name]
      }
    }

    # The data path starts at the clock pin of the start register or macro, or at the input
    # port. A clock gate's pin on the way matches a pattern too, so the start is found from the
    # startpoint back. An ideal clock network is one line in the report, so the lines are matched
    # from the start pin on.
    set names [lmap pin $pins { get_full_name $pin }]
    set first [lsearch -exact $names [get_full_name [get_property $end startpoint]]]
    if {$first < 0} { error "the startpoint of the path to [get_full_name [$end pin]] is not on it" }
    if {$first > 0 && [get_property [lindex $pins $first] direction] eq "output"} { incr first -1 }
    set line_first [lsearch -exact -index 1 $increments [get_full_name [lindex $pins $first]]]
    if {$line_first < 0 || [llength $increments] - $line_first != [llength $pins] - $first} {
      error "the report of the path to [get_full_name [$end pin]] does not follow its pins"
    }
    set increments [concat [lrepeat $first {}] [lrange $increments $line_first end]]
    set cell 0.0
    set wire 0.0
    set levels [expr {[get_property [lindex $pins $first] is_port] ? 0 : -1}]
    for {set index [expr {$first + 1}]} {$index < [llength $pins]} {incr index} {
      set pin [lindex $pins $index]
      lassign [lindex $increments $index] increment name
      if {$name ne [get_full_name $pin]} { error "report line $name does not match path pin [get_full_name $pin]" }
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $increment}]
        incr levels
      } else {
        set wire [expr {$wire + $increment}]
      }
    }
    set start [lindex $pins $first]
    lassign [pin_location $start] start_x start_y
    lassign [pin_location [$end pin]] end_x end_y
    set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set start_name [get_full_name $start]
    set end_name [get_full_name [$end pin]]
    lappend lines [format "%8.3f %-5s %6d %7.3f %7.3f %8.1f  %s -> %s, %s -> %s" [sta::time_sta_ui [$end slack]] $corner \
      $levels $cell $wire $distance [path_unit $start_name] [path_unit $end_name] $start_name $end_name]
  }
  return [join $lines \n]
}

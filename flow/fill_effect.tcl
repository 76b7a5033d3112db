# Capacitance and timing of the final database with and without its metal fill
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
source [file dirname [info script]]/routed.tcl
set metals $::env(FILL_METALS)
set shapes $out/fill_effect/fill_shapes.txt
set database $out/6_final.odb
read_db $database
set out $out/fill_effect

# windows
set windows {}
set channel [open $shapes]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "window"} {
    lassign $line - name left bottom right top density
    dict set windows $name [list $left $bottom $right $top $density]
  }
}
close $channel
if {[lsort [dict keys $windows]] ne {dense sparse}} { error "$shapes names no dense and sparse window" }

# Signal nets whose pins all stand inside a window, by names as the SPEF writes them
proc plain {name} { return [string map {\\ ""} $name] }
set members [dict create dense {} sparse {}]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] || ![llength [$net getITerms]]} continue
  dict for {name box} $windows {
    lassign $box left bottom right top
    set inside 1
    foreach iterm [$net getITerms] {
      set bounds [[$iterm getInst] getBBox]
      if {[$bounds xMin] < $left || [$bounds yMin] < $bottom || [$bounds xMax] > $right || [$bounds yMax] > $top} {
        set inside 0
        break
      }
    }
    if {$inside} { dict lappend members $name [plain [$net getName]] }
  }
}
dict for {name nets} $members {
  if {[llength $nets] < 20} { error "only [llength $nets] nets inside the $name window" }
}

# Total capacitance of each net in a SPEF, in pF
proc net_capacitance {file} {
  set channel [open $file]
  set names {}
  set found {}
  set unit ""
  while {[gets $channel line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {![regexp {^\*C_UNIT ([0-9.]+) PF$} $line -> unit]} { error "$file: capacitance unit '$line'" }
    } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index [plain $name]
    } elseif {[string match {\*D_NET *} $line]} {
      lassign $line - key total
      if {[dict exists $names $key]} { set key [dict get $names $key] }
      dict set found [plain $key] [expr {$total * $unit}]
    }
  }
  close $channel
  if {$unit eq "" || ![dict size $found]} { error "$file: no capacitance unit or no nets" }
  return $found
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

# Nominal capacitance, that is of the typical corner, without fill, with all fill and with one layer's
set cases [list none all {*}$metals]
foreach case $cases {
  dict set capacitance $case [net_capacitance $out/fill_${case}_rcx_typ.spef]
}
set bare [dict get $capacitance none]
set groups [dict create die [dict keys $bare] dense [dict get $members dense] sparse [dict get $members sparse]]

# The report is written under another name first, so that a session that stops halfway leaves none.
set report [open $reports/fill_effect.part w]
puts $report "Effect of the metal fill on extracted capacitance and timing, $database"
puts $report "Fill of [join $metals {, }] added as grounded wires before extraction (nominal OpenRCX model)\n"
dict for {name box} $windows {
  lassign $box left bottom right top density
  puts $report [format "%-6s window %.0f %.0f %.0f %.0f um, Metal2 to Metal4 drawn %.1f%%, %d nets inside" \
    $name [microns $left] [microns $bottom] [microns $right] [microns $top] [expr {100 * $density}] [llength [dict get $members $name]]]
}

puts $report "\nTotal net capacitance (pF) and its increase with fill (%)"
puts $report [format "%-6s %7s %10s %10s %7s  %-25s  %s" nets count bare filled total "per net: median p90 max" "by layer: [join $metals { }]"]
foreach group {die dense sparse} {
  set before 0.0
  set after 0.0
  set rises {}
  foreach net [dict get $groups $group] {
    foreach case $cases {
      if {![dict exists $capacitance $case $net]} { error "net $net is missing from the parasitics of case $case" }
    }
    set bare_net [dict get $bare $net]
    set filled_net [dict get $capacitance all $net]
    set before [expr {$before + $bare_net}]
    set after [expr {$after + $filled_net}]
    if {$bare_net > 0} { lappend rises [expr {100 * ($filled_net / $bare_net - 1)}] }
  }
  set by_layer {}
  foreach metal $metals {
    set sum 0.0
    foreach net [dict get $groups $group] { set sum [expr {$sum + [dict get $capacitance $metal $net]}] }
    lappend by_layer [format %.2f [expr {100 * ($sum / $before - 1)}]]
  }
  set total [expr {100 * ($after / $before - 1)}]
  if {$group eq "die" && $total <= 0} { error "the fill added no capacitance, so the extraction did not see it" }
  puts $report [format "%-6s %7d %10.3f %10.3f %7.2f  %6.2f %6.2f %8.1f     %s" $group [llength [dict get $groups $group]] \
    $before $after $total [percentile $rises 0.5] [percentile $rises 0.9] [percentile $rises 1.0] [join $by_layer { }]]
}

# Timing of the main mode on the flow's corner parasitics, first without fill and then with it
set ::clock_tree_built 1
read_corner_parasitics fill_none
read_sdc $constraints/func.sdc
read_corner_parasitics fill_none
set paths 10

# Worst slack of an endpoint over every path group, with that path's data arrival
proc endpoint_figures {side corner pin} {
  set ends [find_timing_paths -path_delay $side -corner $corner -to $pin -group_path_count 1000]
  if {![llength $ends]} { error "no $side path to [get_full_name $pin]" }
  set end [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0 1]
  return [list [ns [$end slack]] [ns [$end data_arrival_time]]]
}

foreach {side corner} {max slow min fast} {
  dict set figures $side none [check_figures $side $corner]
  set ranked [lsort -real -index 0 [lmap end [find_timing_paths -path_delay $side -corner $corner -group_path_count $paths -endpoint_path_count 1] {
    list [$end slack] [$end pin]
  }]]
  set pins {}
  foreach row $ranked {
    set pin [lindex $row 1]
    if {$pin ni $pins && [llength $pins] < $paths} { lappend pins $pin }
  }
  dict set worst $side [lmap pin $pins { list $pin {*}[endpoint_figures $side $corner $pin] }]
}

read_corner_parasitics fill_all
foreach {side corner} {max slow min fast} {
  dict set figures $side all [check_figures $side $corner]
  dict set worst $side [lmap row [dict get $worst $side] {
    list [get_full_name [lindex $row 0]] {*}[lrange $row 1 2] {*}[endpoint_figures $side $corner [lindex $row 0]]
  }]
}

puts $report "\nMode func, flow corner parasitics (ns)"
puts $report [format "%-12s %9s %11s %6s   %9s %11s %6s" check "WNS bare" TNS fail "WNS fill" TNS fail]
foreach {side label} {max "setup slow" min "hold fast"} {
  puts $report [format "%-12s %9.3f %11.3f %6d   %9.3f %11.3f %6d" $label {*}[dict get $figures $side none] {*}[dict get $figures $side all]]
}
foreach {side label} {max "setup at slow" min "hold at fast"} {
  puts $report "\nWorst $paths $label endpoints: slack bare, with fill, data arrival bare, with fill, change (ps, %)"
  foreach row [dict get $worst $side] {
    lassign $row pin before start after finish
    set change [expr {1000 * ($finish - $start)}]
    puts $report [format "%8.3f %8.3f %8.3f %8.3f %7.1f %6.2f  %s" $before $after $start $finish $change \
      [expr {$start != 0 ? 100 * ($finish - $start) / $start : 0}] $pin]
  }
}
close $report
file rename -force $reports/fill_effect.part $reports/fill_effect.txt
puts [exec cat $reports/fill_effect.txt]

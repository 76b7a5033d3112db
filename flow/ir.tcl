# Static IR drop of VDD and VSS as sign-off's analysis found it, placed on the final database
package require json
source [file dirname [info script]]/session.tcl

# The flow makes no estimate of its own. The limit holds at the workload's activity, which only
# sign-off's run of the workload gives. The vectorless estimate that the flow used to make took
# 1.39 times the workload's power on outline_pass and read 1.25 to 1.85 times sign-off's drop.
set signoff_out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/$design"}]
set signoff_report $signoff_out/report.json
if {![file isfile $signoff_report]} { error "no sign-off report at $signoff_report, so make signoff must run first" }
set signoff [json::json2dict [read [open $signoff_report]]]

# The report must be of this database, since the drop moves with every change of the grid or the cells.
set final_hash [lindex [exec sha256sum [require $out/6_final.odb]] 0]
set signed_hash [expr {[dict exists $signoff inputs build/flow/6_final.odb] ? [dict get $signoff inputs build/flow/6_final.odb] : ""}]
if {$signed_hash ne $final_hash} { error "$signoff_report is not of $out/6_final.odb (sha256 [string range $final_hash 0 11] against '[string range $signed_hash 0 11]')" }

if {![dict exists $signoff checks ir items]} { error "$signoff_report holds no ir group: it did not run" }
if {![dict exists $signoff figures power_mw]} { error "$signoff_report holds no power figure" }
set power_mw [dict get $signoff figures power_mw]
if {![string is double -strict $power_mw] || $power_mw <= 0} { error "unparsed power figure '$power_mw' in $signoff_report" }
set ir_status [dict get $signoff checks ir status]
set ir_notes [expr {[dict exists $signoff checks ir notes] ? [join [dict get $signoff checks ir notes] " "] : ""}]

# Worst drop of each rail, as sign-off words it:
# 1.053 % (at most 1.6), 12.6 mV at clkbuf_8_226_0_core_clk_int_regs (2291.48, 1247.7)
set supply_volts 1.2
set workload_factor 1.25
set rails {VDD VSS}
set drops [dict create]
foreach item [dict get $signoff checks ir items] {
  set name [dict get $item name]
  if {![regexp {^drop/(.+)$} $name -> rail]} continue
  set text [dict get $item text]
  if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $text -> percent limit millivolts worst_inst x y]} {
    error "unparsed ir item $name in $signoff_report: $text"
  }
  if {abs($percent * $supply_volts * 10 - $millivolts) > 0.05 * $millivolts + 0.01} {
    error "ir item $name gives $percent % and $millivolts mV, which differ at $supply_volts V"
  }
  dict set drops $rail [list $percent $limit $worst_inst $x $y [dict get $item status]]
}
foreach rail $rails {
  if {![dict exists $drops $rail]} { error "$signoff_report gives no drop of $rail" }
}

if {[lindex [dict get $drops VDD] 1] != [lindex [dict get $drops VSS] 1]} { error "sign-off holds VDD and VSS to different limits" }

read_final
set block [ord::get_db_block]

# Feed points: the TopMetal2 taps, which are the rails' only pins
set taps [dict create]
foreach rail $rails {
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} { error "no supply pin $rail" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal2"} { error "$rail has a pin on $layer" }
      dict lappend taps $rail [format "(%.1f, %.1f)" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  set count [llength [dict get $taps $rail]]
  if {![regexp "$rail over its (\[0-9\]+) pin shapes on TopMetal2" $ir_notes -> signed_count]} {
    error "sign-off's ir notes do not say where $rail is fed: $ir_notes"
  }
  if {$signed_count != $count} { error "sign-off fed $rail at $signed_count pin shapes, and the database has $count taps" }
}

# Macro boxes, with the rows named from north to south as the floorplan names them. The rows are
# taken from the placed macros, so that a database of an older row plan is named by its own rows.
set placed {}
foreach key [dict keys $macro_masters] {
  set box [[find_macro $key] getBBox]
  lappend placed [list u_$key [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set macros {}
set row_names [dict keys $macro_rows]
set row_index -1
set row_bottom Inf
foreach macro [lsort -real -decreasing -index 4 $placed] {
  lassign $macro name x0 y0 x1 y1
  if {$y1 <= $row_bottom} {
    incr row_index
    if {$row_index >= [llength $row_names]} { error "the macros stand in more rows than the floorplan names" }
    set row_bottom $y0
  } else {
    set row_bottom [expr {min($row_bottom, $y0)}]
  }
  lappend macros [list $name [lindex $row_names $row_index] $x0 $y0 $x1 $y1]
}

# The nearest macro edge, and the side of the macro that the point lies on
proc nearest_macro {x y} {
  global macros
  set best {}
  foreach macro $macros {
    lassign $macro name row x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    if {$distance == 0.0} {
      set side "over"
    } elseif {$dy >= $dx} {
      set side [expr {$y > $y1 ? "north of" : "south of"}]
    } else {
      set side [expr {$x > $x1 ? "east of" : "west of"}]
    }
    set best [list $distance $side $name $row]
  }
  return $best
}

# The unit is the top instance of the hierarchical name, and cells that the flow added sit at the top.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} { return $unit }
  return "top level"
}

set current_ma [expr {$power_mw / $supply_volts}]
set limit_mv [expr {[lindex [dict get $drops VDD] 1] * $workload_factor * $supply_volts * 10}]

set report_file [expr {[info exists ::env(IR_REPORT)] ? $::env(IR_REPORT) : "$reports/ir.txt"}]
set channel [open $report_file w]
puts $channel "Static IR drop of 6_final.odb, from sign-off's analysis ($signoff_report, ir group: $ir_status)"
puts $channel "Sign-off solves each rail at the typical corner with the workload's activity and the kit's layer"
puts $channel "resistances, fed at the TopMetal2 taps as ideal sources. The flow makes no estimate of its own.\n"
puts $channel [format "Power at the workload (typ)   %.1f mW, %.1f mA per rail at %.2f V" $power_mw $current_ma $supply_volts]
puts $channel [format "Power at %.2f times it        %.1f mW, %.1f mA per rail\n" $workload_factor [expr {$power_mw * $workload_factor}] [expr {$current_ma * $workload_factor}]]

puts $channel "Feed points, TopMetal2 tap centres (um)"
foreach rail $rails { puts $channel "  $rail  [join [dict get $taps $rail] {, }]" }
puts $channel ""

puts $channel "Drop is linear in current, so the drop at $workload_factor times the workload is scaled from sign-off's."
puts $channel [format "%-4s %10s %8s %14s %8s %14s  %s" rail "workload mV" "%" "x$workload_factor mV" "%" "share of limit" "sign-off"]
foreach rail $rails {
  lassign [dict get $drops $rail] percent limit worst_inst x y status
  set millivolts [expr {$percent * $supply_volts * 10}]
  set scaled [expr {$millivolts * $workload_factor}]
  puts $channel [format "%-4s %10.2f %7.3f%% %14.2f %7.3f%% %13.1f%%  %s" $rail $millivolts $percent $scaled \
    [expr {$percent * $workload_factor}] [expr {100 * $scaled / $limit_mv}] $status]
}
puts $channel [format "Limit: %.1f%% of the supply at the workload, %.1f%% (%.1f mV) at %.2f times it." \
  [lindex [dict get $drops VDD] 1] [expr {[lindex [dict get $drops VDD] 1] * $workload_factor}] $limit_mv $workload_factor]
puts $channel ""

puts $channel "Worst pin of each rail"
foreach rail $rails {
  lassign [dict get $drops $rail] percent limit worst_inst x y status
  lassign [nearest_macro $x $y] distance side macro row
  set place [expr {$side eq "over" ? "over $macro (row $row)" : [format "%.1f um %s %s (row %s)" $distance $side $macro $row]}]
  puts $channel [format "  %-4s %s at (%.1f, %.1f), %s, unit %s" $rail $worst_inst $x $y $place [unit_of $worst_inst]]
}
puts $channel ""

# The chip's grid drops further between its supply and the taps, so its budget must hold the block's share on top.
set worst_scaled 0.0
foreach rail $rails {
  set scaled [expr {[lindex [dict get $drops $rail] 0] * $supply_volts * 10 * $workload_factor}]
  if {$scaled > $worst_scaled} {
    set worst_scaled $scaled
    set worst_rail $rail
  }
}
puts $channel "Chip budget"
puts $channel [format "  The block's grid takes %.2f mV (%.2f%% of the supply, %.1f%% of the limit) on %s at %.2f times the" \
  $worst_scaled [expr {$worst_scaled / ($supply_volts * 10)}] [expr {100 * $worst_scaled / $limit_mv}] $worst_rail $workload_factor]
puts $channel "  workload, measured from the taps. The chip must budget that much on top of its own drop to the taps."
close $channel
puts [read [open $report_file]]

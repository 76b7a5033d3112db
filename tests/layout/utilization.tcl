# Utilization of the frozen core as built
source [file dirname [info script]]/layout.tcl

run_check utilization {
  set block [open_layout]
  set core [core_area $block]
  set totals [class_totals $block]

  puts [format "%-28s %9s %14s %9s" class cells "area (um2)" "of core"]
  foreach {class label} {macro macros logic "logic cells" spare "spare cells" decap decap fill fill tap "taps and antenna diodes"} {
    lassign [dict get $totals $class] count area
    table_row $label [group_digits $count] [group_digits $area] [format %.2f%% [expr {100.0 * $area / $core}]]
  }
  table_row core "" [group_digits $core]

  # The outline was frozen with the RTL, so the die and core must be the ones of the settings.
  set margin_x [expr {round($core_margin / $site_width) * $site_width}]
  set margin_y [expr {round($core_margin / $row_height) * $row_height}]
  set frozen_core [list $margin_x $margin_y [expr {$margin_x + $core_sites * $site_width}] [expr {$margin_y + $core_rows * $row_height}]]
  set frozen_die [list 0.0 0.0 [expr {[lindex $frozen_core 2] + $margin_x}] [expr {[lindex $frozen_core 3] + $margin_y}]]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set have {}
  foreach rect [list [$block getDieArea] [$block getCoreArea]] {
    foreach value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { lappend have [expr {$value * $to_um}] }
  }
  set same 1
  foreach value $have want [concat $frozen_die $frozen_core] {
    if {abs($value - $want) > 0.001} { set same 0 }
  }
  verdict $same outline [format "die %.2f x %.2f um and core %.2f x %.2f um, frozen die %.2f x %.2f um" \
    [expr {[lindex $have 2] - [lindex $have 0]}] [expr {[lindex $have 3] - [lindex $have 1]}] \
    [expr {[lindex $have 6] - [lindex $have 4]}] [expr {[lindex $have 7] - [lindex $have 5]}] \
    [lindex $frozen_die 2] [lindex $frozen_die 3]]
  set sized_cells [[odb::dbDoubleProperty_find $block sizing_cell_area] getValue]

  # The outline was sized for macros and routed logic cells at the target, without spares, decap,
  # fill, taps and antenna diodes. The figure is reported and not judged.
  set macro_area [lindex [dict get $totals macro] 1]
  set logic_area [lindex [dict get $totals logic] 1]
  set final [expr {($macro_area + $logic_area) / $core}]
  puts [format "%-4s %-10s %s" note final [format "macros and logic cells fill %.2f%% of the core, %+.2f%% against the target, logic cells %+.1f%% since synthesis" \
    [expr {100.0 * $final}] [expr {100.0 * ($final - $target_utilization)}] [expr {100.0 * ($logic_area / $sized_cells - 1.0)}]]]
  set summary [format "frozen outline, %.2f%% as built against %.2f%% (reported only)" [expr {100.0 * $final}] [expr {100.0 * $target_utilization}]]
}

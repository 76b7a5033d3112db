# Utilization of the core, at floorplan sizing and as built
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

  # The floorplan records the areas that sized the outline. They are held against the core of
  # this database, so a core that changed after sizing shows up here.
  set record {}
  foreach name {sizing_cell_area sizing_macro_area sizing_utilization} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} { error "the database carries no $name from the floorplan" }
    lappend record [$property getValue]
  }
  lassign $record sized_cells sized_macros recorded
  set sizing [expr {($sized_cells + $sized_macros) / $core}]
  verdict [expr {abs($sizing - $target_utilization) <= $utilization_tolerance}] sizing \
    [format "macros and cells at sizing fill %.2f%% of this core, target %.2f%% within %.2f%%" \
    [expr {100.0 * $sizing}] [expr {100.0 * $target_utilization}] [expr {100.0 * $utilization_tolerance}]]
  verdict [expr {abs($sizing - $recorded) < 1e-4}] outline \
    [format "the floorplan recorded %.2f%%, so the core %s" [expr {100.0 * $recorded}] \
    [expr {abs($sizing - $recorded) < 1e-4 ? "is the one sized" : "changed after sizing"}]]
  set macro_area [lindex [dict get $totals macro] 1]
  verdict [expr {abs($macro_area - $sized_macros) < 1.0}] macros \
    [format "%s um2 of macros here, %s um2 at sizing" [group_digits $macro_area] [group_digits $sized_macros]]

  # The final figure includes repair, clock and hold buffers, which the outline was never sized
  # for, so it is reported and not judged.
  set logic_area [lindex [dict get $totals logic] 1]
  set final [expr {($macro_area + $logic_area) / $core}]
  puts [format "%-4s %-10s %s" note final [format "macros and logic cells fill %.2f%% of the core, %+.2f%% against the target, logic cells %+.1f%% since sizing" \
    [expr {100.0 * $final}] [expr {100.0 * ($final - $target_utilization)}] [expr {100.0 * ($logic_area / $sized_cells - 1.0)}]]]
  set summary [format "%.2f%% at sizing, %.2f%% as built (reported only)" [expr {100.0 * $sizing}] [expr {100.0 * $final}]]
}

# Database, instance classes and verdicts shared by the layout checks
source [file dirname [info script]]/../../flow/settings.tcl
source [file dirname [info script]]/../../flow/query.tcl

set failures 0
proc verdict {ok item text} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-10s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
}

proc open_layout {} {
  set path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
  if {![file readable $path]} { error "no database at $path" }
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$path holds no block" }
  return $block
}

# A master type that none of the classes expects stops the check, since its area would
# otherwise land in the logic figure unnoticed.
proc instance_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} { return macro }
  if {[string match sg13g2_fill_* $name]} { return fill }
  if {[string match sg13g2_decap_* $name]} { return decap }
  if {$type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} { return tap }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} { error "[$inst getName] is a $name of type $type, which no class covers" }
  if {[string match spare_* [$inst getName]]} { return spare }
  return logic
}

set master_areas [dict create]
proc cell_area {inst} {
  global master_areas
  set master [$inst getMaster]
  if {![dict exists $master_areas $master]} {
    dict set master_areas $master [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [dict get $master_areas $master]
}

# cell count and area per class
proc class_totals {block} {
  set totals [dict create]
  foreach class {macro logic spare decap fill tap} { dict set totals $class {0 0.0} }
  foreach inst [$block getInsts] {
    set class [instance_class $inst]
    lassign [dict get $totals $class] count area
    dict set totals $class [list [incr count] [expr {$area + [cell_area $inst]}]]
  }
  return $totals
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc group_digits {value} {
  set text [format %.0f $value]
  while {[regsub {^([-+]?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc first_few {items} {
  if {![llength $items]} { return "" }
  return ", as [join [lrange $items 0 4] {, }]"
}

proc table_row {label count area {share ""}} {
  puts [format "%-28s %9s %14s %9s" $label $count $area $share]
}

# The body runs at global level and leaves its one-line result in 'summary'. Anything that
# stops it, a missing database included, ends in a FAIL line and exit status 1.
proc run_check {name body} {
  global failures summary
  set summary ""
  if {[catch {uplevel #0 $body} message]} {
    puts "ERROR $message"
    puts "FAIL $name: the check could not run"
    exit 1
  }
  if {$failures} {
    puts "FAIL $name: $failures failed, $summary"
    exit 1
  }
  puts "PASS $name: $summary"
}

# Slack of the routed database's worst setup endpoints at placement, global route and routing
source [file dirname [info script]]/setup.tcl
set step $::env(CORRELATE_STEP)
set folder $::env(CORRELATE_DIR)
set rc [expr {[info exists ::env(CORRELATE_RC)] ? $::env(CORRELATE_RC) : $wire_rc}]
set endpoint_count 100
set corner slow
file mkdir $folder

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} { error "missing or empty input $path" }
  return $path
}

# The platform's figures with each corner's capacitance scaled like the extraction, which is
# how the global route stage used them before the fit.
proc platform_rc {} {
  global platform corner_capacitance
  set channel [open $platform/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  foreach {corner factor} $corner_capacitance {
    foreach line $lines {
      if {![regexp {^set_(layer|wire)_rc } $line]} continue
      set words [regexp -all -inline {\S+} $line]
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} { lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $factor}] }
      {*}$words -corner $corner
    }
  }
}

proc load_rc {} {
  global rc
  if {$rc eq "platform"} { platform_rc } else { source [require_file $rc] }
}

proc read_endpoints {} {
  global folder
  set channel [open [require_file $folder/routed.txt]]
  set endpoints {}
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(-?[0-9.]+) (\S+)$} $line -> slack pin]} { error "routed.txt: unparsed line '$line'" }
    lappend endpoints $pin
  }
  close $channel
  return $endpoints
}

# worst setup slack at one endpoint, or "none" where no path ends there
proc endpoint_slack {name} {
  global corner
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { return missing }
  set slacks [lmap end [find_timing_paths -path_delay max -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1] { $end slack }]
  if {![llength $slacks]} { return none }
  return [format %.4f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]]
}

proc write_slacks {file} {
  set channel [open $file w]
  foreach name [read_endpoints] { puts $channel "[endpoint_slack $name] $name" }
  close $channel
}

switch $step {
  routed {
    read_db [require_file $out/6_final.odb]
    read_spef -corner $corner [require_file $out/6_final_rcx_$corner.spef]
    set ::clock_tree_built 1
    read_sdc $constraints/func.sdc
    read_spef -corner $corner $out/6_final_rcx_$corner.spef
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange [lsort -real -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 [expr {$endpoint_count - 1}]]
    if {[llength $ends] != $endpoint_count} { error "[llength $ends] setup endpoints, not $endpoint_count" }
    set channel [open $folder/routed.txt w]
    foreach end $ends { puts $channel [format "%.4f %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]] }
    close $channel
  }
  global_route {
    read_db [require_file $out/5_1_grt.odb]
    load_rc
    set_routing_layers -signal $route_layer_bottom-$route_layer_top
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_sdc $constraints/func.sdc
    estimate_parasitics -global_routing
    write_slacks $folder/global_route.txt
  }
  placement {
    read_db [require_file $out/3_4_detail.odb]
    read_sdc $constraints/func.sdc
    load_rc
    set_routing_layers -signal $route_layer_bottom-$route_layer_top
    estimate_parasitics -placement
    write_slacks $folder/placement.txt
  }
  default { error "CORRELATE_STEP is '$step', not routed, global_route or placement" }
}

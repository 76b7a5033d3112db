# Electrical and setup repair on the placed cells
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
load_stage 3_2_stitch.odb
set block [ord::get_db_block]

set_dont_use [concat $dont_use_cells $small_buffers]
set_routing_layers -signal $route_layer_bottom-$route_layer_top
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

proc net_length {net} {
  set box [$net getTermBBox]
  return [microns [expr {[$box dx] + [$box dy]}]]
}

# Reset trees
# Placement buffered the synchronized resets for fanout alone, as chains of small buffers up to
# twelve deep, and their recovery then failed. Each reset that reaches many asynchronous reset pins
# gets a balanced tree instead: the old buffers go, the loads are grouped by place, each group gets
# a buffer at its middle, and so on up to one buffer beside the driver.
set reset_roots {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  dict incr reset_roots [iterm_name $driver]
}

set reset_report {}
dict for {driver_name reset_pins} $reset_roots {
  if {$reset_pins < $reset_tree_min_pins} continue
  set driver [sta::sta_to_db_pin [sta::find_pin $driver_name]]
  set buffers {}
  set queue [list [$driver getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
      lappend buffers [[$iterm getInst] getName]
      lappend queue [[[$iterm getInst] findITerm X] getNet]
    }
  }
  # An empty list would strip every buffer of the design.
  if {[llength $buffers]} { remove_buffers {*}$buffers }

  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [iterm_name $iterm] [microns $x] [microns $y]]
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set key [string map {. _ / _ $ _ \\ "" \[ "" \] ""} [regsub {/[^/]+$} $driver_name ""]]
  set level 0
  while {[llength $loads] > 1} {
    set groups [expr {[llength $loads] <= $reset_tree_fanout ? [list $loads] : [load_groups $loads $reset_tree_fanout]}]
    set next {}
    foreach group $groups {
      if {[llength $groups] == 1} {
        set location [list [microns $driver_x] [microns $driver_y]]
      } else {
        set location [group_middle $group]
      }
      # The tool appends a number to both names.
      set buffer [insert_buffer -buffer_cell $reset_tree_buffer -load_pins [lmap load $group { sta::find_pin [lindex $load 0] }] \
        -location $location -buffer_name reset_tree_${key}_$level -net_name reset_net_${key}_$level]
      lappend next [list [get_full_name $buffer]/A {*}$location]
    }
    set loads $next
    incr level
  }
  lappend reset_report [format "%s: %d reset pins, %d buffers removed, tree of %d levels" $driver_name $reset_pins [llength $buffers] $level]
}
puts [join $reset_report \n]

# Weak drivers on long nets
# repair_timing leaves many gates of size 1 on long nets, where one can cost a nanosecond at slow
# (an xnor2_1 on 554 um took 1.07 ns). They are resized before the repair where the library has a
# larger size, and buffered where it has not. On the RTL of 75c15a7, 1,013 gates were resized and
# 395 buffered, which took the worst slack before repair from -2.87 to -2.12 ns.
set sized {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {^sg13g2_([a-z0-9]+)_1$} [[$inst getMaster] getName] -> function]} continue
  if {![dict exists $weak_driver_sizes $function]} continue
  set net [[$inst findITerm [dict get $weak_driver_sizes $function output]] getNet]
  if {$net eq "NULL" || [net_length $net] < $weak_driver_length} continue
  $inst swapMaster [[ord::get_db] findMaster [dict get $weak_driver_sizes $function cell]]
  dict incr sized $function
}
puts "weak drivers sized up: $sized"

# Gates of one size
set buffered {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {^sg13g2_([a-z0-9]+)_1$} [[$inst getMaster] getName] -> function]} continue
  if {$function ni $weak_driver_buffered} continue
  set output ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
  if {$output eq "" || [set net [$output getNet]] eq "NULL"} continue
  if {[llength [$net getBTerms]] || [net_length $net] < $weak_driver_length} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; sta::find_pin [iterm_name $iterm] }]
  lassign [$output getAvgXY] found x y
  insert_buffer -buffer_cell $weak_driver_buffer -load_pins $loads -location [list [microns $x] [microns $y]] \
    -buffer_name weak_driver -net_name weak_driver_net
  dict incr buffered $function
}
puts "weak drivers buffered: $buffered"

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement

repair_timing -setup -skip_last_gasp
report_worst_slack -max
report_tns

# Rebuffer chains
# The first pass strings buf_2 cells every 10 to 40 um along a long net, one a pass, and a run of 33
# took 3.6 ns of the worst path. The runs are removed and a second pass repairs without new buffers.
# This took the worst slack from -1.65 to -1.53 ns and TNS from -547 to -148 ns. A single pass
# without buffering stopped at -2.04 ns.
set chained [rebuffer_chains $rebuffer_chain_min]
puts "rebuffer chains: [llength $chained] buffers removed"
# An empty list would strip every buffer of the design.
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  estimate_parasitics -placement
  report_worst_slack -max
  repair_timing -setup -skip_last_gasp -skip_buffering
}
puts "rebuffer chains left: [llength [rebuffer_chains $rebuffer_chain_min]] buffers"

report_design_area
report_worst_slack -max
report_tns

global_connect
save_stage 3_3_repair.odb

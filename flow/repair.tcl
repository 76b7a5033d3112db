# Electrical and setup repair on the placed cells
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
load_stage 3_2_stitch.odb
set block [ord::get_db_block]

set_dont_use [concat $dont_use_cells $small_buffers]
set_routing_layers -signal $route_layer_bottom-$route_layer_top
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

proc is_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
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
        -location $location -buffer_name reset_tree_${key}_$level -net_name reset_tree_${key}_$level]
      lappend next [list [get_full_name $buffer]/A {*}$location]
    }
    set loads $next
    incr level
  }
  lappend reset_report [format "%s: %d reset pins, %d buffers removed, tree of %d levels" $driver_name $reset_pins [llength $buffers] $level]
}
puts [join $reset_report \n]

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
estimate_parasitics -placement

repair_timing -setup -skip_last_gasp

report_design_area
report_worst_slack -max
report_tns

global_connect
save_stage 3_3_repair.odb

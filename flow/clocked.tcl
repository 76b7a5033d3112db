# Loading, clock queries and load groups for the repair and clock tree stages

proc ns {seconds} { return [sta::time_sta_ui $seconds] }

# The port budgets count from the registers' mean clock arrival, which the SDC measures as it is
# read, so it is read only once the tree is propagated and the parasitics are estimated.
proc load_clocked_stage {odb parasitics {sdc flow.sdc}} {
  global out constraints platform route_layer_bottom route_layer_top
  read_db $out/$odb
  source $::wire_rc
  set_routing_layers -signal $route_layer_bottom-$route_layer_top
  estimate_parasitics -$parasitics
  set ::clock_tree_built 1
  read_sdc $constraints/$sdc
  estimate_parasitics -$parasitics
}

# Latest rising arrival of a clock at a pin at one corner, in seconds, or "" where it never arrives
proc clock_arrival {pin_name clock corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { error "no pin $pin_name" }
  # Arrivals are found lazily, so a slack query brings them up to date first.
  sta::worst_slack_cmd max
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
    if {$path_corner ne $corner || $path_clock ne $clock} continue
    if {$latest eq "" || [$path arrival] > $latest} { set latest [$path arrival] }
  }
  $paths finish
  return $latest
}

# Lowest, mean and highest arrival over the pins that the clock reaches
proc latency_spread {pin_names clock corner} {
  set times {}
  foreach name $pin_names {
    set time [clock_arrival $name $clock $corner]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { error "$clock reaches none of [llength $pin_names] pins at $corner" }
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc mean_latency {pin_names clock corner} {
  return [lindex [latency_spread $pin_names $clock $corner] 1]
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Loads of a net in groups of at most the fanout, split in halves across the longer side until
# each part is small enough. Each load is {pin x y}.
proc load_groups {loads fanout} {
  set count [expr {int(ceil(double([llength $loads]) / $fanout))}]
  if {$count <= 1} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $loads]) * $first_count / $count))}]
  return [concat [load_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] [load_groups [lrange $sorted $cut end] $fanout]]
}

proc group_middle {group} {
  set count [llength $group]
  return [list [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / $count}]]
}

# {net latency {x y ...}} for every net of the trees below the roots: the rising arrival at the net's
# driver at the corner, for the clock of the root, and the places of its pins. Only the tree
# builder's clock and balancing buffers are followed, so the SRAM clock buffers are not. The
# balancing buffers count, because the tree builder can put them inside the register tree.
proc tree_nets {roots corner} {
  global clock_name clock_buffers clock_root_buffer
  set found {}
  foreach root $roots {
    set clock [dict get $clock_name [$root getName]]
    set queue [list $root]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set driver ""
      set points {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] located x y
        lappend points $x $y
        if {[$iterm isOutputSignal]} { set driver $iterm; continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in [list {*}$clock_buffers $clock_root_buffer] && [regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} { lappend queue $output }
        }
      }
      if {$driver eq ""} continue
      set latency [clock_arrival [iterm_name $driver] $clock $corner]
      if {$latency ne ""} { lappend found [$net getName] $latency $points }
    }
  }
  return $found
}

# Instance counts by kind, for the stage reports
proc cell_counts {} {
  set counts {}
  foreach kind {macro flop "clock gate" "clock buffer" "delay cell" buffer inverter "tie cell" spare "antenna diode" decap filler logic} {
    dict set counts $kind 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    if {[string match spare_* $name]} {
      set kind spare
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|sram_clock_buffer|gate_clock_buffer|gate_clock_pad|gate_clock_repeater|port_clock_buffer|clock_gate_feed|test_clock_chain|test_clock_root|test_clock_repeater)_?} $name]} {
      set kind "clock buffer"
    } else {
      switch -glob $cell {
        sg13g2_slgcp* - sg13g2_lgcp* { set kind "clock gate" }
        sg13g2_*df* { set kind flop }
        sg13g2_dlygate* { set kind "delay cell" }
        sg13g2_buf* { set kind buffer }
        sg13g2_inv* { set kind inverter }
        sg13g2_tie* { set kind "tie cell" }
        sg13g2_antenna* { set kind "antenna diode" }
        sg13g2_decap* { set kind decap }
        sg13g2_fill* { set kind filler }
        default { set kind logic }
      }
    }
    dict incr counts $kind
  }
  return $counts
}

# Buffers and rebuffer chains, for the repairs at placement and after the tree
proc is_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_rebuffer {inst} {
  return [expr {[string match rebuffer* [$inst getName]] && [is_buffer $inst]}]
}

# The single load of a net, or "" where it has several or reaches a port
proc only_load {net} {
  if {[llength [$net getBTerms]]} { return "" }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# Names of the rebuffer cells in runs of at least min_length, each driving only the next
proc rebuffer_chains {min_length} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    set driver [driver_of $input]
    if {$driver ne "" && [is_rebuffer [$driver getInst]] && [only_load $input] ne ""} continue
    set chain [list [$inst getName]]
    set load [only_load [[$inst findITerm X] getNet]]
    while {$load ne "" && [is_rebuffer [$load getInst]]} {
      lappend chain [[$load getInst] getName]
      set load [only_load [[[$load getInst] findITerm X] getNet]]
    }
    if {[llength $chain] >= $min_length} { lappend names {*}$chain }
  }
  return $names
}

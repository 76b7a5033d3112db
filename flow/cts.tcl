# Clock trees, with every SRAM clocked ahead of the registers around it
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clocked.tcl
load_stage 4_1_spares.odb
set block [ord::get_db_block]
set db [ord::get_db]

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_bottom-$route_layer_top

# SRAM clock pins off the tree
# Left on, the tree builder gives the macros a tree of their own, balanced to the registers. Their
# pins go back on after, through one buffer each, on an upper level of the register tree.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_(BIST_)?CLK$} [[$iterm getMTerm] getName]]} continue
    dict lappend sram_pins [$inst getName] [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

set clock_mux [dict create]
foreach clock_port {core_clk fabric_clk} {
  set loads [[[$block findBTerm $clock_port] getNet] getITerms]
  if {[llength $loads] != 1} { error "$clock_port drives [llength $loads] cells before the tree, where its mux alone was planned" }
  dict set clock_mux $clock_port [[lindex $loads 0] getInst]
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none \
  -repair_clock_nets

set_propagated_clock [all_clocks]

# Clock nets over the fanout limit
# A tree narrower than the buffer distance hangs all its leaves on the root buffer, so each net
# over the limit has its loads split by place into groups, each behind a buffer of the driver's kind.
set split_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [iterm_name $iterm] [microns $x] [microns $y]]
  }
  if {[llength $loads] <= $clock_max_fanout} continue
  foreach group [load_groups $loads $clock_max_fanout] {
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [lmap load $group { sta::find_pin [lindex $load 0] }] \
      -location [group_middle $group] -buffer_name [$inst getName]_split -net_name [$net getName]_split
  }
  lappend split_nets [$net getName]
}
estimate_parasitics -placement

# registers by domain
set registers {}
set domain_pins {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  lassign [$clock_pin getAvgXY] found x y
  lappend registers [list [$inst getName]/CLK $x $y]
  foreach clock {core_clk fabric_clk} {
    if {[clock_arrival [$inst getName]/CLK $clock slow] ne ""} { dict lappend domain_pins $clock [$inst getName]/CLK }
  }
}
set clock_name [dict create]
# The tree builder can buffer a clock port's wire and clone its mux, so the muxes are found as the
# cells that share the planned mux's clock input, each naming its output net.
foreach clock_port {core_clk fabric_clk} {
  set input [[[dict get $clock_mux $clock_port] findITerm A0] getNet]
  foreach iterm [$input getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      dict set clock_name [[$output getNet] getName] $clock_port
    }
  }
}
# The tree builder splits the registers off onto a net of their own (NAME_regs), and the SRAM taps
# are looked for below that net.
dict for {name clock} $clock_name {
  if {[$block findNet ${name}_regs] ne "NULL"} { dict set clock_name ${name}_regs $clock }
}
puts "clock tree roots: $clock_name"

# Test clock balance
# In scan shift test_clk reaches both domains through their muxes, and the fabric tree is far
# shallower than the core tree, so a buffer chain ahead of the fabric mux's test input brings the
# fabric registers' mean arrival to the core's. The delay of one buffer is measured on the first
# four, and each later round adds a little less than the gap asks, so the chain never overshoots.
proc test_clock_gap {} {
  global domain_pins
  return [expr {[mean_latency [dict get $domain_pins core_clk] test_clk slow] - [mean_latency [dict get $domain_pins fabric_clk] test_clk slow]}]
}
set test_input [[dict get $clock_mux fabric_clk] findITerm A1]
lassign [$test_input getAvgXY] found mux_x mux_y
set chain_location [list [microns $mux_x] [microns $mux_y]]
set test_chain {}
set gap [test_clock_gap]
set step ""
for {set round 0} {$round < 5} {incr round} {
  set count [expr {$step eq "" ? 4 : int(floor(0.8 * $gap / $step))}]
  if {$count < 1} break
  for {set index 0} {$index < $count} {incr index} {
    set name test_clock_chain_[llength $test_chain]
    insert_buffer -buffer_cell $test_clock_chain_buffer -load_pins [sta::find_pin [iterm_name $test_input]] \
      -location $chain_location -buffer_name $name -net_name ${name}_out
    lappend test_chain $name
  }
  estimate_parasitics -placement
  set last $gap
  set gap [test_clock_gap]
  if {$step eq ""} { set step [expr {($last - $gap) / $count}] }
  if {$step <= 0.0} { error "a buffer ahead of the fabric mux does not delay the fabric registers" }
}

# SRAM clock buffers. Each macro gets a buffer on the tree net whose driver arrives early enough
# for the lead, counting the buffer and its wire to the macro's clock pins. The buffer stands at the
# net's pin nearest the macro, so the upper tree sees one more input pin and no long wire. The delay
# is then measured for the net taken, a net is chosen again where the lead misses by more than the
# tolerance, and the best net tried is kept. The reach keeps the wire short, because a wire's delay
# does not shrink with the cells' at the fast corner and a long one would lose the lead there.
set sram_macros {}
dict for {macro pins} $sram_pins {
  set inst [$block findInst $macro]
  set root [$block findNet [lindex $pins 0 1]_regs]
  if {$root eq "NULL"} { set root [$block findNet [lindex $pins 0 1]] }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[lindex $pin 0] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]
  set box [$inst getBBox]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set buffer_y [expr {[$box yMin] - [dbu $macro_halo] - [dbu 4.0]}]
  } else {
    set buffer_y [expr {[$box yMax] + [dbu $macro_halo] + [dbu 0.5]}]
  }

  set near {}
  foreach register $registers {
    lassign $register pin x y
    if {abs($x - $pin_x) + abs($y - $buffer_y) < [dbu $sram_clock_radius]} { lappend near $pin }
  }
  set clock [dict get $clock_name [$root getName]]
  set target [expr {[mean_latency $near $clock slow] - [sta::time_ui_sta $sram_clock_lead]}]

  set key [string map {. _ / _ \\ "" \[ "" \] ""} [regsub {\.u_macro$} $macro ""]]
  set net [odb::dbNet_create $block sram_clock_$key]
  foreach pin $pins { [lindex $pin 0] connect $net }
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] sram_clock_buffer_$key]
  $buffer setLocation [expr {$pin_x - [dbu 2.0]}] $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  dict set sram_macros $macro [dict create root $root clock $clock target $target near $near buffer $buffer \
    x $pin_x y $buffer_y delay [sta::time_ui_sta $sram_clock_delay_guess] tried {} taken {} error Inf best "" best_error Inf]
}
global_connect

set tolerance [sta::time_ui_sta $sram_clock_tolerance]
set wire_delay [expr {[sta::time_ui_sta $sram_clock_wire_delay] / [dbu 1.0]}]
set reach [dbu $sram_clock_reach]
for {set round 0} {$round < 4} {incr round} {
  set pending [dict filter $sram_macros script {macro entry} { expr {abs([dict get $entry error]) > $tolerance} }]
  if {![dict size $pending]} break
  set nets [tree_nets [lsort -unique [lmap entry [dict values $pending] { dict get $entry root }]] slow]
  dict for {macro entry} $pending {
    dict with entry {
      set choice ""
      set best_score Inf
      foreach {name latency points} $nets {
        if {$name in $tried || [llength [[$block findNet $name] getITerms]] > $clock_max_fanout} continue
        set distance Inf
        foreach {point_x point_y} $points {
          set length [expr {abs($point_x - $x) + abs($point_y - $y)}]
          if {$length < $distance} { set distance $length; set tap [list $point_x $point_y] }
        }
        if {$distance > $reach} continue
        set score [expr {abs($latency + $delay + $wire_delay * $distance - $target)}]
        if {$score < $best_score} { set best_score $score; set choice [list $name $latency $distance $tap] }
      }
      if {$choice eq ""} continue
      lassign $choice name latency distance tap
      lappend tried $name
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect [$block findNet $name]
      $buffer setLocation {*}$tap
      set taken [list $name $latency $distance $tap]
    }
    dict set sram_macros $macro $entry
  }
  estimate_parasitics -placement
  dict for {macro entry} $pending {
    set entry [dict get $sram_macros $macro]
    dict with entry {
      if {$taken eq ""} { error "no tree net within $sram_clock_reach um of $macro" }
      lassign $taken name latency distance tap
      set arrival [clock_arrival [iterm_name [lindex [dict get $sram_pins $macro] 0 0]] $clock slow]
      set error [expr {$arrival - $target}]
      set delay [expr {$arrival - $latency - $wire_delay * $distance}]
      if {abs($error) < abs($best_error)} { set best $taken; set best_error $error }
    }
    dict set sram_macros $macro $entry
  }
}
dict for {macro entry} $sram_macros {
  set buffer [dict get $entry buffer]
  set input [$buffer findITerm A]
  if {[dict get $entry best] eq ""} { error "no tree net can clock $macro early" }
  lassign [dict get $entry best] name latency distance tap
  if {[[$input getNet] getName] ne $name} {
    $input disconnect
    $input connect [$block findNet $name]
    $buffer setLocation {*}$tap
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# reports
set report [open $reports/4_cts.txt w]
puts $report "Clock tree, func with test controls free, placement parasitics\n"
puts $report [format "clock buffers: %d" [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clkbuf_*]]]
puts $report [format "test clock chain ahead of the fabric mux: %d buffers" [llength $test_chain]]
puts $report [format "clock nets split for the fanout limit: %s" [expr {[llength $split_nets] ? [join $split_nets ", "] : "none"}]]
puts $report "\nRegister clock latency (ns)"
puts $report [format "%-12s %-12s %-6s %8s %8s %8s %8s" domain clock corner lowest mean highest spread]
foreach {domain clock} {core_clk core_clk fabric_clk fabric_clk core_clk test_clk fabric_clk test_clk} {
  foreach corner {slow fast} {
    lassign [latency_spread [dict get $domain_pins $domain] $clock $corner] low mean high
    puts $report [format "%-12s %-12s %-6s %8.3f %8.3f %8.3f %8.3f" $domain $clock $corner [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]]
  }
}
puts $report "\nSRAM clock lead over the registers within $sram_clock_radius um (ns)"
puts $report [format "%-52s %-6s %8s %9s %6s  %s" macro corner sram registers lead "tree net"]
dict for {macro entry} $sram_macros {
  set sram_pin [iterm_name [lindex [dict get $sram_pins $macro] 0 0]]
  set net [[[[dict get $entry buffer] findITerm A] getNet] getName]
  foreach corner {slow fast} {
    set sram_time [clock_arrival $sram_pin [dict get $entry clock] $corner]
    set mean [mean_latency [dict get $entry near] [dict get $entry clock] $corner]
    puts $report [format "%-52s %-6s %8.3f %9.3f %6.3f  %s" $macro $corner [ns $sram_time] [ns $mean] [ns [expr {$mean - $sram_time}]] $net]
  }
}
close $report
puts [exec cat $reports/4_cts.txt]

save_stage 4_2_cts.odb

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
set core_root [[[dict get $clock_mux core_clk] findITerm X] getNet]

# Core trunk corridor
# Rows B and C leave the core clock only the corridors between bands N and S, since the SRAMs
# block the upright layers. The trunk runs down the corridor nearest the clock port, where the
# bands' own trees and the clock gate feed branch off.
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set rows_low $middle_y
set rows_high $middle_y
set grown 1
while {$grown} {
  set grown 0
  foreach box $macro_boxes {
    if {[$box yMax] < $rows_low - [dbu [expr {2 * $macro_row_gap}]] || [$box yMin] > $rows_high + [dbu [expr {2 * $macro_row_gap}]]} continue
    if {[$box yMin] < $rows_low} { set rows_low [$box yMin]; set grown 1 }
    if {[$box yMax] > $rows_high} { set rows_high [$box yMax]; set grown 1 }
  }
}
set blocked {}
foreach box $macro_boxes {
  if {[$box yMax] >= $rows_low && [$box yMin] <= $rows_high} { lappend blocked [list [$box xMin] [$box xMax]] }
}
set free_start [$core xMin]
set corridors {}
foreach span [lsort -integer -index 0 $blocked] {
  lassign $span low high
  if {$low > $free_start} { lappend corridors [list $free_start $low] }
  set free_start [expr {max($free_start, $high)}]
}
if {$free_start < [$core xMax]} { lappend corridors [list $free_start [$core xMax]] }
lassign [[[$block findBTerm core_clk] getBBox] xMin] port_x
set corridor_x ""
foreach span $corridors {
  set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
  if {$corridor_x eq "" || abs($centre - $port_x) < abs($corridor_x - $port_x)} { set corridor_x $centre }
}
if {$corridor_x eq ""} { error "no corridor through the macro rows around y = [microns $middle_y] um" }
set trunk_x [microns $corridor_x]
set band_offset 10.0
puts [format "core trunk down the corridor at x = %.1f um, macro rows from y = %.1f to %.1f um" $trunk_x [microns $rows_low] [microns $rows_high]]

# Clock gates with their registers
# The placer leaves a gate where its enable logic pulls it, which for the verdict queue was 190 um
# off the middle of registers spread over 600 um. Each gate moves to the middle of its registers
# and is legalized before the tree behind it is built.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set box [$inst getBBox]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2}]
  incr moved_gates
}
puts "clock gates moved to their registers: $moved_gates"
detailed_placement
check_placement -verbose

# Clock gates off the tree
# The tree builder takes clock gates for macros. It gave them a tree of their own, cloned the clock
# mux towards them and padded the register tree to match. Here they hang on one buffer in the
# corridor, so that the tree builder builds only the trees behind them, and after the tree each
# gate moves to a register tree net of its own. The tree builder leaves a net alone that already
# drives a buffer of the timing tools, so this buffer and the band buffers below are marked as
# netlist cells.
set clock_gates {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} { lappend clock_gates $iterm }
}
set split_middle [microns [expr {($rows_low + $rows_high) / 2}]]
if {[llength $clock_gates]} {
  set feed [insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap iterm $clock_gates { sta::find_pin [iterm_name $iterm] }] \
    -location [list $trunk_x $split_middle] -buffer_name clock_gate_feed -net_name clock_gate_feed_net]
  [sta::sta_to_db_inst $feed] setSourceType NETLIST
}

# Band trees
set bands {north {} south {}}
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal] || [string match clock_gate_feed* [[$iterm getInst] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  dict lappend bands [expr {$y > ($rows_low + $rows_high) / 2 ? "north" : "south"}] [sta::find_pin [iterm_name $iterm]]
}
foreach {band y} [list north [expr {[microns $rows_high] + $band_offset}] south [expr {[microns $rows_low] - $band_offset}]] {
  if {![llength [dict get $bands $band]]} continue
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [dict get $bands $band] -location [list $trunk_x $y] \
    -buffer_name clkbuf_band_$band -net_name clock_band_$band]
  [sta::sta_to_db_inst $buffer] setSourceType NETLIST
}

# The tree builder's latency balancing is off. It padded the core register tree with test_clk
# buffers to match the fabric tree behind the other mux, and the register tree against the clock
# gates. The test clock is balanced at the fabric mux below, and the gates are placed by latency.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -delay_buffer_derate 0.0 \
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
set tree_root [dict create]
dict for {name clock} $clock_name {
  if {![dict exists $tree_root $clock] || [string match *_regs $name]} { dict set tree_root $clock [$block findNet $name] }
}
dict set tree_root core_clk $core_root
puts "clock tree roots: $clock_name"

# Register clock pins below a net, through the tree builder's buffers
proc tree_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        lappend found [iterm_name $iterm]
      }
    }
  }
  return $found
}

# Clock taps
# Each tap gets a buffer on the tree net whose driver arrives early enough for its target, counting
# the buffer, its wire and whatever stands behind it. The buffer stands at the net's pin nearest the
# tap, so the upper tree sees one more input pin and no long wire. The delay is then measured for
# the net taken, a net is chosen again where the target misses by more than the tolerance, and the
# best net tried is kept. The reach keeps the wire short, because a wire's delay does not shrink
# with the cells' at the fast corner and a long one would shift the tap there.
proc new_tap {buffer_name net_name master sinks x y} {
  global block db
  set net [odb::dbNet_create $block $net_name]
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [$db findMaster $master] $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  return $buffer
}

# Repeater places every buffer distance along an L from the start to the end, the first at the start,
# or none where the end is within one distance. Of the two L's, the one with fewer places on macros
# is taken, and a place on a macro moves just past the halo on its nearest side that is clear of the
# other macros, because a repeater left on a macro was moved 250 um by legalization.
proc macro_at {x y} {
  global macro_boxes macro_halo
  set halo [dbu [expr {$macro_halo + 2.0}]]
  foreach box $macro_boxes {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} { return $box }
  }
  return ""
}

proc line_points {start_x start_y end_x end_y} {
  global macro_halo clock_buffer_distance block
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {int(ceil(double($length) / [dbu $clock_buffer_distance]))}]
  if {$count < 2} { return {} }
  set halo [dbu [expr {$macro_halo + 2.0}]]
  set core [$block getCoreArea]
  set step_x [expr {$end_x >= $start_x ? 1 : -1}]
  set step_y [expr {$end_y >= $start_y ? 1 : -1}]
  set best {}
  set best_blocked Inf
  foreach across_first {1 0} {
    set first [expr {$across_first ? abs($end_x - $start_x) : abs($end_y - $start_y)}]
    set points {}
    set blocked 0
    for {set index 0} {$index < $count} {incr index} {
      set run [expr {$length * $index / $count}]
      if {$across_first} {
        set x [expr {$start_x + $step_x * min($run, $first)}]
        set y [expr {$start_y + $step_y * max(0, $run - $first)}]
      } else {
        set y [expr {$start_y + $step_y * min($run, $first)}]
        set x [expr {$start_x + $step_x * max(0, $run - $first)}]
      }
      set box [macro_at $x $y]
      if {$box ne ""} {
        incr blocked
        set sides {}
        foreach {gap place_x place_y} [list [expr {$x - [$box xMin] + $halo}] [expr {[$box xMin] - $halo}] $y \
            [expr {[$box xMax] + $halo - $x}] [expr {[$box xMax] + $halo}] $y \
            [expr {$y - [$box yMin] + $halo}] $x [expr {[$box yMin] - $halo}] \
            [expr {[$box yMax] + $halo - $y}] $x [expr {[$box yMax] + $halo}]] {
          set taken [expr {$place_x < [$core xMin] || $place_x > [$core xMax] || $place_y < [$core yMin] || $place_y > [$core yMax]}]
          if {!$taken && [macro_at $place_x $place_y] ne ""} { set taken 1 }
          lappend sides [list $taken $gap $place_x $place_y]
        }
        lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $sides]] 0] taken gap x y
      }
      lappend points [expr {int($x)}] [expr {int($y)}]
    }
    if {$blocked < $best_blocked} { set best $points; set best_blocked $blocked }
  }
  return $best
}

# Repeaters from a net to a pin, placed by line_points from the given start. A line of the same name
# is taken out first, so that a tap can be moved to another tree net.
set line_cells {}
proc clock_line {name source input start} {
  global block db clock_repeater line_cells
  if {[dict exists $line_cells $name]} {
    foreach {cell net} [dict get $line_cells $name] {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
    dict unset line_cells $name
  }
  if {[$input getNet] ne "NULL"} { $input disconnect }
  lassign $start start_x start_y
  lassign [$input getAvgXY] found end_x end_y
  set net $source
  set cells {}
  set index 0
  foreach {x y} [line_points $start_x $start_y $end_x $end_y] {
    set cell [odb::dbInst_create $block [$db findMaster $clock_repeater] ${name}_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$cell findITerm X] connect $net
    lappend cells $cell $net
    incr index
  }
  $input connect $net
  dict set line_cells $name $cells
  return [expr {[llength $cells] / 2}]
}

# A tap with a line keeps its buffer at its sinks and runs the line from the tree net, and any other
# tap moves its buffer to the tree net.
proc tap_connect {entry name tap} {
  global block
  set buffer [dict get $entry buffer]
  set input [$buffer findITerm A]
  if {[dict exists $entry line]} {
    clock_line [dict get $entry line] [$block findNet $name] $input $tap
    return
  }
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [$block findNet $name]
  $buffer setLocation {*}$tap
}

proc tap_entry {buffer root clock target probe x y delay} {
  return [dict create buffer $buffer root $root clock $clock target $target probe $probe x $x y $y \
    delay $delay tried {} taken {} error Inf best "" best_error Inf]
}

proc place_taps {taps tolerance reach} {
  global block clock_max_fanout clock_tap_wire_delay clock_line_delay
  set tolerance [sta::time_ui_sta $tolerance]
  set wire_delay [expr {[sta::time_ui_sta $clock_tap_wire_delay] / [dbu 1.0]}]
  set line_delay [expr {[sta::time_ui_sta $clock_line_delay] / [dbu 1.0]}]
  set reach [dbu $reach]
  for {set round 0} {$round < 4} {incr round} {
    set pending [dict filter $taps script {key entry} { expr {abs([dict get $entry error]) > $tolerance} }]
    if {![dict size $pending]} break
    set nets [tree_nets [lsort -unique [lmap entry [dict values $pending] { dict get $entry root }]] slow]
    dict for {key entry} $pending {
      set rate [expr {[dict exists $entry line] ? $line_delay : $wire_delay}]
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
          set score [expr {abs($latency + $delay + $rate * $distance - $target)}]
          if {$score < $best_score} { set best_score $score; set choice [list $name $latency $distance $tap] }
        }
        if {$choice eq ""} continue
        lassign $choice name latency distance tap
        lappend tried $name
        set taken [list $name $latency $distance $tap]
      }
      tap_connect $entry $name $tap
      dict set taps $key $entry
    }
    estimate_parasitics -placement
    dict for {key entry} $pending {
      set entry [dict get $taps $key]
      set rate [expr {[dict exists $entry line] ? $line_delay : $wire_delay}]
      dict with entry {
        if {$taken eq ""} continue
        lassign $taken name latency distance tap
        set arrival [mean_latency $probe $clock slow]
        set error [expr {$arrival - $target}]
        set delay [expr {$arrival - $latency - $rate * $distance}]
        if {abs($error) < abs($best_error)} { set best $taken; set best_error $error }
      }
      dict set taps $key $entry
    }
  }
  dict for {key entry} $taps {
    if {[dict get $entry best] eq ""} continue
    lassign [dict get $entry best] name latency distance tap
    set taken [lindex [dict get $entry taken] 0]
    if {$taken eq $name} continue
    set full [expr {[llength [[$block findNet $name] getITerms]] > $clock_max_fanout}]
    if {$full && $taken ne ""} continue
    tap_connect $entry $name $tap
  }
  return $taps
}

# Clock gates back on the register tree
# Each gate's registers are brought to the mean of the registers on the band trees, so a gate taps
# the tree as far ahead of that mean as the gate and the tree behind it take. That is over 1 ns for
# the verdict queue, whose entries spread over 500 um behind a gate of drive strength 1, and only
# the trunk and the band roots are early enough. Gates standing together share a buffer beside them,
# fed from the tree net through a line of repeaters. A single 1 mm wire from the trunk arrived 0.2 to
# 0.3 ns later at global route than on the placement estimate. The gates aim a little ahead of the
# mean, because the sparse trees behind them gained 0.05 to 0.15 ns more at global route than the
# band trees did.
set gate_taps {}
set gate_pads 0
if {[llength $clock_gates]} {
  set gated {}
  set gate_delay {}
  foreach iterm $clock_gates {
    set gate [$iterm getInst]
    set output [lindex [lmap other [$gate getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
    set sinks [tree_sinks [$output getNet]]
    if {![llength $sinks]} { error "no registers behind the clock gate [$gate getName]" }
    dict set gate_delay [$gate getName] [expr {[mean_latency $sinks core_clk slow] - [clock_arrival [iterm_name $iterm] core_clk slow]}]
    dict set gated [$gate getName] $sinks
  }
  set gated_pins {}
  foreach pin [concat {*}[dict values $gated]] { dict set gated_pins $pin 1 }
  set band_pins [lmap pin [dict get $domain_pins core_clk] { expr {[dict exists $gated_pins $pin] ? [continue] : $pin} }]
  set band_mean [mean_latency $band_pins core_clk slow]
  foreach iterm $clock_gates { $iterm disconnect }

  # Tree cells left without loads
  # The feed and whatever the tree builder built on it or on a mux clone drive nothing once the gates
  # are off, and are removed with their dummy loads.
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf_|delaybuf_|clone_|clock_gate_feed|wire[0-9]+$)} [$inst getName]]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      set live 0
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { set live 1 }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![string match clkload* [[$load getInst] getName]]} { set live 1; break }
        }
      }
      if {!$live} { lappend dead $inst }
    }
    if {![llength $dead]} break
    foreach inst $dead {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        foreach load [$net getITerms] { odb::dbInst_destroy [$load getInst] }
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  puts "tree cells removed with the clock gate feed: $removed"
  estimate_parasitics -placement

  set clusters {}
  foreach iterm $clock_gates {
    lassign [$iterm getAvgXY] found x y
    set load [list [iterm_name $iterm] [microns $x] [microns $y]]
    set home ""
    dict for {index members} $clusters {
      lassign [group_middle $members] middle_x middle_y
      if {abs($middle_x - [microns $x]) + abs($middle_y - [microns $y]) <= 2 * $clock_leaf_diameter} { set home $index; break }
    }
    if {$home eq ""} { set home [dict size $clusters] }
    dict lappend clusters $home $load
  }
  set index 0
  foreach members [dict values $clusters] {
    foreach group [load_groups $members $clock_max_fanout] {
      set sinks [lmap load $group { [$block findInst [file dirname [lindex $load 0]]] findITerm CLK }]
      set probe [concat {*}[lmap load $group { dict get $gated [file dirname [lindex $load 0]] }]]
      set delay [expr {[tcl::mathop::+ {*}[lmap load $group { dict get $gate_delay [file dirname [lindex $load 0]] }]] / [llength $group]}]
      lassign [group_middle $group] x y
      set buffer [new_tap gate_clock_buffer_$index gate_clock_$index $gate_clock_buffer $sinks [dbu $x] [dbu $y]]
      dict set gate_taps $index [tap_entry $buffer $core_root core_clk [expr {$band_mean - [sta::time_ui_sta $gate_clock_early]}] $probe [dbu $x] [dbu $y] \
        [expr {[sta::time_ui_sta $clock_tap_delay_guess] + $delay}]]
      dict set gate_taps $index gates [lmap load $group { regsub {\.u_cell$} [file dirname [lindex $load 0]] "" }]
      dict set gate_taps $index line gate_clock_repeater_$index
      incr index
    }
  }
  global_connect
  set gate_taps [place_taps $gate_taps $gate_clock_tolerance $gate_clock_reach]
  dict for {index entry} $gate_taps {
    if {[dict get $entry best] eq ""} { error "no tree net within $gate_clock_reach um can clock [dict get $entry gates]" }
  }
  detailed_placement

  # Gates left early
  # The trunk's last net and the band roots lie about 0.4 ns apart for the verdict queue, so a gate
  # that stays early gets a few of the test chain's buffers ahead of its own. The delay of one is
  # measured first, and the rest are added a little short of the gap.
  estimate_parasitics -placement
  dict for {index entry} $gate_taps {
    set input [[dict get $entry buffer] findITerm A]
    set gap [expr {[dict get $entry target] - [mean_latency [dict get $entry probe] core_clk slow]}]
    set step ""
    for {set round 0} {$round < 3 && $gap > [sta::time_ui_sta $gate_clock_tolerance]} {incr round} {
      set count [expr {$step eq "" ? 1 : int(floor(0.8 * $gap / $step))}]
      if {$count < 1} break
      lassign [$input getAvgXY] found x y
      for {set pad 0} {$pad < $count} {incr pad} {
        insert_buffer -buffer_cell $test_clock_chain_buffer -load_pins [sta::find_pin [iterm_name $input]] \
          -location [list [microns $x] [microns $y]] -buffer_name gate_clock_pad_$index -net_name gate_clock_pad_net_$index
        incr gate_pads
      }
      estimate_parasitics -placement
      set last $gap
      set gap [expr {[dict get $entry target] - [mean_latency [dict get $entry probe] core_clk slow]}]
      if {$step eq ""} { set step [expr {$last - $gap}] }
      if {$step <= 0.0} { error "a buffer ahead of gate_clock_buffer_$index does not delay its registers" }
    }
  }
}
estimate_parasitics -placement

# Test clock feed
# The tree builder takes the muxes' test inputs for the sinks of test_clk and gives them a tree of
# its own. Its root stood 800 um from the port, and its wire to the core mux had three times the
# estimated capacitance at global route, so the core registers came 0.5 ns later under test_clk
# than the chain below was balanced for. That tree is taken out, the port drives one buffer beside
# it, and a line of repeaters runs from there to each mux. Note that the tree builder moves the core
# mux into the trunk corridor between rows B and C, and the line's last stretch into it can still
# be detoured by global route.
set test_net [[$block findBTerm test_clk] getNet]
set test_inputs {}
set test_tree {}
set queue [list $test_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(clkbuf|clkload)_} [$inst getName]]} {
      lappend test_inputs $iterm
      continue
    }
    lappend test_tree $inst
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [$other getNet] }
    }
  }
}
puts "test clock loads: [lmap iterm $test_inputs { iterm_name $iterm }], tree cells taken out: [llength $test_tree]"
foreach iterm $test_inputs { $iterm disconnect }
set test_tree_nets {}
foreach inst $test_tree {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend test_tree_nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
}
foreach net $test_tree_nets { odb::dbNet_destroy $net }

set port_box [[$block findBTerm test_clk] getBBox]
set margin [dbu 5.0]
set root_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
set root_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
set test_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] test_clock_root]
$test_root setLocation $root_x $root_y
$test_root setPlacementStatus PLACED
[$test_root findITerm A] connect $test_net
set root_net [odb::dbNet_create $block test_clock_root_net]
$root_net setSigType CLOCK
[$test_root findITerm X] connect $root_net
set test_repeaters 0
set index 0
foreach iterm $test_inputs {
  incr test_repeaters [clock_line test_clock_repeater_$index $root_net $iterm [list $root_x $root_y]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Test clock balance
# In scan shift test_clk reaches both domains through their muxes, and the fabric tree is far
# shallower than the core tree, so a buffer chain ahead of the fabric mux's test input brings the
# fabric registers' mean arrival to the core's. The chain's buffers scale with the corner more than
# the core tree's wires do, so a chain that closes the gap at slow left the fabric 0.18 ns early at
# fast. The delay of one buffer is measured at both corners on the first four, and each later round
# takes the length whose worse corner misses least. The chain is legalized before each measurement,
# because the buffers stacked on one spot measured 0.12 ns short at slow of the chain spread along
# its row.
proc test_clock_gap {corner} {
  global domain_pins
  return [expr {[mean_latency [dict get $domain_pins core_clk] test_clk $corner] - [mean_latency [dict get $domain_pins fabric_clk] test_clk $corner]}]
}
set test_input [[dict get $clock_mux fabric_clk] findITerm A1]
lassign [$test_input getAvgXY] found mux_x mux_y
set chain_location [list [microns $mux_x] [microns $mux_y]]
set test_chain {}
set gaps [list [test_clock_gap slow] [test_clock_gap fast]]
set steps ""
for {set round 0} {$round < 4} {incr round} {
  if {$steps eq ""} {
    set count 4
  } else {
    lassign $gaps gap_slow gap_fast
    lassign $steps step_slow step_fast
    set count 0
    set least Inf
    set longest [expr {int(ceil(max($gap_slow / $step_slow, $gap_fast / $step_fast))) + 1}]
    for {set length 0} {$length <= $longest} {incr length} {
      set miss [expr {max(abs($gap_slow - $length * $step_slow), abs($gap_fast - $length * $step_fast))}]
      if {$miss < $least} { set least $miss; set count $length }
    }
  }
  if {$count < 1} break
  for {set index 0} {$index < $count} {incr index} {
    set name test_clock_chain_[llength $test_chain]
    insert_buffer -buffer_cell $test_clock_chain_buffer -load_pins [sta::find_pin [iterm_name $test_input]] \
      -location $chain_location -buffer_name $name -net_name ${name}_out
    lappend test_chain $name
  }
  detailed_placement
  estimate_parasitics -placement
  set last $gaps
  set gaps [list [test_clock_gap slow] [test_clock_gap fast]]
  if {$steps eq ""} {
    set steps [lmap before $last after $gaps { expr {($before - $after) / $count} }]
    if {[tcl::mathfunc::min {*}$steps] <= 0.0} { error "a buffer ahead of the fabric mux does not delay the fabric registers" }
  }
}

# SRAM clock buffers
# Each macro's clock pins lead the mean of the registers within the radius by the lead. The buffer
# stands a little outside the macro's halo on its pin edge until a tree net is chosen.
set sram_taps {}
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
  set buffer [new_tap sram_clock_buffer_$key sram_clock_$key $sram_clock_buffer [lmap pin $pins { lindex $pin 0 }] \
    [expr {$pin_x - [dbu 2.0]}] $buffer_y]
  dict set sram_taps $macro [tap_entry $buffer $root $clock $target [list [iterm_name [lindex $pins 0 0]]] $pin_x $buffer_y \
    [sta::time_ui_sta $clock_tap_delay_guess]]
  dict set sram_taps $macro near $near
}
global_connect
set sram_taps [place_taps $sram_taps $sram_clock_tolerance $sram_clock_reach]
dict for {macro entry} $sram_taps {
  if {[dict get $entry best] eq ""} { error "no tree net within $sram_clock_reach um can clock $macro early" }
}
estimate_parasitics -placement

# Port registers
# Sign-off holds the registers on port paths to the domain's mean arrival, because the port budgets
# count from it. A register reached from an input or reaching an output through logic alone, whose
# arrival strays past the tolerance, moves with its neighbours on the same leaf to a buffer of their
# own. Registers behind a clock gate stay, since their gate is already placed for the mean.
set port_registers {}
set seen {}
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $port_register_skip || [$bterm getNet] eq "NULL"} continue
  lappend queue [list [$bterm getIoType] [$bterm getNet]]
}
while {[llength $queue]} {
  lassign [lindex $queue end] direction net
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen $direction,[$net getId]]} continue
  dict set seen $direction,[$net getId] 1
  foreach iterm [$net getITerms] {
    if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_*lgcp* [$master getName]]} continue
    if {[$master isSequential]} {
      if {[$inst findITerm CLK] ne "NULL"} { dict set port_registers [iterm_name [$inst findITerm CLK]] 1 }
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
      if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend queue [list $direction [$other getNet]] }
    }
  }
}

set port_taps {}
set port_tolerance [sta::time_ui_sta $port_clock_tolerance]
dict for {clock root} $tree_root {
  set tree {}
  foreach {name latency points} [tree_nets [list $root] slow] { dict set tree $name 1 }
  set mean [mean_latency [dict get $domain_pins $clock] $clock slow]
  set strays {}
  foreach pin [dict get $domain_pins $clock] {
    if {![dict exists $port_registers $pin]} continue
    set iterm [[$block findInst [file dirname $pin]] findITerm CLK]
    if {![dict exists $tree [[$iterm getNet] getName]]} continue
    set offset [expr {[clock_arrival $pin $clock slow] - $mean}]
    if {abs($offset) <= $port_tolerance} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend strays "[[$iterm getNet] getName] [expr {$offset > 0}]" [list $pin [microns $x] [microns $y]]
  }
  dict for {leaf loads} $strays {
    foreach group [load_groups $loads $clock_max_fanout] {
      set index [dict size $port_taps]
      lassign [group_middle $group] x y
      set sinks [lmap load $group { [$block findInst [file dirname [lindex $load 0]]] findITerm CLK }]
      set buffer [new_tap port_clock_buffer_$index port_clock_$index $port_clock_buffer $sinks [dbu $x] [dbu $y]]
      dict set port_taps $index [tap_entry $buffer $root $clock $mean [lmap load $group { lindex $load 0 }] [dbu $x] [dbu $y] \
        [sta::time_ui_sta $clock_tap_delay_guess]]
      dict set port_taps $index leaf [lindex $leaf 0]
    }
  }
}
global_connect
set port_taps [place_taps $port_taps $port_clock_tolerance $port_clock_reach]

# Where no tree net is in reach, the registers go back to their leaf.
set port_left 0
dict for {index entry} $port_taps {
  if {[dict get $entry best] ne ""} continue
  set buffer [dict get $entry buffer]
  set net [[$buffer findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect [$block findNet [dict get $entry leaf]]; incr port_left }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  dict unset port_taps $index
}

# Legalization moves of the cells placed here
set clock_cell_pattern {^(gate_clock_|sram_clock_buffer|port_clock_buffer|test_clock_)}
set placed_at {}
foreach inst [$block getInsts] {
  if {[regexp $clock_cell_pattern [$inst getName]]} { dict set placed_at [$inst getName] [$inst getLocation] }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
set largest_move 0
set moved_most ""
dict for {name place} $placed_at {
  lassign $place x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set move [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$move > $largest_move} { set largest_move $move; set moved_most $name }
}

# reports
proc latency_row {pins clock corner} {
  lassign [latency_spread $pins $clock $corner] low mean high
  return [format "%8.3f %8.3f %8.3f %8.3f" [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]]
}
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf|clone|gate_clock_buffer|gate_clock_pad|gate_clock_repeater|sram_clock_buffer|port_clock_buffer|test_clock_chain|test_clock_root|test_clock_repeater)} [$inst getName] -> kind]} {
    dict incr clock_cells $kind
  }
}
set wide_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf|gate_clock_buffer|gate_clock_pad|gate_clock_repeater|sram_clock_buffer|port_clock_buffer|test_clock_chain|test_clock_root|test_clock_repeater)_?} [$inst getName]] &&
      [lsearch -exact [dict values $clock_mux] $inst] < 0} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads [llength [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  if {$loads > $clock_max_fanout} { lappend wide_nets "[[$output getNet] getName] ($loads)" }
}

set report [open $reports/4_cts.txt w]
puts $report "Clock tree, func with test controls free, placement parasitics\n"
puts $report [format "clock buffers: %d" [llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] clkbuf_*]]]
puts $report "clock tree cells by kind: [join [lmap {kind count} $clock_cells { list $kind $count }] ", "]"
puts $report [format "core trunk down the corridor at x = %.1f um" $trunk_x]
puts $report [format "largest legalization move of the tap, line and chain cells: %.1f um (%s)" [microns $largest_move] $moved_most]
puts $report [format "test clock feed: %d repeaters from the buffer at the port to the muxes" $test_repeaters]
puts $report [format "test clock chain ahead of the fabric mux: %d buffers, core mean less fabric mean %.3f ns at slow, %.3f ns at fast" \
  [llength $test_chain] [ns [lindex $gaps 0]] [ns [lindex $gaps 1]]]
puts $report [format "clock nets split for the fanout limit: %s" [expr {[llength $split_nets] ? [join $split_nets ", "] : "none"}]]
puts $report [format "clock nets over the fanout limit of %d: %s" $clock_max_fanout [expr {[llength $wide_nets] ? [join $wide_nets ", "] : "none"}]]

puts $report "\nRegister clock latency (ns)"
puts $report [format "%-12s %-12s %-6s %8s %8s %8s %8s" domain clock corner lowest mean highest spread]
foreach {domain clock} {core_clk core_clk fabric_clk fabric_clk core_clk test_clk fabric_clk test_clk} {
  foreach corner {slow typ fast} {
    puts $report [format "%-12s %-12s %-6s %s" $domain $clock $corner [latency_row [dict get $domain_pins $domain] $clock $corner]]
  }
}

puts $report "\nClock gates, their registers against the core mean (ns)"
puts $report [format "buffers ahead of the gate buffers: %d" $gate_pads]
puts $report [format "%-22s %-6s %6s %8s %8s %8s %8s  %s" buffer corner gates lowest highest "core mean" offset "tree net"]
dict for {index entry} $gate_taps {
  set input [[dict get $entry buffer] findITerm A]
  while {[regexp {^gate_clock_(pad|repeater)} [[set driver [[lindex [lmap iterm [[$input getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]] getName]]} {
    set input [$driver findITerm A]
  }
  set net [[$input getNet] getName]
  foreach corner {slow fast} {
    lassign [latency_spread [dict get $entry probe] core_clk $corner] low own high
    set mean [mean_latency [dict get $domain_pins core_clk] core_clk $corner]
    puts $report [format "%-22s %-6s %6d %8.3f %8.3f %8.3f %8.3f  %s" gate_clock_buffer_$index $corner [llength [dict get $entry gates]] \
      [ns $low] [ns $high] [ns $mean] [ns [expr {$own - $mean}]] $net]
  }
}

puts $report "\nSRAM clock lead over the registers within $sram_clock_radius um (ns)"
puts $report [format "%-52s %-6s %8s %9s %6s  %s" macro corner sram registers lead "tree net"]
dict for {macro entry} $sram_taps {
  set sram_pin [iterm_name [lindex [dict get $sram_pins $macro] 0 0]]
  set net [[[[dict get $entry buffer] findITerm A] getNet] getName]
  foreach corner {slow fast} {
    set sram_time [clock_arrival $sram_pin [dict get $entry clock] $corner]
    set mean [mean_latency [dict get $entry near] [dict get $entry clock] $corner]
    puts $report [format "%-52s %-6s %8.3f %9.3f %6.3f  %s" $macro $corner [ns $sram_time] [ns $mean] [ns [expr {$mean - $sram_time}]] $net]
  }
}

puts $report "\nPort registers against their domain's mean (ns)"
puts $report [format "port register groups on buffers of their own: %d, registers left on their leaf: %d" [dict size $port_taps] $port_left]
puts $report [format "%-12s %-6s %6s %8s %8s %8s %8s %6s" clock corner count mean lowest highest "worst" over]
foreach {domain clock} {core_clk core_clk fabric_clk fabric_clk core_clk test_clk fabric_clk test_clk} {
  set pins [lmap pin [dict get $domain_pins $domain] { expr {[dict exists $port_registers $pin] ? $pin : [continue]} }]
  foreach corner {slow typ fast} {
    set mean [mean_latency [concat [dict get $domain_pins core_clk] [dict get $domain_pins fabric_clk]] $clock $corner]
    if {$clock ne "test_clk"} { set mean [mean_latency [dict get $domain_pins $domain] $clock $corner] }
    lassign [latency_spread $pins $clock $corner] low port_mean high
    set over [llength [lmap pin $pins { expr {abs([clock_arrival $pin $clock $corner] - $mean) > $port_tolerance ? $pin : [continue]} }]]
    puts $report [format "%-12s %-6s %6d %8.3f %8.3f %8.3f %8.3f %6d" "$domain/$clock" $corner [llength $pins] [ns $mean] [ns $low] [ns $high] \
      [ns [expr {max($high - $mean, $mean - $low)}]] $over]
  }
}
close $report
puts [exec cat $reports/4_cts.txt]

save_stage 4_2_cts.odb

# Scan chains stitched by location, sourced after global placement
set block [ord::get_db_block]
set core_chains 15
set fabric_chain 15
set chain_count 16
array unset ::scan_roots_of
set scan_report [expr {[info exists ::env(SCAN_REPORT)] ? $::env(SCAN_REPORT) : "$::env(BUILD_DIR)/reports/scan_chains.txt"}]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Input ports reached from a net backwards through buffers, inverters, clock gates and
# clock muxes. Both mux inputs are followed, and test_clk is dropped by the caller.
proc scan_roots {net {depth 0}} {
  if {[info exists ::scan_roots_of($net)]} { return $::scan_roots_of($net) }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend roots [$bterm getName] }
  }
  set driver [scan_driver $net]
  if {$driver ne "" && $depth < 64} {
    set inst [$driver getInst]
    set inputs {}
    switch -regexp -- [[$inst getMaster] getName] {
      {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} { set inputs A }
      {^sg13g2_s?lgcp_\d+$} { set inputs CLK }
      {^sg13g2_mux2_\d+$} { set inputs {A0 A1} }
    }
    foreach pin $inputs {
      set input_net [[$inst findITerm $pin] getNet]
      if {$input_net ne "NULL"} { lappend roots {*}[scan_roots $input_net [expr {$depth + 1}]] }
    }
  }
  set ::scan_roots_of($net) [lsort -unique $roots]
  return $::scan_roots_of($net)
}

# Follows an input port through the port buffer that the flow may have put behind it.
proc scan_port_net {port} {
  set net [$port getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { return $output }
    }
  }
  return $net
}

proc scan_q_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set name "[$inst getName]_q"
    while {[[ord::get_db_block] findNet $name] ne "NULL"} { append name _ }
    $q connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$q getNet]
}

proc scan_first_stage {inst} {
  return [regexp {(^|[./])stage1($|[$\[])} [string map {\\ ""} [$inst getName]]]
}

# ports
foreach name {scan_en core_clk fabric_clk} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_stitch: port $name is missing or unconnected" }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_stitch: port $name is missing or unconnected" }
  }
}
set scan_enable_net [scan_port_net [$block findBTerm scan_en]]

# scan flops and their clock domains
set flops {}
set off_chain {}
set unswapped {}
set unplaced {}
set untraced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set master_name [$master getName]
  if {[$master findMTerm GCLK] ne "NULL"} continue
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    if {[regexp {^sg13g2_dfrbpq?_\d+$} $master_name]} {
      lappend unswapped "[$inst getName] ($master_name)"
    } else {
      lappend off_chain [list [$inst getName] $master_name]
    }
    continue
  }
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
  set clock_net [[$inst findITerm CLK] getNet]
  set roots {}
  if {$clock_net ne "NULL"} {
    foreach root [scan_roots $clock_net] {
      if {$root ne "test_clk"} { lappend roots $root }
    }
  }
  switch -- $roots {
    core_clk { set domain_of($inst) core }
    fabric_clk { set domain_of($inst) fabric }
    default { lappend untraced "[$inst getName] reaching [expr {[llength $roots] ? [join $roots {, }] : {no input port}}]" }
  }
  lappend flops $inst
}
foreach {problem names} [list "plain flop with a scan twin" $unswapped "not placed" $unplaced \
    "clock reaches neither core_clk nor fabric_clk alone" $untraced] {
  if {[llength $names]} {
    foreach name [lrange $names 0 9] { puts "scan_stitch: $name: $problem" }
    error "scan_stitch: [llength $names] flops: $problem"
  }
}

# Scan inputs are freed first, since the swap may have looped them back to their own flops,
# so that a synchronizer's first stage is seen to feed only its second.
foreach inst $flops {
  [$inst findITerm SCD] disconnect
}

# A synchronizer's two stages stay together, first stage ahead, so that no chain ends on a
# first stage and the first stage feeds nothing but the second.
foreach inst $flops {
  if {![scan_first_stage $inst]} continue
  set next {}
  foreach iterm [[scan_q_net $inst] getITerms] {
    set sink [$iterm getInst]
    if {[info exists domain_of($sink)] && [[$iterm getMTerm] getName] eq "D"} { lappend next $sink }
  }
  if {[llength $next] == 1 && $domain_of([lindex $next 0]) eq $domain_of($inst)} {
    set second_of($inst) [lindex $next 0]
    set has_first([lindex $next 0]) 1
  } else {
    puts "scan_stitch: warning, first stage [$inst getName] has no single second stage"
  }
}

# Units are ordered by a snake through horizontal stripes, north to south, with a stripe
# height that balances the sweep along the stripes against the zigzag across them.
foreach domain {core fabric} {
  set points {}
  set count 0
  foreach inst $flops {
    if {$domain_of($inst) ne $domain || [info exists has_first($inst)]} continue
    set members [list $inst]
    if {[info exists second_of($inst)]} { lappend members $second_of($inst) }
    set x 0.0
    set y 0.0
    foreach member $members {
      set box [$member getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $members]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $members]}]
    }
    lappend points [list $x $y $members]
    incr count [llength $members]
  }
  if {$count == 0} { error "scan_stitch: no scan flops in the $domain domain" }
  set flop_count($domain) $count

  set x_values [lmap point $points { lindex $point 0 }]
  set y_values [lmap point $points { lindex $point 1 }]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]) * \
                           ([tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]))}]
  set stripe [expr {max(sqrt(3.0 * $area / $count), 4.0 * [$block getDbUnitsPerMicron])}]
  set top [tcl::mathfunc::max {*}$y_values]
  set keyed {}
  foreach point $points {
    lassign $point x y members
    set band [expr {int(($top - $y) / $stripe)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

  # cut into chains of even length
  set chains [list $fabric_chain]
  if {$domain eq "core"} {
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} { lappend chains $chain }
  }
  if {$count < [llength $chains]} { error "scan_stitch: $count $domain flops for [llength $chains] chains" }
  set remaining $count
  set next 0
  foreach chain $chains {
    set left [expr {[llength $chains] - [lsearch $chains $chain]}]
    set target [expr {round(double($remaining) / $left)}]
    set members {}
    while {$next < [llength $ordered] && ([llength $members] < $target || $left == 1)} {
      lappend members {*}[lindex $ordered $next 2]
      incr next
    }
    if {[llength $members] >= 2 && [scan_first_stage [lindex $members end]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    set chain_flops($chain) $members
    set chain_domain($chain) $domain
    incr remaining -[llength $members]
  }
}

# stitch
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [scan_port_net [$block findBTerm scan_in\[$chain\]]]
  foreach inst $chain_flops($chain) {
    [$inst findITerm SCD] connect $net
    set enable [$inst findITerm SCE]
    if {[$enable getNet] ne $scan_enable_net} {
      $enable disconnect
      $enable connect $scan_enable_net
    }
    set net [scan_q_net $inst]
  }

  # The RTL ties scan_out low. Its tie, and any buffers that serve only this port, give way to
  # the last flop's Q.
  set consumer [$block findBTerm scan_out\[$chain\]]
  set tie_net [$consumer getNet]
  while 1 {
    set driver [scan_driver $tie_net]
    if {$driver eq ""} { error "scan_stitch: scan_out\[$chain\] has no driver to replace" }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^sg13g2_tie(lo|hi)$} $driver_master]} break
    if {[regexp {^sg13g2_buf_\d+$} $driver_master] && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] <= 1} {
      set consumer [$driver_inst findITerm A]
      set tie_net [$consumer getNet]
      continue
    }
    error "scan_stitch: scan_out\[$chain\] is driven by [$driver_inst getName] ($driver_master), not by a tie"
  }
  # A tie net that still carries the port's name would clash with the port in the netlist.
  if {[$tie_net getName] eq "scan_out\[$chain\]"} {
    set name [$driver_inst getName]_tie
    while {[$block findNet $name] ne "NULL"} { append name _ }
    $tie_net rename $name
  }
  $consumer disconnect
  $consumer connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $tie_net
  }
}

# Every chain is walked again from its port, through the database, before it is reported.
set seen 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [scan_port_net [$block findBTerm scan_in\[$chain\]]]
  set walked {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next [$iterm getInst] }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1 || [llength $walked] > [llength $flops]} { error "scan_stitch: chain $chain forks or loops at [$net getName]" }
    set inst [lindex $next 0]
    if {$domain_of($inst) ne $chain_domain($chain)} { error "scan_stitch: [$inst getName] on chain $chain is in the $domain_of($inst) domain" }
    if {[[$inst findITerm SCE] getNet] ne $scan_enable_net} { error "scan_stitch: [$inst getName] has no scan enable" }
    lappend walked $inst
    set net [[$inst findITerm Q] getNet]
  }
  set out_port [$block findBTerm scan_out\[$chain\]]
  set reached [expr {[$out_port getNet] eq $net}]
  if {!$reached} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] eq [$out_port getNet]} { set reached 1 }
    }
  }
  if {!$reached} { error "scan_stitch: chain $chain does not reach scan_out\[$chain\]" }
  if {$walked ne $chain_flops($chain)} { error "scan_stitch: chain $chain is not stitched as planned" }
  if {[scan_first_stage [lindex $walked end]]} { error "scan_stitch: chain $chain ends on a synchronizer's first stage" }
  incr seen [llength $walked]
}
if {$seen != [llength $flops]} { error "scan_stitch: $seen of [llength $flops] scan flops are on the chains" }

# report
file mkdir [file dirname $scan_report]
set file [open $scan_report w]
puts $file "# congaree_ice scan chains, written by flow/scan_stitch.tcl"
puts $file "# chain domain length first_flop last_flop"
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members $chain_flops($chain)
  puts $file [format "chain %d %s %d %s %s" $chain $chain_domain($chain) [llength $members] \
    [string map {\\ ""} [[lindex $members 0] getName]] [string map {\\ ""} [[lindex $members end] getName]]]
  set wire 0.0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
  puts [format "scan_stitch: chain %2d %-6s %5d flops, %7.0f um between flops" $chain $chain_domain($chain) [llength $members] $wire]
}
puts $file "# flops off the chains: [llength $off_chain]"
foreach entry $off_chain {
  puts $file "off_chain [string map {\\ ""} [join $entry]]"
  puts "scan_stitch: off chain [join $entry]"
}
close $file
puts "scan_stitch: [llength $flops] flops on $chain_count chains, core $flop_count(core), fabric $flop_count(fabric), report $scan_report"

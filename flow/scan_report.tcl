# Scan chains of the final database, for the scan shift simulation
source [file dirname [info script]]/session.tcl
read_final
set block [ord::get_db_block]

# Hold repair puts buffers and delay cells on the shift paths, so the walk searches the buffer
# trees behind a flop's output to any depth, where the stitch's own walk allows four. Exactly one
# scan input or scan output must be found.
proc scan_targets {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found [list flop [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  if {$depth > 64} { error "scan_report: buffer tree deeper than 64 at [$net getName]" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match {sg13g2_[bd][ul][fy]*} [[$inst getMaster] getName]]} continue
    lappend found {*}[scan_targets [[$inst findITerm X] getNet] [expr {$depth + 1}]]
  }
  return $found
}

proc next_on_chain {net} {
  set found [scan_targets $net 0]
  if {[llength $found] > 1} { error "scan_report: [$net getName] reaches [llength $found] scan inputs or outputs" }
  return [lindex $found 0]
}

set on_chain [dict create]
set lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_report: scan_in\[$chain\] is missing or unconnected" }
  set net [$port getNet]
  set flops {}
  set end ""
  while {1} {
    lassign [next_on_chain $net] kind next
    if {$kind eq ""} { error "scan_report: chain $chain stops at net [$net getName]" }
    if {$kind eq "port"} { set end $next; break }
    if {[dict exists $on_chain [$next getName]]} { error "scan_report: [$next getName] is on two chains or a loop" }
    dict set on_chain [$next getName] $chain
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { error "scan_report: chain $chain ends on $end" }
  if {![llength $flops]} { error "scan_report: chain $chain is empty" }

  set domains [lsort -unique [lmap flop $flops { clock_port $flop }]]
  switch -- $domains {
    core_clk { set domain core }
    fabric_clk { set domain fabric }
    default { error "scan_report: chain $chain has flops clocked from '$domains'" }
  }
  lappend lines [format "chain %d %s %d %s %s" $chain $domain [llength $flops] \
    [string map {\\ ""} [[lindex $flops 0] getName]] [string map {\\ ""} [[lindex $flops end] getName]]]
}

# flops that no chain reaches
set off_chain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
  if {[dict exists $on_chain [$inst getName]]} continue
  lappend off_chain "off_chain [string map {\\ ""} [$inst getName]] [$master getName]"
}

set file [open $reports/scan_chains.txt w]
puts $file "# congaree_ice scan chains of the final database, written by flow/scan_report.tcl"
puts $file "# chain domain length first_flop last_flop"
puts $file [join $lines \n]
puts $file "# flops off the chains: [llength $off_chain]"
if {[llength $off_chain]} { puts $file [join $off_chain \n] }
close $file
puts [exec cat $reports/scan_chains.txt | head -20]
puts "scan_report: [dict size $on_chain] flops on $scan_chains chains, [llength $off_chain] off"

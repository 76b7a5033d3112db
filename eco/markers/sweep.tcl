# Sweep of the gates that an edit left without a load

# A gate goes only when none of its outputs reaches a pin or a port. Flops, latches, clock gates,
# macros, dont_touch cells (the spares), cells on clock nets and cells without outputs (decap,
# fill, tap, antenna) stay.
proc eco_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} { return 0 }
  if {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)} [$master getName]]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {$load ne $iterm} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

# Returns the gates and nets removed and the removed gates by master.
proc eco_sweep {seeds} {
  set block [ord::get_db_block]
  # Nets are held by name, since a net may be destroyed while it still waits in the list.
  set pending [lmap net $seeds { $net getName }]
  set gates 0
  set nets 0
  set kinds [dict create]
  while {[llength $pending]} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
    if {![eco_sweepable $driver]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} { lappend outputs $pin_net } else { lappend inputs $pin_net }
    }
    dict incr kinds [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
    incr gates
    foreach output [lsort -unique $outputs] {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 && ![$output isSpecial]} {
        odb::dbNet_destroy $output
        incr nets
      }
    }
    foreach input [lsort -unique $inputs] { lappend pending [$input getName] }
  }
  return [list $gates $nets [lsort -stride 2 -index 0 $kinds]]
}

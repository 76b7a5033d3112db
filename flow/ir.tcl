# Static IR drop of VDD and VSS, fed at the block's TopMetal2 supply taps
source [file dirname [info script]]/session.tcl
set corner typ
read_corner $corner
read_final
read_sdc [require $constraints/func.sdc]

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
if {$parasitics eq "spef"} {
  read_spef [require $out/6_final_typ.spef]
} elseif {$parasitics eq "placement"} {
  source $::wire_rc
  estimate_parasitics -placement
} else {
  error "PARASITICS is '$parasitics', not spef or placement"
}

# Without the workload's activity on the final netlist, every input toggles 0.1 times a clock
# cycle and the logic passes it on, which is OpenSTA's own default made explicit.
set activity 0.1
set_power_activity -input -activity $activity -duty 0.5

# PSM feeds a net at its block pins when it has them, so the taps must be the only pins.
set block [ord::get_db_block]
set supply {VDD 1.2 VSS 0.0}
set taps {}
foreach {name volts} $supply {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no supply pin $name" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} { error "$name has a pin on [[$box getTechLayer] getName]" }
      dict lappend taps $name [format "(%.1f, %.1f)" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  if {[llength [dict get $taps $name]] != 5} { error "$name has [llength [dict get $taps $name]] taps, not 5" }
}

sta::redirect_file_begin $reports/ir_power.txt
report_power
sta::redirect_file_end

# Worst and mean drop over the cells' supply pins, from PSM's voltage file
set drops {}
foreach {name volts} $supply {
  set_pdnsim_net_voltage -net $name -voltage $volts
  set voltages $reports/ir_$name.csv
  file delete $voltages
  analyze_power_grid -net $name -corner $corner -voltage_file $voltages
  set channel [open [require $voltages]]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "unexpected header in $voltages: $header" }
  set worst 0.0
  set total 0.0
  set count 0
  set place ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} { error "unparsed line in $voltages: $line" }
    set drop [expr {abs($voltage - $volts)}]
    set total [expr {$total + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set place "$instance at ($x, $y)"
    }
  }
  close $channel
  if {$count == 0} { error "$voltages lists no supply pin" }
  dict set drops $name [list $worst [expr {$total / $count}] $count $place]
}

set channel [open $reports/ir.txt w]
puts $channel "Static IR drop, corner $corner, func constraints, [expr {$parasitics eq "spef" ? "extracted parasitics" : "placement estimate of parasitics"}]"
puts $channel "ESTIMATE: vectorless activity of $activity toggles per clock cycle at every input, propagated"
puts $channel "through the logic. The sign-off figure comes from the workload run.\n"
puts $channel "Sources: the five TopMetal2 taps of each rail"
foreach {name volts} $supply { puts $channel "  $name: [join [dict get $taps $name] {, }]" }
puts $channel ""
set power [read [open $reports/ir_power.txt]]
puts $channel [string trim $power]
puts $channel ""
puts $channel [format "%-4s %8s %10s %10s %9s %7s" rail supply "worst mV" "mean mV" "worst %" pins]
foreach {name volts} $supply {
  lassign [dict get $drops $name] worst mean count place
  puts $channel [format "%-4s %7.2fV %10.2f %10.2f %8.2f%% %7d" $name $volts [expr {$worst * 1e3}] [expr {$mean * 1e3}] \
    [expr {100 * $worst / 1.2}] $count]
}
puts $channel "The specification's limit is 1.6% of the supply at the workload."
puts $channel ""
foreach {name volts} $supply { puts $channel "worst $name pin: [lindex [dict get $drops $name] 3]" }
close $channel
puts [read [open $reports/ir.txt]]

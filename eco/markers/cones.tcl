# Cone copy of the marker count's changed and new registers into a database
set here [file dirname [file normalize [info script]]]
source $here/sweep.tcl

set start_db $::env(START_DB)
set new_netlist $::env(NEW_NETLIST)
set out $::env(ECO_OUT)
set work $out/cones
file mkdir $work
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set place_hint [expr {[info exists ::env(ECO_PLACE_HINT)] ? $::env(ECO_PLACE_HINT) : 1}]

# A failed run must not leave a database that looks finished.
file delete $out/cones.odb $out/cones.v $out/cones.txt

read_db $start_db
set block [ord::get_db_block]

# connectivity for the planner
set dump [open $work/database.txt w]
foreach inst [$block getInsts] {
  puts $dump "I\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst isDoNotTouch]\t[$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $dump "P\t[[$iterm getMTerm] getName]\t[[$iterm getMTerm] getIoType]\t[$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $dump "B\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
close $dump
set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]

# plan
if {[catch {exec python3 $here/cones.py $new_netlist $work/database.txt $liberty $work >@ stdout 2>@ stderr}]} {
  error "cone copy: the plan failed, see $work/plan.txt"
}

# edits
source $work/edits.tcl
puts "cones: [llength $eco_new_cells] cells created, $eco_reconnected pins connected anew"

# Gates that fed only the old data pins go, and so do the gates behind them.
lassign [eco_sweep $eco_sweep_seeds] swept swept_nets swept_kinds
puts "sweep: $swept gates and $swept_nets nets removed"

# checks on the edited database
set floating {}
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[$mterm getName]" }
  }
}
if {[llength $floating]} { error "cone copy: [llength $floating] input pins left open, for example [lrange $floating 0 4]" }
set instance_names [dict create]
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
foreach net [$block getNets] {
  if {[string match eco_markers_* [$net getName]] && [dict exists $instance_names [$net getName]]} {
    error "cone copy: net [$net getName] is named like an instance"
  }
}

# Placement hint: each new cell goes to the middle of the placed pins it connects to, nets of more
# than 64 pins left out, and cells that see only new cells follow in later rounds. They are
# marked PLACED for the legalizer to move them to sites.
set hinted 0
if {$place_hint} {
  set pending $eco_new_cells
  for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
    set left {}
    foreach inst $pending {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 64} continue
        foreach pin $pins {
          set other [$pin getInst]
          if {$other eq $inst || ![$other isPlaced]} continue
          lassign [$other getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count == 0} {
        lappend left $inst
        continue
      }
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      incr hinted
    }
    set pending $left
  }
}
puts "cones: $hinted new cells placed at the middle of their placed neighbours for legalizing"

write_db $out/cones.odb
write_verilog $out/cones.v
set file [open $out/new_flops.txt w]
foreach name $eco_new_flops { puts $file $name }
close $file

# report
set report [open $out/cones.txt w]
puts $report "# Cone copy on [file tail $start_db], written by eco/markers/cones.tcl"
set plan [open $work/plan.txt]
puts -nonewline $report [read $plan]
close $plan
puts $report "sweep: $swept gates and $swept_nets nets removed"
foreach {kind count} $swept_kinds { puts $report [format "swept %-24s %6d" $kind $count] }
puts $report "cones: [llength [$block getInsts]] instances (was $cells_before), [llength [$block getNets]] nets (was $nets_before)"
puts $report "cones: $hinted of [llength $eco_new_cells] new cells given a placement hint"
close $report

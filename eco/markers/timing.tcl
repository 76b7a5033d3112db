# Routed timing of one mode on a final database and its SPEF files, for the marker ECO's report
source [file dirname [info script]]/../../flow/setup.tcl
source [file dirname [info script]]/../../flow/clocked.tcl
source [file dirname [info script]]/../../flow/routed.tcl
set mode $::env(MODE)
set database $::env(TIMING_DB)
set result $::env(TIMING_OUT)

proc read_spefs {} {
  global corner_capacitance
  foreach corner [dict keys $corner_capacitance] {
    set file [file rootname $::env(TIMING_DB)]_$corner.spef
    if {![file isfile $file]} { error "no parasitics $file" }
    read_spef -corner $corner $file
  }
}
read_db $database
read_spefs
set ::clock_tree_built 1
read_sdc $constraints/$mode.sdc
read_spefs
set block [ord::get_db_block]

# Registers of the changed cones, by name, and the cone cells themselves
set cone_registers {}
set cone_cells [dict create]
set channel [open $::env(TIMING_CONES)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line kind name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  dict set cone_cells $name 1
  if {$kind eq "register"} { lappend cone_registers $inst }
}
close $channel

set lines {}
foreach corner [dict keys $corner_capacitance] {
  lassign [check_figures max $corner] setup_worst setup_total setup_count
  lassign [check_figures min $corner] hold_worst hold_total hold_count
  lappend lines [format "corner %s setup %.3f %.3f %d hold %.3f %.3f %d" $corner $setup_worst $setup_total $setup_count \
    $hold_worst $hold_total $hold_count]
}

proc path_line {end corner} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [$end pin]]
  return [format "%8.3f %-5s %s -> %s" [ns [$end slack]] $corner $start $finish]
}
proc touches_cones {end} {
  global cone_cells
  foreach pin [[$end path] pins] {
    if {[get_property $pin is_port]} continue
    if {[dict exists $cone_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]} { return 1 }
  }
  return 0
}

# Worst setup path at slow that neither starts nor ends on a cone register, nor passes a cone cell
set outside ""
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  if {[touches_cones $end]} continue
  set outside [path_line $end slow]
  break
}
lappend lines "outside [expr {$outside eq {} ? {none among the 2000 worst} : $outside}]"

# Ten worst paths into and out of the cone registers, each side
if {[llength $cone_registers]} {
  set inputs {}
  set clocks {}
  foreach inst $cone_registers {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [iterm_name $iterm]]
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend clocks $pin } else { lappend inputs $pin }
    }
  }
  foreach {side corner label} {max slow setup min fast hold} {
    # A search frees the path ends of the one before, so each is read before the next search.
    set found {}
    foreach through [list [list -to $inputs] [list -from $clocks]] {
      foreach end [find_timing_paths -path_delay $side -corner $corner {*}$through -group_path_count 10 \
          -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [$end slack] [path_line $end $corner]]
      }
    }
    set listed [dict create]
    foreach entry [lsort -real -index 0 $found] {
      dict set listed [lindex $entry 1] 1
      if {[dict size $listed] == 10} break
    }
    foreach line [dict keys $listed] { lappend lines "cone $label $line" }
  }
}

set channel [open $result w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

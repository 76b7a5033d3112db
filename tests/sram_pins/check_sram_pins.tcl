# Registers that reach an SRAM input pin must have no live asynchronous reset or set

proc fail {message} {
  puts "ERROR $message"
  puts "FAIL sram pins"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} { fail "missing file $path" }
  return $path
}

proc async_pins {instance} {
  set found {}
  foreach async {RESET_B SET_B} {
    set pin [$instance find_pin $async]
    if {$pin ne "NULL"} { lappend found $async $pin }
  }
  return $found
}

if {[catch {
  source [file dirname [info script]]/../../flow/settings.tcl
  set_thread_count 4

  # libraries
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef [require_file $platform/lef/sg13g2_tech.lef]
  read_lef [require_file $platform/lef/sg13g2_stdcell.lef]
  read_liberty [require_file $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]

  set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set sram_libraries [glob -nocomplain $sram_views/lib/*_slow_1p08V_125C.lib]
  if {![llength $sram_libraries]} { fail "no SRAM Liberty in $sram_views/lib" }
  foreach library $sram_libraries {
    set master [string map {_slow_1p08V_125C.lib ""} [file tail $library]]
    read_lef [require_file $sram_views/lef/$master.lef]
    read_liberty $library
  }

  # netlist
  set netlist [expr {[info exists ::env(SRAM_PINS_NETLIST)] ? $::env(SRAM_PINS_NETLIST) : "build/flow/1_synth.v"}]
  read_verilog [require_file $netlist]
  link_design $design

  # An instance without timing arcs would end a trace silently.
  set unlinked 0
  foreach cell [get_cells *] {
    if {[$cell liberty_cell] eq "NULL"} {
      puts "ERROR no Liberty view for [get_full_name $cell] ([get_property $cell ref_name])"
      incr unlinked
    }
  }
  if {$unlinked} { fail "$unlinked instances have no Liberty view" }

  set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  if {![llength $macros]} { fail "no SRAM macro in $netlist" }

  # SRAM inputs
  set sram_pins {}
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![string match *_CLK [get_property $pin lib_pin_name]]} {
        lappend sram_pins [list [get_full_name $pin] $pin]
      }
    }
  }
  if {![llength $sram_pins]} { fail "no SRAM input pins found" }
  set sram_pins [lsort -dictionary -index 0 $sram_pins]

  # Disabled arcs and constant pins are crossed too, so that a broken combinational loop
  # cannot hide a path. Tie cells then show up as launch points and are dropped.
  set constant_pins 0
  set ports {}
  set reached {}
  set instances {}
  foreach entry $sram_pins {
    lassign $entry pin_name pin
    if {[sta::pin_sim_logic_value $pin] ne "X"} { incr constant_pins }
    foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
      if {[get_full_name $start] eq $pin_name} continue
      if {[$start is_top_level_port]} {
        dict set ports [regsub {\[[0-9]+\]$} [get_full_name $start] ""] 1
        continue
      }
      if {[$start is_driver] && [sta::pin_sim_logic_value $start] ne "X"} continue
      set instance [$start instance]
      set name [get_full_name $instance]
      dict set instances $name $instance
      dict lappend reached $name $pin_name
    }
  }

  # A transparent latch is traced through rather than stopped at, so its reset is looked
  # for among every cell of the cones.
  set cone_cells [get_fanin -to [lmap entry $sram_pins {lindex $entry 1}] -flat -only_cells -trace_arcs all]
  foreach cell $cone_cells {
    set name [get_full_name $cell]
    if {[dict exists $reached $name] || ![llength [async_pins $cell]]} continue
    dict set instances $name $cell
    foreach entry $sram_pins {
      lassign $entry pin_name pin
      if {$cell in [get_fanin -to $pin -flat -only_cells -trace_arcs all]} {
        dict lappend reached $name $pin_name
      }
    }
  }

  # launch points
  set registers 0
  set macro_sources 0
  set offenders {}
  foreach name [lsort -dictionary [dict keys $reached]] {
    set instance [dict get $instances $name]
    if {[string match RM_IHPSG13_* [get_property $instance ref_name]]} {
      incr macro_sources
      continue
    }
    incr registers
    set faults {}
    foreach {async pin} [async_pins $instance] {
      set level [sta::pin_sim_logic_value $pin]
      if {$level eq "1"} continue
      if {$level eq "X"} {
        lappend faults "$async from [get_full_name [$pin net]]"
      } else {
        lappend faults "$async held at $level"
      }
    }
    if {![llength $faults]} continue
    set pins [dict get $reached $name]
    set more [expr {[llength $pins] > 1 ? " (and [expr {[llength $pins] - 1}] more)" : ""}]
    puts "offender $name [join $faults {, }] reaches [lindex $pins 0]$more"
    lappend offenders $name
  }

  # summary
  puts "SRAM macros: [llength $macros], input pins: [llength $sram_pins], constant pins: $constant_pins"
  puts "registers reaching SRAM pins: $registers, SRAM outputs reaching SRAM pins: $macro_sources"
  if {[dict size $ports]} {
    puts "ports reaching SRAM pins without a register: [lsort -dictionary [dict keys $ports]]"
  }
  puts "offending registers: [llength $offenders]"
} message]} { fail $message }

if {[llength $offenders]} {
  puts "FAIL sram pins"
  exit 1
}
puts "PASS sram pins"

# A mode's view SDC read alone in OpenSTA with the netlist and the cell libraries
set mode $::env(CHECK_MODE)
set failures 0
proc verdict {ok item text} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-10s %s" [expr {$ok ? "ok" : "FAIL"}] $item $text]
}
proc first_few {items} {
  if {![llength $items]} { return "" }
  return ", as [join [lrange $items 0 4] {, }]"
}
proc read_text {path} {
  if {![file isfile $path] || [file size $path] == 0} { error "missing or empty $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# {port value} of every set_case_analysis on ports in an SDC text
proc case_values {text} {
  set found {}
  foreach {line value ports} [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]} $text] {
    foreach port [string trim $ports "{}"] { dict set found $port $value }
  }
  return $found
}

# The SDC commands that a view may hold, and the commands that may stand in brackets. Drivers,
# loads and derates belong to the chip.
set commands {current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay set_case_analysis
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing set_input_transition
  set_max_transition set_max_capacitance set_max_fanout}
set queries {get_ports get_pins get_clocks get_cells get_nets list all_inputs all_outputs all_registers all_clocks}

if {[catch {
  set text [read_text $::env(CHECK_SDC)]

  # Statements, with continued lines joined
  set statements {}
  set pending ""
  foreach line [split $text \n] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    if {[string index $line end] eq "\\"} {
      append pending [string range $line 0 end-1] " "
      continue
    }
    lappend statements "$pending$line"
    set pending ""
  }
  if {$pending ne ""} { lappend statements $pending }

  set unknown {}
  set variables {}
  set nested {}
  foreach statement $statements {
    set command [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
    if {$command ni $commands} { lappend unknown $command }
    if {[regexp {[$;]|\mexpr\M|\msource\M} $statement]} { lappend variables [string range $statement 0 60] }
    foreach {bracket name} [regexp -all -inline {(?:^|[\s\[])\[\s*([A-Za-z_][A-Za-z0-9_]*)} $statement] {
      if {$name ni $queries} { lappend nested $name }
    }
  }
  verdict [expr {![llength $unknown]}] commands "[llength $statements] statements, [llength $unknown] with another command[first_few [lsort -unique $unknown]]"
  verdict [expr {![llength $variables]}] resolved "[llength $variables] statements with a variable, an expression or a sourced file[first_few $variables]"
  verdict [expr {![llength $nested]}] queries "[llength $nested] bracketed commands that are no object query[first_few [lsort -unique $nested]]"

  # The mode's case values, as its own constraints set them
  set want [case_values [read_text $::env(CHECK_SOURCE)]]
  set have [case_values $text]
  if {![dict size $want]} { error "$::env(CHECK_SOURCE) sets no case value on a port" }
  set wrong {}
  dict for {port value} $want {
    if {![dict exists $have $port] || [dict get $have $port] ne $value} { lappend wrong "$port=$value" }
  }
  verdict [expr {![llength $wrong] && [dict size $have] == [dict size $want]}] cases \
    "[dict size $have] case values for [dict size $want] in the mode's constraints, [llength $wrong] missing or different[first_few $wrong]"

  # Inputs bounded by set_max_delay alone, the asynchronous resets, need no input delay.
  set bounded {}
  foreach statement $statements {
    if {[regexp {^\s*set_max_delay\s.*-from\s+\[get_ports\s+(\{[^\}]*\}|\S+)\]} $statement -> ports]} {
      lappend bounded {*}[string trim $ports "{}"]
    }
  }

  foreach library $::env(CHECK_LIBERTY) { read_liberty $library }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)

  # OpenSTA only warns about names that match nothing and about unconstrained endpoints.
  sta::redirect_string_begin
  read_sdc $::env(CHECK_SDC)
  set reading [sta::redirect_string_end]
  set messages [lmap line [split $reading \n] { if {[string trim $line] eq ""} continue; set line }]
  verdict [expr {![llength $messages]}] read "[llength $messages] messages while reading[first_few $messages]"

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
  set findings [sta::redirect_string_end]
  set open_items {}
  set heading ""
  foreach line [split $findings \n] {
    set item [string trim $line]
    if {$item eq ""} continue
    if {[string match Warning:* $line]} {
      set heading $line
      continue
    }
    if {$heading eq ""} {
      lappend open_items $item
      continue
    }
    if {[string match "*missing set_input_delay*" $heading] && $item in $bounded} continue
    lappend open_items "$item ($heading)"
  }
  set headings [regexp -all -line -inline {^Warning:.*$} $findings]
  set allowed [lmap heading $headings {
    if {![string match "*missing set_input_delay*" $heading]} continue
    set heading
  }]
  verdict [expr {![llength $open_items] && [llength $headings] == [llength $allowed]}] setup \
    "check_setup: [llength $headings] warnings, [llength $open_items] items beyond the inputs bounded by set_max_delay ([join $bounded {, }])[first_few $open_items]"
} message]} {
  puts "ERROR $message"
  puts "FAIL sdc $mode: the check could not run"
  exit 1
}

if {$failures} {
  puts "FAIL sdc $mode: $failures failed"
  exit 1
}
puts "PASS sdc $mode: [llength $statements] statements, [dict size $have] case values"

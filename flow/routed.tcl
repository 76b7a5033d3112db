# Extracted parasitics of a routed database, a file for each corner, and its timing
set routed_timing_script [file normalize [file dirname [info script]]/routed_timing.tcl]

# The kit's extraction rules hold one nominal model, so the slow and fast corners take its
# capacitance scaled through the SPEF's capacitance unit, as sign-off does. OpenRCX's adjust_rc
# gave capacitances that did not follow its factors. The routed stages add the fill's share on
# top, so that their slack holds the margin that the fill takes from sign-off's.
proc extract_corners {stage {with_fill 1}} {
  global out platform corner_capacitance fill_capacitance
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set nominal $out/${stage}_rcx_nominal.spef
  write_spef $nominal
  foreach {corner factor} $corner_capacitance {
    if {$with_fill && [dict exists $fill_capacitance $corner]} { set factor [expr {$factor * [dict get $fill_capacitance $corner]}] }
    set input [open $nominal]
    set output [open $out/${stage}_rcx_$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        puts $output "*C_UNIT $factor PF"
        set scaled 1
        break
      }
      puts $output $line
    }
    if {!$scaled} { error "$nominal has no capacitance unit of 1 PF" }
    fcopy $input $output
    close $input
    close $output
  }
  file delete $nominal
}

proc read_corner_parasitics {stage} {
  global out corner_capacitance
  foreach corner [dict keys $corner_capacitance] {
    set file $out/${stage}_rcx_$corner.spef
    if {![file isfile $file]} { error "no parasitics $file" }
    read_spef -corner $corner $file
  }
}

# {worst total count} of the failing checks of one side at one corner, or the worst slack and
# zeros when every check passes
proc check_figures {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -slack_max 0.0]
  if {![llength $ends]} {
    set worst [lindex [lsort -real [lmap end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] { $end slack }]] 0]
    return [list [ns $worst] 0.0 0]
  }
  set slacks [lmap end $ends { $end slack }]
  return [list [ns [tcl::mathfunc::min {*}$slacks]] [ns [tcl::mathop::+ {*}$slacks]] [llength $slacks]]
}

# Fitted wire and layer RC of every corner for estimates
proc corner_wire_rc {} { source $::wire_rc }

# Each mode is timed in a session of its own, since the constraints of one can't be taken out
# for the next.
proc time_modes {stage} {
  global routed_timing_script timing_modes threads reports
  set ::env(ROUTED_STAGE) $stage
  set tables {}
  foreach mode $timing_modes {
    set ::env(MODE) $mode
    exec openroad -exit -no_init -threads $threads $routed_timing_script >@ stdout 2>@ stderr
    set channel [open $reports/${stage}_timing_$mode.txt]
    set lines [split [read $channel] "\n"]
    close $channel
    lappend tables "mode $mode" {*}[lrange $lines 2 5] ""
  }
  return [join $tables "\n"]
}

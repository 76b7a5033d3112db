# Session on the final database with at most one timing corner loaded
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/query.tcl
set_thread_count [expr {[info exists ::env(FINISH_THREADS)] ? $::env(FINISH_THREADS) : 4}]

set out $::env(BUILD_DIR)
set reports $out/reports
set views $::env(VIEWS_DIR)
file mkdir $reports $views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set constraints [file normalize [file dirname [info script]]/../constraints]
set wire_rc [file normalize [file dirname [info script]]/wire_rc.tcl]

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} { error "missing or empty input $path" }
  return $path
}

# Cell and SRAM Liberty of each corner, named as in the flow's setup
set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ {typ_1p20V_25C typ_1p20V_25C}
}

proc read_corner {corner} {
  global corner_libraries platform sram_views macro_masters
  if {![dict exists $corner_libraries $corner]} { error "unknown corner '$corner'" }
  lassign [dict get $corner_libraries $corner] cells srams
  define_corners $corner
  read_liberty -corner $corner [require $platform/lib/sg13g2_stdcell_$cells.lib]
  foreach master [lsort -unique [dict values $macro_masters]] {
    read_liberty -corner $corner [require $sram_views/lib/${master}_$srams.lib]
  }
}

proc read_final {} {
  global out
  read_db [require $out/6_final.odb]
}

# Masters with no signal output: fill, decap and antenna cells
proc physical_only_masters {} {
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} continue
      set drives 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} { set drives 1 }
      }
      if {!$drives} { lappend found [$master getName] }
    }
  }
  return $found
}

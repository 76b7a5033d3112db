# Libraries, corners and procedures shared by the OpenROAD stages
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set constraints [file normalize [file dirname [info script]]/../constraints]
set wire_rc [file normalize [file dirname [info script]]/wire_rc.tcl]

# SRAM views come from the kit's SRAM folder. The platform's copies give the output pins a
# capacitance limit in farads where Liberty expects picofarads, which stops the resizer.
proc macro_view {master kind {corner ""}} {
  global sram_views
  set view [expr {$kind eq "lef" ? "$sram_views/lef/$master.lef" : "$sram_views/lib/${master}_$corner.lib"}]
  if {![file exists $view]} { error "no $kind view of $master for corner '$corner'" }
  return $view
}

proc read_physical_views {} {
  global platform macro_masters
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master [lsort -unique [dict values $macro_masters]] { read_lef [macro_view $master lef] }
}

# corners
define_corners slow fast typ
foreach {corner cells srams} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
  typ typ_1p20V_25C typ_1p20V_25C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach master [lsort -unique [dict values $macro_masters]] {
    read_liberty -corner $corner [macro_view $master lib $srams]
  }
}

source [file dirname [info script]]/query.tcl

proc load_stage {odb {sdc flow.sdc}} {
  global out constraints platform
  read_db $out/$odb
  read_sdc $constraints/$sdc
  source $::wire_rc
}

# A net named like an instance is legal in the database but not in a Verilog netlist, where
# Yosys refuses it. insert_buffer gave 151 reset tree buffers the names of their nets that way.
proc check_names {} {
  set block [ord::get_db_block]
  set instances [dict create]
  foreach inst [$block getInsts] { dict set instances [$inst getName] 1 }
  set shared {}
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} { lappend shared [$net getName] }
  }
  if {[llength $shared]} {
    error "[llength $shared] nets are named like instances, for example [lrange $shared 0 2]"
  }
}

proc save_stage {odb} {
  global out
  check_names
  write_db $out/$odb
}

# Constraints and supply on the globally placed database, one mode a session
source [file dirname [info script]]/setup.tcl
set mode $::env(MODE)
read_db $out/3_2_stitch.odb
source $::wire_rc
read_sdc $constraints/$mode.sdc

# OpenSTA only warns about unconstrained endpoints, and the Makefile fails on any warning here.
# The resets are asynchronous and bounded by set_max_delay, so they rightly have no input delay.
set asynchronous {core_rst_n fabric_rst_n}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
set block_lines {}
foreach line [concat [split $findings \n] Warning:] {
  if {[string match Warning:* $line]} {
    if {[llength $block_lines] > 1} { puts [join $block_lines \n] }
    set block_lines [list $line]
  } elseif {[string trim $line] ne "" && [string trim $line] ni $asynchronous} {
    lappend block_lines $line
  }
}

# Cells are not on their rows before legalization, so the grid is checked on its own and every
# supply pin for its net.
foreach name {VDD VSS} {
  if {![check_power_grid -net $name -floorplanning]} { error "the grid of $name is not connected" }
}
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr loose }
  }
}
if {$loose} { error "$loose supply pins are not on VDD or VSS" }

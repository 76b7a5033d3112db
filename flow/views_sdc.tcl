# A mode's constraints as the chip reads them with the block's views
source [file dirname [info script]]/session.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set file $views/[expr {$mode eq "func" ? $design : "${design}_$mode"}].sdc
read_corner typ
read_final

# The chip brings its own drivers, loads and derates, so those lines of the block's constraints
# are dropped. A driving cell would also be counted into every arc of the timing models.
set dropped {set_driving_cell set_load set_timing_derate}
foreach command $dropped {
  rename $command kept_$command
  proc $command {args} {}
}

# Port budgets count from the clock at the port, not from the mean arrival at the registers,
# because the clock is left ideal here.
unset -nocomplain ::clock_tree_built
read_sdc [require $constraints/$mode.sdc]

foreach command $dropped {
  rename $command ""
  rename kept_$command $command
}

set_propagated_clock [all_clocks]
write_sdc -no_timestamp $file

set written [read [open $file]]
foreach command [concat $dropped -reference_pin] {
  if {[string first $command $written] >= 0} { error "$command is left in $file" }
}

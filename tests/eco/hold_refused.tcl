# The routed ECO's hold round on a routed database, with a setup tolerance that every round breaks
set flow [file normalize [file dirname [info script]]/../../flow]
source $flow/setup.tcl
source $flow/clocked.tcl
source $flow/routed.tcl
source $flow/electrical.tcl
read_db $out/6_1_fill.odb
set block [ord::get_db_block]
set_dont_use $dont_use_cells
suppress_message ODB 383

# Filler and decap out. With the decap in place, the hold repair's own legalization stopped on
# decap cells it could not place (DPL-0036).
foreach inst [$block getInsts] {
  if {[string match {sg13g2_[fd][ie][lc]*} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}

corner_wire_rc
set_routing_layers -signal $route_layer_bottom-$route_layer_top
read_corner_parasitics 6_1_fill
set ::clock_tree_built 1
read_sdc $constraints/eco.sdc
read_corner_parasitics 6_1_fill
start_placer
global_route -start_incremental
est::set_parasitics_src placement

proc summary {label} {
  lassign [setup_figures] worst total
  return [format "%-30s setup WNS %8.3f  TNS %11.3f" $label $worst $total]
}
set before [llength [$block getInsts]]
set lines [hold_rounds 1 $eco_hold_margin $eco_setup_margin -1.0 -1.0 $hold_buffer_percent summary]
puts [join $lines \n]
set after [llength [$block getInsts]]
puts "instances before $before, after $after"

if {$after != $before} { error "the refused round left [expr {$after - $before}] cells" }
if {[lsearch -glob $lines "hold round 1 refused:*"] >= 0} { error "hold round 1 was refused and taken out" }

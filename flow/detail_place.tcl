# Legal placement
source [file dirname [info script]]/setup.tcl
load_stage 3_3_repair.odb

# improve_placement is left out: it shortens wires without seeing timing, and it took the placed
# worst slack from -1.98 to -4.03 ns on the RTL of 387b1ec.
detailed_placement

# The chains took their scan ports after the port buffers went in, so each scan input whose load
# is not a buffer, and each scan output that shares its flop's net with logic, gets a buffer beside
# its port now. insert_buffer needs the detailed placer to have run.
set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set loads {}
  set others 0
  set buffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      incr others
    } elseif {[string match sg13g2_buf* $cell]} {
      set buffered 1
    }
    if {[$iterm isInputSignal] && [string match sg13g2_buf* $cell]} { set buffered 1 }
  }
  if {[string match scan_in* $name]} {
    if {$buffered || ![llength $loads]} continue
  } else {
    if {$buffered && !$others} continue
    set loads [get_ports $name]
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell $port_buffer -load_pins $loads -location [list [microns $x] [microns $y]] \
    -buffer_name scan_port_buffer -net_name scan_port_net
  incr scan_buffers
}
puts "scan ports given a port buffer: $scan_buffers"
detailed_placement

# Repair after legalization
# Legalization moves cells by 2.9 um on average and up to 228 um. A pass without new buffers on the
# legal placement took the worst slack from -1.58 to -1.51 ns and TNS from -156 to -134 ns.
set_dont_use [concat $dont_use_cells $small_buffers]
set_routing_layers -signal $route_layer_bottom-$route_layer_top
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -skip_last_gasp -skip_buffering
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

optimize_mirroring
check_placement -verbose

global_connect

# Every placed cell must sit on the grid by now.
foreach name {VDD VSS} {
  if {![check_power_grid -net $name]} { error "supply $name is not connected" }
}

report_design_area
save_stage 3_4_detail.odb

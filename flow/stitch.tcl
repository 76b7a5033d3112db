# Scan chains, stitched on the placed flops so that each follows its flops' places
source [file dirname [info script]]/setup.tcl
load_stage 3_1_global.odb

# The planner splits the core domain into the chains that it is allowed and adds one for the
# fabric domain, so 15 allowed gives the 16 that the ports have.
set_dft_config -max_chains [expr {$scan_chains - 1}] -clock_mixing no_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
execute_dft_plan

# The chain of the fabric domain must end on scan_in[15] and scan_out[15], the ports that its
# constraints count against the fabric clock, so its ports trade places with those of chain 15.
set block [ord::get_db_block]
if {[$block findBTerm "scan_in\[$scan_chains\]"] ne "NULL"} { error "the scan planner made more than $scan_chains chains" }
set fabric_chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  if {[clock_port [lindex [scan_chain $index] 0 0]] eq "fabric_clk"} { lappend fabric_chains $index }
}
if {[llength $fabric_chains] != 1} { error "chains in the fabric domain: $fabric_chains" }
set last [expr {$scan_chains - 1}]
foreach port {scan_in scan_out} {
  set one [$block findBTerm "$port\[$fabric_chains\]"]
  set other [$block findBTerm "$port\[$last\]"]
  set one_net [$one getNet]
  set other_net [$other getNet]
  $one disconnect
  $other disconnect
  $one connect $other_net
  $other connect $one_net

  # A netlist writer names an input port's net after the port, so each net takes its new port's name.
  if {$one ne $other} {
    $one_net rename "${port}_swapped"
    $other_net rename "$port\[$fabric_chains\]"
    $one_net rename "$port\[$last\]"
  }
}

# No chain may end on a synchronizer's first stage, so such a last flop moves to the chain's head.
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [scan_chain $index] flops end
  while {[llength $flops] > 1 && [first_stage [lindex $flops end]]} {
    set tail [lindex $flops end]
    set head [lindex $flops 0]
    set tail_out [[$tail findITerm Q] getNet]
    set new_out [[[lindex $flops end-1] findITerm Q] getNet]
    foreach bterm [$tail_out getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { $bterm disconnect; $bterm connect $new_out }
    }
    foreach iterm [$tail_out getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
      if {[lindex [scan_successor [[[$iterm getInst] findITerm X] getNet]] 0] eq "port"} {
        $iterm disconnect
        $iterm connect $new_out
      }
    }
    set head_in [$head findITerm SCD]
    set chain_in [$head_in getNet]
    set tail_in [$tail findITerm SCD]
    $tail_in disconnect
    $tail_in connect $chain_in
    $head_in disconnect
    $head_in connect $tail_out
    lassign [scan_chain $index] flops end
  }
}

estimate_parasitics -placement
global_connect
save_stage 3_2_stitch.odb

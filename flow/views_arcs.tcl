# Port arcs of one corner's Liberty view against the block's own timing of the same paths
source [file dirname [info script]]/session.tcl
set corner $::env(CORNER)
set side $::env(ARCS_SIDE)
set arcs_dir $::env(ARCS_DIR)
file mkdir $arcs_dir

proc ns {seconds} { return [sta::time_sta_ui $seconds] }

# Both sides read the view's func constraints. The model side is a top that holds one instance of
# the block's abstract and Liberty view, so the names of its ports are the block's.
set groups {
  segment {inputs seg_* outputs seg_ready}
  verdict {inputs vrd_ready outputs vrd_*}
  pass-through {inputs pt_in_* outputs pt_out_*}
  AHB {inputs ahb_* outputs ahb_*}
}
set checks {
  setup {inputs max setup}
  hold {inputs min hold}
  output-max {outputs max {output setup}}
  output-min {outputs min {output hold}}
}

# The arc as the model would carry it: an input's setup and hold at the clock port, and an
# output's delay from the clock edge at the port, which every launch here takes at time 0.
proc arc {end check} {
  set path [$end path]
  set through [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
  switch $check {
    setup { return [ns [expr {$through - [$end target_clk_delay] + [$end margin]}]] }
    hold { return [ns [expr {[$end target_clk_delay] + [$end margin] - $through}]] }
    default { return [ns [$end data_arrival_time]] }
  }
}

# Worst end of the check among the ports, or an empty list
proc worst_end {ports check} {
  global checks
  lassign [dict get $checks $check] direction delay role
  set ends [find_timing_paths [expr {$direction eq "inputs" ? "-from" : "-to"}] $ports -path_delay $delay \
    -group_path_count 100 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {[$end check_role] ne $role || [$end is_path_delay]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

proc end_port {end check} {
  global checks
  if {[lindex [dict get $checks $check] 0] eq "inputs"} {
    return [get_full_name [[[$end path] start_path] pin]]
  }
  return [get_full_name [$end pin]]
}

if {$side eq "block"} {
  read_corner $corner
  read_final
  read_spef [require $out/6_final_$corner.spef]
  read_sdc [require $views/$design.sdc]

  # The top for the model side, with the block's ports as buses where the block has them
  set widths {}
  set directions {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set index ""
    regexp {^(.+)\[([0-9]+)\]$} $name -> name index
    dict set directions $name [string tolower [$bterm getIoType]]
    if {$index ne ""} {
      set high [expr {[dict exists $widths $name] ? max([dict get $widths $name], $index) : $index}]
      dict set widths $name $high
    }
  }
  set top [open $arcs_dir/top.v w]
  puts $top "module ${design}_top ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range [expr {[dict exists $widths $name] ? " \[[dict get $widths $name]:0\]" : ""}]
    puts $top "  $direction$range $name;"
  }
  puts $top "  $design u_block ([join [lmap name [dict keys $directions] { string cat . $name ( $name ) }] {, }]);"
  puts $top "endmodule"
  close $top

  set rows [open $arcs_dir/block_$corner.txt w]
  dict for {group patterns} $groups {
    dict for {check spec} $checks {
      set direction [lindex $spec 0]
      set ports [get_ports -quiet -filter "direction == [string range $direction 0 end-1]" [dict get $patterns $direction]]
      if {![llength $ports]} { error "no $direction match [dict get $patterns $direction]" }
      set end [worst_end $ports $check]
      if {$end eq ""} { error "no $check path at the $group ports" }
      puts $rows [list $group $check [end_port $end $check] [get_name [$end target_clk]] [arc $end $check]]
    }
  }
  close $rows

  # Every port with an arc, for the spread of the differences
  set rows [open $arcs_dir/block_all_$corner.txt w]
  foreach {check direction} {setup input hold input output-max output output-min output} {
    set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
    foreach port $ports {
      set end [worst_end $port $check]
      if {$end eq ""} continue
      puts $rows [list $check [get_full_name $port] [get_name [$end target_clk]] [arc $end $check]]
    }
  }
  close $rows
  puts "$arcs_dir/block_$corner.txt and block_all_$corner.txt written"
} elseif {$side eq "model"} {
  read_lef [require $platform/lef/sg13g2_tech.lef]
  read_lef [require $views/$design.lef]
  read_liberty [require $views/${design}_$corner.lib]
  read_verilog [require $arcs_dir/top.v]
  link_design ${design}_top

  # The view's current_design names the block, which is a cell here.
  set channel [open [require $views/$design.sdc]]
  set constraints_text [regsub -all -line {^current_design .*$} [read $channel] ""]
  close $channel
  set top_sdc $arcs_dir/top_$corner.sdc
  set channel [open $top_sdc w]
  puts $channel $constraints_text
  close $channel
  read_sdc $top_sdc

  set channel [open [require $arcs_dir/block_$corner.txt]]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  set table [open $arcs_dir/arcs_$corner.txt w]
  puts $table "corner $corner"
  puts $table [format "%-13s %-20s %-18s %-11s %8s %8s %8s" interface check port clock block model "diff ps"]
  set largest 0.0
  foreach row $rows {
    lassign $row group check port clock block_arc
    set end [worst_end [get_ports $port] $check]
    if {$end eq ""} { error "the model has no $check arc at $port" }
    if {[get_name [$end target_clk]] ne $clock} { error "$port: the model times $check against [get_name [$end target_clk]], the block against $clock" }
    set model_arc [arc $end $check]
    set difference [expr {1000.0 * ($model_arc - $block_arc)}]
    set largest [expr {max($largest, abs($difference))}]
    puts $table [format "%-13s %-20s %-18s %-11s %8.3f %8.3f %8.1f" $group $check $port $clock $block_arc $model_arc $difference]
  }
  puts $table [format "largest difference %.1f ps\n" $largest]

  # Spread over every port: the model's arc less the block's
  set channel [open [require $arcs_dir/block_all_$corner.txt]]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  set spread {}
  set listing [open $arcs_dir/differences_$corner.txt w]
  foreach row $rows {
    lassign $row check port clock block_arc
    set end [worst_end [get_ports $port] $check]
    if {$end eq "" || [get_name [$end target_clk]] ne $clock} {
      dict lappend spread $check [list $port missing]
      continue
    }
    set model_arc [arc $end $check]
    dict lappend spread $check [list $port [expr {1000.0 * ($model_arc - $block_arc)}]]
    puts $listing [format "%-12s %-20s %-11s %8.3f %8.3f" $check $port $clock $block_arc $model_arc]
  }
  close $listing
  puts $table [format "%-20s %6s %8s %8s %8s  %s" "every port" arcs missing "diff min" "diff max" "ports off by more than 10 ps"]
  dict for {check pairs} $spread {
    set missing [llength [lsearch -all -index 1 -exact $pairs missing]]
    set found [lsearch -all -inline -index 1 -not -exact $pairs missing]
    set sorted [lsort -real -index 1 $found]
    set off [lmap pair $sorted { if {abs([lindex $pair 1]) <= 10.0} continue; set pair }]
    set worst [lrange [lsort -real -decreasing -index 1 [lmap pair $off { list [lindex $pair 0] [expr {abs([lindex $pair 1])}] }]] 0 2]
    puts $table [format "%-20s %6d %8d %8.1f %8.1f  %d%s" $check [llength $pairs] $missing \
      [lindex $sorted 0 1] [lindex $sorted end 1] [llength $off] \
      [expr {[llength $worst] ? ", worst [join [lmap pair $worst { format "%s %.0f" {*}$pair }] {, }]" : ""}]]
  }
  puts $table ""
  close $table
  puts [exec cat $arcs_dir/arcs_$corner.txt]
} else {
  error "ARCS_SIDE is '$side', not block or model"
}

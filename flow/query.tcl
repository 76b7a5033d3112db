# Queries on the database shared by the flow and its checks

# Each macro sits in a wrapper instance u_<key>, which may itself sit deeper in the hierarchy.
proc find_macro {key} {
  global macro_masters
  set master [dict get $macro_masters $key]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "(^|\[./\])u_${key}\[./\](.*\[./\])?u_macro\$" $name]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "u_$key: [llength $found] instances of $master match" }
  return [lindex $found 0]
}

proc microns {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {microns} { return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# The clock port that reaches a flop, through buffers, clock gates and the functional side of a clock mux.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    switch -glob [[$driver getMaster] getName] {
      sg13g2_mux2* { set net [[$driver findITerm A0] getNet] }
      sg13g2_slgcp* { set net [[$driver findITerm CLK] getNet] }
      sg13g2_buf* - sg13g2_inv* { set net [[$driver findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# The scan flop {flop INST} or the scan_out port {port NAME} that a net reaches, through buffers
# and delay cells.
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  if {$depth > 4} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match {sg13g2_[bd][ul][fy]*} [[$inst getMaster] getName]]} continue
    set found [scan_successor [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

# The flops of the chain that starts at scan_in[index], and the port that it ends on.
proc scan_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[llength $flops] < 100000} {
    lassign [scan_successor $net] kind next
    if {$kind eq ""} break
    if {$kind eq "port"} { return [list $flops $next] }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return [list $flops ""]
}

# A synchronizer's first stage takes its data straight from a flop of the other clock domain.
proc first_stage {flop} {
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} { return 0 }
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "Q"} continue
    set source [clock_port [$iterm getInst]]
    if {$source ne "" && $source ne [clock_port $flop]} { return 1 }
  }
  return 0
}

# Bad input for the name check: a copy of a database with one register's flop renamed
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set victim ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] &&
      [string match {u_track_core.u_pdu_tracker.expected\[0\]$*} [string map {\\ ""} [$inst getName]]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} { error "no flop of u_pdu_tracker.expected\[0\] in $::env(GOOD_DB)" }
set old_name [$victim getName]
set new_name [string map {expected expectation} $old_name]
$victim rename $new_name
puts "renamed $old_name to $new_name"
write_db $::env(BAD_DB)

# Bad input for the decap check: every decap cell removed
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "remove_decap: $removed decap cells removed"

write_db $::env(BAD_DB)

# Bad input for the floorplan check: a placed database with one macro turned upside down
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/query.tcl
read_db $::env(GOOD_DB)
set inst [find_macro conn_w0_lo]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation [$box xMin] [$box yMin]
$inst setPlacementStatus FIRM
write_db $::env(BAD_DB)

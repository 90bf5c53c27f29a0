read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set inst [$block findInst u_win1.u_macro]
if {$inst eq "NULL"} {
  puts "u_win1.u_macro not found"
  exit 1
}
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setLocation [$box xMin] [$box yMin]
write_db $::env(FAULT_OUT)

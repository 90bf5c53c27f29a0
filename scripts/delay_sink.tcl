read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]

# the first output register of the dac bus, clocked through four delay cells
set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match "u_dac_out.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no dac_out register found"
}
set clock_pin [$victim findITerm CLK]
set net [$clock_pin getNet]
set location [$victim getLocation]
$clock_pin disconnect
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block $delay_master fault_delay_$index]
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_$index]
  [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "[$victim getName] clocked through four [$delay_master getName]"
write_db $::env(FAULT_OUT)

# copy of a database in which one first-stage synchronizer flop of lane 0 has its scan enable on a net of its own
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[string match {u_lane_fifo0.u_wr_ptr_sync.stage1*} [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  puts "no u_lane_fifo0.u_wr_ptr_sync.stage1 flop in $::env(FAULT_IN)"
  exit 1
}
set sce [$victim findITerm SCE]
$sce disconnect
$sce connect [odb::dbNet_create $block fault_scan_enable]
puts "[$victim getName] SCE moved to net fault_scan_enable"
write_db $::env(FAULT_OUT)

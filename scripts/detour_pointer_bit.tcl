read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane_fifo2\.u_wr_ptr_sync\.stage1\\?\[3\\?\]} [$inst getName]]} {
    lappend found $inst
  }
}
if {[llength $found] != 1} {
  puts "found [llength $found] first-stage flops for bit 3 of the lane 2 write pointer"
  exit 1
}

# the far end of the core, so that this bit alone runs the length of the block
set inst [lindex $found 0]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$core xMax] - 50 * $micron}] [[$inst getBBox] yMin]
puts "moved [$inst getName] to [expr {double([$core xMax]) / $micron - 50}] um"
write_db $::env(FAULT_OUT)

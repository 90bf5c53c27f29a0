source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/power_lib.tcl
set start_masters [power_masters $::env(POWER_START_DB)]

power_begin floor 1131

power_read_timing $::env(POWER_SPEF) $::env(POWER_SDC)

# A chain of wire repeaters that the edit sized down loses slack on its new routes: in run r17 a half-cycle path
# from a window SRAM through ten of them went from 0.53 to 0.31 ns. Every sized-down cell below the floor on the
# routed database's own parasitics goes back to its size in release 1.1.
set floor [expr {$::env(POWER_SETUP_FLOOR) + $::env(POWER_FLOOR_MARGIN)}]
set restored [power_sized_down_below $start_masters $floor]
note [format "floor: %d sized-down cells below %.2f ns at ss" [llength $restored] $floor]
if {[llength $restored] == 0} {
  close $::report
  file copy -force $::env(POWER_IN) $::env(POWER_OUT)
  exit
}

remove_fillers
foreach entry $restored {
  lassign $entry inst old slack
  note [format "floor: %s at %.3f ns, back to %s" [$inst getName] $slack $old]
  replace_cell [get_cells [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} [$inst getName]]]] $old
}
check_placement -verbose
source $::env(PROJECT_DIR)/flow/connect_supplies.tcl
set touched [llength [power_unroute [lmap entry $restored {lindex $entry 0}]]]
note [format "floor: worst setup %.3f ns at ss after the restores (estimated), %d nets routed again" [worst_slack -max] $touched]

power_route

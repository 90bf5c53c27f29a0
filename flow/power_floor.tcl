source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(POWER_START_DB)
set start_masters [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

read_db $::env(POWER_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::block [ord::get_db_block]
set ::mode floor
set ::report [open $::env(POWER_REPORT) w]

proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 1131 $text
}

foreach {corner file} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_spef -corner $corner [file join $::env(POWER_SPEF) $file.spef]
}
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# A chain of wire repeaters that the edit sized down loses slack on its new routes: in run r17 a half-cycle path
# from a window SRAM through ten of them went from 0.53 to 0.31 ns. Every sized-down cell below the floor on the
# routed database's own parasitics goes back to its size in release 1.1.
set floor [expr {$::env(POWER_SETUP_FLOOR) + $::env(POWER_FLOOR_MARGIN)}]
set restored {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} continue
  set old [dict get $start_masters $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new || [regexp {__(fill|tapvpwrvgnd|decap|diode)} $new]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set plain [string map {\\[ [ \\] ]} $name]
    set slack [get_property [get_pins [string map {[ \\[ ] \\]} "$plain/[[$iterm getMTerm] getName]"]] slack_max]
    if {$slack < $floor} {
      lappend restored [list $inst $old $slack]
    }
  }
}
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

set touched 0
foreach entry $restored {
  foreach iterm [[lindex $entry 0] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
note [format "floor: worst setup %.3f ns at ss after the restores (estimated), %d nets routed again" [worst_slack -max] $touched]

set ::env(ROTATE_REPORT) $::env(POWER_REPORT)
set ::env(ROTATE_OUT) $::env(POWER_OUT)
source $::env(PROJECT_DIR)/flow/rotate_route.tcl

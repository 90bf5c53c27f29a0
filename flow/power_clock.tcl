source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/power_lib.tcl
power_begin clock 1121

set channel [open $::env(POWER_CLOCK_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
if {[llength $names] == 0} {
  note "clock: no leaf net over the guard"
  close $::report
  file copy -force $::env(POWER_IN) $::env(POWER_OUT)
  exit
}

# The rerouted nets beside a core leaf added 3 fF of coupling to it in run r17 (41.1 to 44.1 fF of its 87 fF), which
# took a clock pin from 148.1 to 150.5 ps at tt against the limit of 150 ps. Such a leaf is routed again at twice
# the spacing and the usual width, which halves the coupling; the tree's cells are not changed.
remove_fillers
set rule [power_space_rule power_clock_space]
foreach name $names {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    utl::error FLW 1122 "no net $name"
  }
  $net setNonDefaultRule $rule
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  note "clock: $name routed again at twice the spacing"
}

power_route

# cells that the platform bars (probe cells among them) can enter through a repair that ran before the flow set
# its dont-use list. Each is swapped for the buffer of the same footprint and its nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set replacement [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set barred {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      lappend barred $inst
      break
    }
  }
}
utl::info FLW 960 "[llength $barred] placed cells of barred masters"
if {[llength $barred] == 0} {
  exit
}

global_route -start_incremental
set touched {}
foreach inst $barred {
  set master [$inst getMaster]
  if {[$master getWidth] != [$replacement getWidth] || [$master findMTerm A] eq "NULL" || [$master findMTerm X] eq "NULL"} {
    utl::error FLW 961 "[$inst getName] ([$master getName]) has no like-sized buffer replacement"
  }
  utl::info FLW 962 "[$inst getName]: [$master getName] replaced by [$replacement getName]"
  $inst swapMaster $replacement
  foreach pin {A X} {
    lappend touched [[$inst findITerm $pin] getNet]
  }
}
global_connect
foreach net [lsort -unique $touched] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
check_antennas

file rename -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

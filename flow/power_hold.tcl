source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(POWER_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::block [ord::get_db_block]
set ::mode hold
set ::report [open $::env(POWER_REPORT) w]

proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 1111 $text
}

foreach {corner file} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_spef -corner $corner [file join $::env(POWER_SPEF) $file.spef]
}
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
remove_fillers

set before [dict create]
foreach inst [$::block getInsts] {
  dict set before [$inst getName] 1
}

# The sized-down cells lighten the loads of flops and clock leaves, and in run r17 a scan hop of the cfg domain fell
# from +0.078 to +0.043 ns of hold at ff. Every endpoint under the target gets a delay cell in front of its pin alone.
set target $::env(POWER_HOLD_TARGET)
note [format "hold: worst hold %.3f ns at ff before, target %.3f ns" [worst_slack -min] $target]
set mended {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $target -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} continue
  set name power_hold_[llength $mended]
  set slack [get_property $path_end slack]
  set location [lmap value [[$iterm getInst] getLocation] {expr {double($value) / [$::block getDbUnitsPerMicron]}}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins [list [get_full_name $pin]] -location $location \
    -buffer_name $name -net_name ${name}_net
  lappend mended $iterm
  note [format "hold: %s at %.3f ns, delay cell %s in front of it" [get_full_name $pin] $slack $name]
}
note [format "hold: %d delay cells, worst hold %.3f ns at ff and worst setup %.3f ns at ss after them (estimated)" \
  [llength $mended] [worst_slack -min] [worst_slack -max]]

if {[llength $mended] == 0} {
  close $::report
  file copy -force $::env(POWER_IN) $::env(POWER_OUT)
  exit
}

# only the new cells are legalized
set locked {}
foreach inst [$::block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(PROJECT_DIR)/flow/conb_padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
source $::env(PROJECT_DIR)/flow/connect_supplies.tcl

# the nets of the new cells are routed again
set touched 0
foreach inst [$::block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
note "hold: $touched nets routed again"

set ::env(ROTATE_REPORT) $::env(POWER_REPORT)
set ::env(ROTATE_OUT) $::env(POWER_OUT)
source $::env(PROJECT_DIR)/flow/rotate_route.tcl

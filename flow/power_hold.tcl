source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/power_lib.tcl
power_begin hold 1111

power_read_timing $::env(POWER_SPEF) $::env(POWER_SDC)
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

# only the new cells are legalized, and their nets routed again
set new_cells [dict create]
foreach inst [$::block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
power_legalize $new_cells
set touched [power_unroute [lmap name [dict keys $new_cells] {$::block findInst $name}]]
note "hold: [llength $touched] nets routed again"
power_route

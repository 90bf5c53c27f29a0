foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FAULT_IN)
read_spef $::env(FAULT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FAULT_SDC)
set_propagated_clock [all_clocks]

# the final database's masters, since its setup round may have sized up a cell of this path
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(FAULT_FINAL)
set final_masters [dict create]
foreach inst [[[$final_db getChip] getBlock] getInsts] {
  dict set final_masters [$inst getName] [[$inst getMaster] getName]
}
odb::dbDatabase_destroy $final_db

# a size in the start copy, for the first logic cell on the worst path that has one, larger than the cell's size in
# both databases
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)([0-9]+)$} $master -> stem size] || [regexp {df|dl} $stem]} continue
  set db_name [[sta::sta_to_db_inst $inst] getName]
  if {[dict exists $final_masters $db_name] && [regexp "^${stem}(\\d+)\$" [dict get $final_masters $db_name] -> final_size] \
    && $final_size > $size} {
    set size $final_size
  }
  foreach larger {2 4 8 12 16} {
    if {$larger > $size && [get_lib_cells -quiet */$stem$larger] ne ""} {
      replace_cell $inst $stem$larger
      puts "fault: [get_full_name $inst] made $stem$larger in the start copy, so the final [dict get $final_masters $db_name]\
 counts as sized down"
      write_db $::env(FAULT_OUT)
      exit
    }
  }
}
puts "fault: no cell on the worst path has a larger size"
exit 1

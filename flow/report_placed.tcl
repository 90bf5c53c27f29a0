source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup by clock at the slow corner
set record [open $::env(REPORTS_DIR)/3_placed_timing.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay max -corner slow -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    set slack [expr {[$end slack] * 1e9}]
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  set line [format "%-8s endpoints %6d  worst slack %8.3f ns  tns %10.3f ns" $name $count $worst $total]
  puts $line
  puts $record $line
}
close $record

report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/3_placed_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $::env(REPORTS_DIR)/3_placed_paths.txt
report_check_types -max_slew -max_capacitance -violators
report_design_area

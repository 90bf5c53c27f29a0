source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
read_sdc $::env(RESULTS_DIR)/[file rootname $::env(REPORT_DB)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the stage
switch $stage {
  placed {
    estimate_parasitics -placement
  }
  grt {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  cts {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  final {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  default {
    utl::error FLW 920 "unknown report stage $stage"
  }
}

# worst setup at the slow corner and hold at the fast one, by clock
proc slack_summary {clock delay corner} {
  set worst 1e30
  set total 0.0
  set count 0
  foreach end [find_timing_paths -path_delay $delay -corner $corner -to $clock -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e30] {
    set slack [expr {[$end slack] * 1e9}]
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $count $worst $total]
}

set record [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [slack_summary $clock max slow] count worst total
  lassign [slack_summary $clock min fast] hold_count hold_worst hold_total
  set line [format "%-8s endpoints %6d  setup worst %8.3f ns  tns %10.3f ns  hold worst %8.3f ns  tns %8.3f ns" \
    $name $count $worst $total $hold_worst $hold_total]
  puts $line
  puts $record $line
}
close $record

report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/${stage}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $::env(REPORTS_DIR)/${stage}_paths.txt
report_check_types -max_slew -max_capacitance -violators
report_design_area

# antenna repair on the global routes, with diodes legalized and their nets rerouted
repair_antennas -iterations 5
check_placement -verbose

# The diodes load long nets that repair_design had judged without them (2.6 ns of slew at ss on one net with 27
# diodes, run r6), so the electrical repair runs again on the global routes, and the antennas of the nets that it
# splits are repaired after it. The diodes leave their nets marked as changed, and only a full placement estimate
# clears those marks (a full global-route estimate keeps them, and repair_design then stops with EST-0104, run r9), so
# the placement estimate runs first and the global-route estimate replaces it.
estimate_parasitics -placement
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_antennas -iterations 5
check_placement -verbose

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

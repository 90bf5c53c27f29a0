# antenna repair on the global routes, with diodes legalized and their nets rerouted
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

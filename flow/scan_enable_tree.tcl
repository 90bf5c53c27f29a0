# scan_en reaches every scan flop and clock gate, and test_mode every reset bypass. The functional constraints hold
# both at 0, so the flow's repair leaves their nets unbuffered. For this repair alone they are released and given
# the core clock, so that their nets get buffer trees for the slew and load of the shift mode.
set scan_controls [get_ports {scan_en test_mode}]
unset_case_analysis $scan_controls
set_input_delay 0.0 -clock core_clk $scan_controls
estimate_parasitics -placement

# the platform's barred cells (probe cells among them) are set before this repair, since the flow sets them later
set_dont_use $::env(DONT_USE_CELLS)
repair_design
set_case_analysis 0 $scan_controls
detailed_placement
check_placement -verbose

source /opt/signoff/sdc.tcl

# scan clock
# the tester drives one 25 MHz clock on all six clock ports in shift mode
create_clock -name scan_clk -period 40.0 [get_ports {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# shift mode
# scan_en selects the scan input of every flop and opens every clock gate, and test_mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# the flow's SRAM views drop their 0.04 ns pin limit, so this design limit also bounds the slew at the macro pins
set_max_transition 1.0 [current_design]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# scan ports, south edge
set scan_mean [at_mean_arrival scan_clk]
set_input_delay {*}$scan_mean -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan_mean -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_mean -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_mean -min 0.0 [get_ports scan_out*]

# functional ports
# the tester holds the functional inputs and ignores the functional outputs during shift, and no flop captures its
# functional D input while scan_en is 1, so these ports are given the scan clock and taken out of this mode's timing.
set functional_inputs [get_ports {core_rst_n cfg_rst_n rx_rst*_n beam_* lane*_data* axi_awaddr* axi_awvalid axi_wdata*
  axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set functional_outputs [get_ports {dac_* axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp*
  axi_rvalid irq}]
set_input_delay -clock scan_clk 0.0 $functional_inputs
set_output_delay -clock scan_clk 0.0 $functional_outputs
set_false_path -from $functional_inputs
set_false_path -to $functional_outputs

# functional D inputs of the crossings
# in this mode the crossings are paths of scan_clk between trees that are balanced only within their own domain,
# and the flops do not capture their functional D input while scan_en selects the scan input, so only hold on exactly
# these D paths is dropped. Setup stays timed. scripts/check_shift_exceptions.tcl proves on the placed and routed
# databases that every flop named here has SCE driven from scan_en and takes SCD whenever SCE is 1.
set_false_path -hold -from [get_cells u_lane_fifo*.wr_gray*] -to [get_pins u_lane_fifo*.u_wr_ptr_sync.stage1*/D]
set_false_path -hold -from [get_cells u_lane_fifo*.rd_gray*] -to [get_pins u_lane_fifo*.u_rd_ptr_sync.stage1*/D]
set_false_path -hold -from [get_cells u_lane_fifo*.slip_toggle*] -to [get_pins u_lane_fifo*.u_slip_sync.stage1*/D]
set_false_path -hold -from [get_cells u_lane_fifo*.storage*] -to [get_pins u_lane_fifo*.head*/D]
set_false_path -hold -from [get_cells u_lane_deskew.lane_active*] -to [get_pins u_lane_capture*.u_enable_sync.stage1*/D]

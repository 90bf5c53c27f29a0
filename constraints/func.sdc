source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 13.02 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# configuration clock
# cfg_clk comes from the same generator at half the rate with its rising edges on core_clk rising edges, so the
# two clocks are timed together and the cfg_bridge paths between them need no exception
create_clock -name cfg_clk -period 26.04 -waveform {0 13.02} [get_ports cfg_clk]
set_clock_uncertainty -setup 0.8 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# lane clocks
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 52.08 [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 1.5 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
}
set rx_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

# functional mode
# scan and the reset bypass are held off here, and shift.sdc times the mode that frees them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# beam bus, north edge
set core_mean [at_mean_arrival core_clk]
set beam_inputs [get_ports {beam_data[*] beam_valid}]
set_input_delay {*}$core_mean -max 5.2 $beam_inputs
set_input_delay {*}$core_mean -min 0.0 $beam_inputs

# dac bus, south edge
set dac_outputs [get_ports {dac_data[*] dac_valid}]
set_output_delay {*}$core_mean -max 5.9 $dac_outputs
set_output_delay {*}$core_mean -min 0.0 $dac_outputs

# monitor lanes, west edge, against the clock pin
foreach lane {0 1 2 3} {
  set_input_delay -clock rx_clk$lane -max 23.0 [get_ports lane${lane}_data*]
  set_input_delay -clock rx_clk$lane -min 1.5 [get_ports lane${lane}_data*]
}

# axi4-lite and interrupt, east edge
set cfg_mean [at_mean_arrival cfg_clk]
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq}]
set_input_delay {*}$cfg_mean -max 13.0 $axi_inputs
set_input_delay {*}$cfg_mean -min 0.0 $axi_inputs
set_output_delay {*}$cfg_mean -max 13.0 $axi_outputs
set_output_delay {*}$cfg_mean -min 0.0 $axi_outputs

# scan ports
# the chains carry no function while scan_en is 0, so their ports are bounded rather than given budgets, which keeps
# every end point constrained in this mode
set_max_delay 6.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 6.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# lane buffer crossings into the core
# the ends are named as flops rather than D pins, so that they hold while the flow resizes or replaces a flop
set into_core [get_cells {
  u_lane_fifo*.u_wr_ptr_sync.stage1*
  u_lane_fifo*.u_slip_sync.stage1*
  u_lane_fifo*.u_rx_rst_sync.stage1*
  u_lane_fifo*.head*
}]
# Gray write pointers, slip toggles and the lane resets reach two-flop synchronizers, and the buffer words pass the
# read mux only once the synchronized write pointer shows them, so each path is bounded instead of timed
set_max_delay 6.0 -ignore_clock_latency -from $rx_clocks -to $into_core
set_false_path -hold -from $rx_clocks -to $into_core

# lane buffer crossings into the lanes
set into_lanes [get_cells {
  u_lane_fifo*.u_rd_ptr_sync.stage1*
  u_lane_capture*.u_core_rst_sync.stage1*
  u_lane_capture*.u_enable_sync.stage1*
}]
# Gray read pointers, the core reset and the lane enables reach two-flop synchronizers in the lane domain
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to $into_lanes
set_false_path -hold -from [get_clocks core_clk] -to $into_lanes

# raw resets
set raw_resets [get_ports {core_rst_n cfg_rst_n rx_rst0_n rx_rst1_n rx_rst2_n rx_rst3_n}]
set reset_synchronizers [get_cells {u_core_reset_sync.u_sync.stage1* u_cfg_reset_sync.u_sync.stage1* u_rx_reset_sync*.u_sync.stage1*}]
# each reset port is asynchronous and reaches only the first stage of its own reset synchronizer
set_max_delay 6.0 -ignore_clock_latency -from $raw_resets -to $reset_synchronizers
set_false_path -hold -from $raw_resets -to $reset_synchronizers

`verilator_config

// the SRAM behavioural models and the cell black boxes come from the PDK and are read only to resolve the macros
lint_off -file "*/sky130_sram_macros/*"
lint_off -file "*/sky130_fd_sc_hd__blackbox.v"

// registers are word aligned and written as whole words, so the low address bits and the strobes are not used
lint_off -rule UNUSEDSIGNAL -file "*rutile_mpa.sv" -match "*'axi_awaddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rutile_mpa.sv" -match "*'axi_araddr'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rutile_mpa.sv" -match "*'axi_wstrb'*"

// no register field lies above bit 25, the top of the I part of a weight word
lint_off -rule UNUSEDSIGNAL -file "*cfg_regs.sv" -match "*'wr_data'[31:26]*"

// scan chains are stitched after synthesis, so the scan inputs have no load in the RTL
lint_off -rule UNUSEDSIGNAL -file "*rutile_mpa.sv" -match "*'scan_in'*"

// the bin memories keep 16 updates, so the top bit of the update number does not reach them
lint_off -rule UNUSEDSIGNAL -file "*rutile_mpa.sv" -match "*'pwr_update'[4]*"

// port 0 of the bin and log memories is only written
lint_off -rule PINCONNECTEMPTY -file "*rutile_mpa.sv" -match "*'dout0'*"

// lane word bit 30 is reserved, and window words hold zero in bits 31:30
lint_off -rule UNUSEDSIGNAL -file "*lane_capture.sv" -match "*'lane_data'[30]*"
lint_off -rule UNUSEDSIGNAL -file "*window_store.sv" -match "*'dout0'[31:30]*"

// the engines run in step, so only the sample tags of engine 0 are used
lint_off -rule UNUSEDSIGNAL -file "*rutile_mpa.sv" -match "*'engine_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rutile_mpa.sv" -match "*'engine_lane'*"
lint_off -rule UNUSEDSIGNAL -file "*rutile_mpa.sv" -match "*'engine_last'*"

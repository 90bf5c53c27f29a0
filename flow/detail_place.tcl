source $::env(PROJECT_DIR)/flow/lane_fence.tcl
source $::env(PROJECT_DIR)/flow/sram_pins.tcl
source $::env(PROJECT_DIR)/flow/conb_padding.tcl

# capacity held back from the global router, most on the low layers where the SRAM channels meet the rows
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source $::env(PROJECT_DIR)/flow/conb_padding.tcl

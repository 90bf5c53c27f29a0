source $::env(PROJECT_DIR)/flow/scan_enable_tree.tcl

# capacity held back from the global router, most on the low layers where the SRAM channels meet the rows; met1
# keeps 0.4, since 0.45 left 71 overflows at the north-edge beam pins once the SRAM pin buffers and leaf pads were in
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source $::env(PROJECT_DIR)/flow/conb_padding.tcl

# the incremental router fails on clock nets that keep the tree's non-default rule (GRT-0183, heap underflow),
# so clock nets route with the default width and spacing
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 950 "$cleared nets routed without their non-default rule"

source $::env(PROJECT_DIR)/flow/scan_enable_tree.tcl

# Capacity held back from the global router, most on the low layers where the SRAM channels meet the rows. With
# 0.4 on met1 and 0.35 on met2, release 1.3 needed 79 extra rounds, and the detours took one clock net of the
# multiplier operands from 0.25 to 0.67 pF around the upper bin memory. Its 0.66 ns of skew at ff then cost 340
# hold delay cells on setup paths (run r23). At 0.3 and 0.25 the router met in 40 rounds and that net kept 0.23 pF.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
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

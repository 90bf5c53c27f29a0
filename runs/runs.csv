run,commit,stage,bin_engines,cells,wns_core_ns,tns_core_ns,wns_cfg_ns,wns_rx_ns,hold_ns,overflow,drc,core_area_um2,utilization_pct
r1,c95b261,detailed placement,1,49498,-4.730,-285.048,4.781,0.589,not timed,not routed,not routed,5172180,45.97

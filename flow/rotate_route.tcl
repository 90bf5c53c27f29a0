# Routing of an ECO round's changes: the nets whose wires the round destroyed are routed on guides around the kept
# wires, with antenna repair, then fill. Sourced by flow/rotate_eco.tcl, which provides note and the report.

# Guides for the nets without wires come from the global router with the capacities of release 1.0's global route
# (the flow's route hook), around the wires that stay; the incremental router had not settled them after 20
# minutes. It counts the kept wires against whole tracks and leaves some overflow, which the detailed router
# clears, so congestion is allowed here. Antenna repair reroutes its nets without that allowance and leaves their
# guides marked congested, which the detailed router refuses (DRT-0352), so the guides are made again after it.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The nets of the wide rule are routed globally without it and take it back for the detailed route. With the rule
# on, a global route whose congestion lasted through its extra iterations took the rule off one of them and then
# stopped on another (GRT-0183, heap underflow in maze routing on net11078, in run r15's second closing round); the
# guides carry no width, and the detailed router routes such a net at the rule's width inside them.
proc route_guides {} {
  set wide {}
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "rotate_wide"} {
      $net setNonDefaultRule NULL
      lappend wide $net
    }
  }
  global_route -congestion_report_file [file rootname $::env(ROTATE_REPORT)]_congestion.rpt -allow_congestion \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  foreach net $wide {
    $net setNonDefaultRule [$::block findNonDefaultRule rotate_wide]
  }
}
# The nets of the wide rule are routed afresh in every detailed route. A later round's detailed route that found
# their wide wires in place left all three of them open, with min-area errors on met3 and met4, and with the rule
# taken off after the first route it still left one open; each fresh route at the rule extracted and checked clean.
proc free_wide_nets {} {
  set freed 0
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "rotate_wide"} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr freed
    }
  }
  return $freed
}
free_wide_nets
route_guides

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report [file rootname $::env(ROTATE_REPORT)]_drc.rpt

# A pin beside a changed cell can lose its access points (DRT-1231) on a net that the round did not touch. That
# net's wires are destroyed too, so that the router takes the pin afresh, and the route is run again.
proc route_detailed {} {
  global arguments drc_report
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin]} {
      error $message
    }
    set net [[[$::block findInst $inst_name] findITerm $pin] getNet]
    note "$::mode: $inst_name/$pin has no access point, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    route_guides
  }
  utl::error FLW 1007 "detailed routing stopped on pin access six times"
}
route_detailed
# ROTATE_ANTENNA_ROUNDS bounds the antenna rounds: 3 in the antenna round and none in the others by default
set antenna_rounds [expr {[info exists ::env(ROTATE_ANTENNA_ROUNDS)] ? $::env(ROTATE_ANTENNA_ROUNDS) : \
  ($::mode eq "antenna" ? 3 : 0)}]
# The antenna repair legalizes its diodes by a detailed placement of the whole block, in which every cell that is not
# FIRM or LOCKED may move and leave its wires behind; that gave 60 shorts on met1 and met2 in run r13. Every placed
# cell is therefore LOCKED through the repair, so that only the diodes take free sites, and a cell that moves all the
# same stops the round.
proc repair_antennas_in_place {} {
  set locked {}
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # no ratio margin: the repair takes every net of the block, and a margin of 20% gave 1,342 diodes, most of them on
  # release 1.0's nets that pass
  source $::env(PROJECT_DIR)/flow/conb_padding.tcl
  repair_antennas
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set diodes 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      incr diodes
    } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      utl::error FLW 1008 "the antenna repair moved $name"
    }
  }
  note "$::mode: antenna repair added $diodes diodes and moved no cell"
}
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas_in_place
  check_placement -verbose
  free_wide_nets
  route_guides
  route_detailed
}

filler_placement $::env(FILL_CELLS)
global_connect
source $::env(PROJECT_DIR)/flow/connect_supplies.tcl
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 1006 "nets are left unrouted"
}
note "$mode: [check_antennas] antenna violations after routing"
orfs_write_db $::env(ROTATE_OUT)
close $::report

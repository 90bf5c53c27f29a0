set ::block [ord::get_db_block]
set ::micron [$::block getDbUnitsPerMicron]
set ::core [$::block getCoreArea]
set ::trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set ::root_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set ::gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set ::pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set ::halo [expr {round(10.0 * $::micron)}]
set ::edge_margin [expr {round(20.0 * $::micron)}]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 930 "clock port $name is missing or unconnected"
  }
  return [$bterm getNet]
}

proc port_location {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
  return [string match "*__sdlclkp_*" [[$inst getMaster] getName]]
}

# a tree may start only on registers, clock gates and macros, so that nothing else is moved onto a tap
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      utl::error FLW 931 "[$net getName] has a driver inside the block ([[$iterm getInst] getName])"
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential] && ![is_clock_gate $inst]} {
      utl::error FLW 932 "[$net getName] reaches [$inst getName] ([$master getName]), which is no register, gate or macro"
    }
    lappend sinks $iterm
  }
  return $sinks
}

# nudged out of every macro and its halo, and into the core
proc clear_of_macros {x y} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set steps [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
          [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
        lassign [lindex [lsort -integer -index 0 $steps] 0] distance x y
        set moved 1
      }
    }
    set x [expr {min(max($x, [$::core xMin] + $::edge_margin), [$::core xMax] - $::edge_margin)}]
    set y [expr {min(max($y, [$::core yMin] + $::edge_margin), [$::core yMax] - $::edge_margin)}]
    if {!$moved} {
      return [list $x $y]
    }
  }
  utl::error FLW 933 "no free place for a clock buffer near ($x, $y)"
}

proc add_buffer {name location input {master ""}} {
  if {$master eq ""} {
    set master $::trunk_master
  }
  lassign [clear_of_macros {*}$location] x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $input
    } else {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }
  $inst setDoNotTouch 1
  return $output
}

proc move_sinks {sinks net} {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

# a gate on a trunk inverter drives the root of a tree of up to 360 registers, and the smallest size took 0.5 ns
proc strong_gates {sinks} {
  foreach iterm $sinks {
    [$iterm getInst] swapMaster $::gate_master
  }
  return $sinks
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [center_of [$iterm getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# macro keep-outs
set ::macro_boxes {}
set ::macros_top [$::core yMin]
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] - $::halo}] [expr {[$box yMin] - $::halo}] \
      [expr {[$box xMax] + $::halo}] [expr {[$box yMax] + $::halo}]]
    set ::macros_top [expr {max($::macros_top, [$box yMax] + $::halo)}]
  }
}

# sram clock pins come off the core net here and join the register tree after it is built, because the tree
# builder would otherwise give them a macro tree of their own and clock them ahead of the registers
set core_net [port_net core_clk]
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
  }
}

# core sinks in eight columns
set ::columns 8
set ::column_width [expr {[$::core dx] / double($::columns)}]
set ::groups [dict create]
set ::core_middle [expr {([$::core yMin] + [$::core yMax]) / 2}]
foreach iterm [sinks_of $core_net] {
  lassign [center_of [$iterm getInst]] x y
  set column [expr {min($::columns - 1, max(0, int(($x - [$::core xMin]) / $::column_width)))}]
  set kind [expr {[is_clock_gate [$iterm getInst]] ? "gates" : ($y < $::core_middle ? "south" : "north")}]
  dict lappend ::groups $column,$kind $iterm
}

# core trunk
# An H-tree of clkinv_16 runs along the free band above the macro row from the pin in the middle of the north
# edge. It splits in two at each level, with a repeater halfway along each of the two longest branches, so that no
# trunk net drives much more than 1.2 mm of wire, and ends in four inverters at an eighth of the length. These
# feed a buf_16 tap for each half of their two columns, placed among the tap's registers as the root of their
# local tree. Every register is thus four inverters and one buffer from the pin. The clock gates of a column hang
# on an inverter of their own among them, so that the gate stands in for the tap on gated branches. Their inverters
# are fed from a gate feed inverter on the spine above their column, driven from level 1, because their wires on the
# level 2 nets had made every tap of that half 0.4 ns later. One feed for both gated columns of a level 2 branch
# drove about 2.5 mm of wire and left 1.6 ns of slew at its gates at ss (run r10), so each column has its own.
# Trunk cells are marked dont_touch, because the flow clones every clock inverter next to its loads.
set ::spine_y [expr {($::macros_top + [$::core yMax]) / 2}]
if {[$::core yMax] - $::macros_top < 4 * $::edge_margin} {
  utl::error FLW 934 "the band above the macros is too narrow for the clock spine"
}
set ::tap_nets {}
proc trunk_cell {depth x input {master ""}} {
  set column [expr {min($::columns - 1, int(($x - [$::core xMin]) / $::column_width))}]
  return [add_buffer clock_core_trunk_${depth}_$column [list [expr {round($x)}] $::spine_y] $input $master]
}
# a group of more than 320 registers is split at its middle x, because its local tree would need another level
proc split_group {registers} {
  if {[llength $registers] <= 320} {
    return [dict create "" $registers]
  }
  set sorted [lsort -integer -index 1 [lmap iterm $registers {list $iterm [lindex [center_of [$iterm getInst]] 0]}]]
  set middle [expr {[llength $sorted] / 2}]
  return [dict create _west [lmap pair [lrange $sorted 0 $middle-1] {lindex $pair 0}] \
    _east [lmap pair [lrange $sorted $middle end] {lindex $pair 0}]]
}

# More than four gates are split at their middle y, and each half has its inverter among its gates. One inverter on
# the spine took their clock pins to 0.24 ns of slew at the typical corner.
proc split_gates {gates} {
  if {[llength $gates] <= 4} {
    return [dict create "" $gates]
  }
  set sorted [lsort -integer -index 1 [lmap iterm $gates {list $iterm [lindex [center_of [$iterm getInst]] 1]}]]
  set middle [expr {[llength $sorted] / 2}]
  return [dict create _south [lmap pair [lrange $sorted 0 $middle-1] {lindex $pair 0}] \
    _north [lmap pair [lrange $sorted $middle end] {lindex $pair 0}]]
}

proc build_trunk {x span depth input {feed ""}} {
  if {$depth == 4} {
    set column [expr {int(($x - [$::core xMin]) / $::column_width)}]
    foreach half {north south} {
      if {![dict exists $::groups $column,$half]} continue
      dict for {part registers} [split_group [dict get $::groups $column,$half]] {
        set output [add_buffer clock_core_tap_${column}_$half$part [centroid $registers] $input $::root_master]
        move_sinks $registers $output
        lappend ::tap_nets $output
      }
    }
    return
  }
  set output [trunk_cell $depth $x $input]
  if {$depth == 2} {
    set feed $input
  }
  if {$depth == 3} {
    foreach side {-1 1} {
      set gate_x [expr {$x + $side * $span / 4.0}]
      set column [expr {int(($gate_x - [$::core xMin]) / $::column_width)}]
      if {[dict exists $::groups $column,gates]} {
        set column_feed [add_buffer clock_core_gate_feed_$column [list [expr {round($gate_x)}] $::spine_y] $feed]
        dict for {part gates} [split_gates [strong_gates [dict get $::groups $column,gates]]] {
          move_sinks $gates [add_buffer clock_core_gates_$column$part [centroid $gates] $column_feed]
        }
      }
    }
  }
  foreach side {-1 1} {
    set child [expr {$x + $side * $span / 4.0}]
    if {$depth == 0} {
      build_trunk $child [expr {$span / 2.0}] 2 [trunk_cell 1 [expr {$x + $side * $span / 8.0}] $output]
    } else {
      build_trunk $child [expr {$span / 2.0}] [expr {$depth + 1}] $output $feed
    }
  }
}
build_trunk [expr {([$::core xMin] + [$::core xMax]) / 2.0}] [$::core dx] 0 $core_net

# cfg trunk
# The cfg sinks sit in the AXI column next to their pin. The root is padded with the cells of the core trunk, four
# clkinv_16 run up and down the column so that each drives a wire of trunk length, and a buf_16 tap among the
# registers, with the gates on inverters among them beside the last one. Both trees then reach the cfg_bridge
# through the same kind of loaded stages, and the match holds at every corner.
set cfg_net [port_net cfg_clk]
set cfg_sinks [sinks_of $cfg_net]
lassign [centroid $cfg_sinks] cfg_x cfg_y
set north_y [expr {[$::core yMax] - 2 * $::edge_margin}]
set south_y [expr {[$::core yMin] + 2 * $::edge_margin}]
set cfg_registers {}
set cfg_gates {}
foreach iterm $cfg_sinks {
  if {[is_clock_gate [$iterm getInst]]} {
    lappend cfg_gates $iterm
  } else {
    lappend cfg_registers $iterm
  }
}
lassign [port_location cfg_clk] pin_x pin_y
set stage $cfg_net
foreach index {1 2 3 4} stage_x [list $pin_x $cfg_x $cfg_x $cfg_x] stage_y [list $pin_y $north_y $south_y $north_y] {
  if {$index == 4 && [llength $cfg_gates]} {
    dict for {part gates} [split_gates [strong_gates $cfg_gates]] {
      move_sinks $gates [add_buffer clock_cfg_gates$part [centroid $gates] $stage]
    }
  }
  set stage [add_buffer clock_cfg_pad_$index [list $stage_x $stage_y] $stage]
}
set cfg_tap [add_buffer clock_cfg_tap [list $cfg_x $cfg_y] $stage $::root_master]
move_sinks $cfg_registers $cfg_tap
lappend ::tap_nets $cfg_tap

# lane trees
# Each lane has a root buffer at its pin for its registers, and a buffer of its own for its capture gate, which is
# fenced beside the pins. On the pin net the gate's clock pin saw 0.27 ns of slew at the typical corner.
foreach lane {0 1 2 3} {
  set lane_net [port_net rx_clk$lane]
  set registers {}
  set gates {}
  foreach iterm [sinks_of $lane_net] {
    if {[is_clock_gate [$iterm getInst]]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  # In shift mode one scan clock enters at every clock port, and the lane chains' first and last flops, on trees of
  # about 1.4 ns, stood 1.32 ns from the mean arrival of the scan port registers at ss (limit 1.2 ns), whose core
  # and cfg flops sit on trees of about 3.4 ns. Two clkbuf_16 delay stages at each lane pin move the whole lane
  # domain later alike (about 0.45 ns at ss), which keeps the lane trees' skew and the pointers' bus skew.
  set feed $lane_net
  foreach stage {0 1} {
    set feed [add_buffer clock_rx${lane}_delay_$stage [port_location rx_clk$lane] $feed $::pad_master]
  }
  set root [add_buffer clock_rx${lane}_root [port_location rx_clk$lane] $feed $::root_master]
  move_sinks $registers $root
  lappend ::tap_nets $root
  if {[llength $gates]} {
    move_sinks $gates [add_buffer clock_rx${lane}_gate [port_location rx_clk$lane] $feed $::root_master]
  }
}

# gated branches get a tree only when listed
set tree_nets [lmap net $::tap_nets {$net getName}]
foreach inst [$::block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
utl::info FLW 935 "clock trunks built: [llength $::tap_nets] taps, [llength $tree_nets] nets for the local trees"

# the tree builder splits the net list at spaces and takes each name as written, escapes included
# clusters of up to 30 registers within 150 um keep every local tree to at most three levels
set ::env(CTS_ARGS) "-clk_nets {[join $tree_nets " "]} -sink_clustering_enable -sink_clustering_size 30 \
  -sink_clustering_max_diameter 150 -repair_clock_nets -buf_list sky130_fd_sc_hd__buf_16 -root_buf sky130_fd_sc_hd__buf_16"

source $::env(PROJECT_DIR)/flow/conb_padding.tcl

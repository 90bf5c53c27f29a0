set ::block [ord::get_db_block]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tap roots
# The tree builder puts a root buffer of its own behind every tap, right beside it. It is taken out, and the tap drives
# the first level of its tree, because the two back-to-back buffers cost a stage at the slow corner.
set roots {}
foreach inst [$::block getInsts] {
  if {[regexp {^clock_(core_tap_.*|cfg_tap)$} [$inst getName]]} {
    lappend roots $inst
  }
}
set merged 0
foreach tap $roots {
  set net [[$tap getFirstOutput] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match "clkbuf_0_*" [$buffer getName]]} continue
  set output [[$buffer getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr merged
}
utl::info FLW 946 "$merged tree root buffers merged into their taps"

# free-running leaf nets of the core tree, found through its buffers and inverters but never through a clock gate
set leaves {}
set pending [list [[$::block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*__sdlclkp_*" $master]} {
      continue
    } elseif {[[$inst getMaster] isSequential]} {
      incr registers
    } elseif {[$inst getFirstOutput] ne "NULL"} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}
if {![llength $leaves]} {
  utl::error FLW 941 "the core tree has no leaf net"
}

# sram clock pins
# Each SRAM clock pin, left open by the trunk script, gets a leaf buffer of its own, fed from the same net as the
# nearest leaf buffer of the register tree and placed halfway between that buffer and the pin. Hung on a register
# leaf, the pin and its wire had taken that leaf's slew to 0.29 ns at the typical corner. clear_of_macros comes from
# the trunk script, which runs in the same session.
set hung 0
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match "clk*" [[$iterm getMTerm] getName]] || [$iterm getNet] ne "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      lassign [center_of $inst] pin_x pin_y
    }
    set nearest {}
    foreach net $leaves {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} continue
      lassign [center_of [$driver getInst]] x y
      lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$driver getInst]]
    }
    if {![llength $nearest]} {
      utl::error FLW 947 "no leaf buffer of the core tree for [$inst getName]"
    }
    set leaf [lindex [lsort -integer -index 0 $nearest] 0 1]
    set buffer [odb::dbInst_create $::block [$leaf getMaster] clock_sram_$hung]
    lassign [center_of $leaf] leaf_x leaf_y
    $buffer setLocation {*}[clear_of_macros [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block clock_sram_${hung}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    incr hung
  }
}
utl::info FLW 942 "$hung sram clock pins on leaf buffers of their own"

# heavy leaf nets
# A leaf net whose slowest clock pin sees more than 0.18 ns of slew at the slow corner (about 0.13 ns at typical) is
# split in two across its longer side, and the second half goes on a copy of its driver. The tree builder leaves
# such nets where a cluster of 30 registers is spread out. Where a net also feeds tree stages (the 16-drive cells),
# its registers move to the net of the nearest of those stages instead, which is the depth of the rest of their tree.
# Splitting the stages lengthened the net above them and made the latest tree later. The estimates miss routed clock
# wire: a register 430 um from its leaf buffer read under 0.18 ns here and 0.30 ns at typical once routed (run r10).
# A net with a clock pin more than 150 um from its driver is therefore split as well. The passes go on until one
# finds nothing: registers moved onto a stage's net in one pass are judged in the next, and three fixed passes had
# left one such net with a register on either side of the upper bin memory, 0.21 ns of slew once routed (run r24).
# A net whose only 16-drive load is a dummy load of the tree builder is split like any other; counted as a stage,
# such a load had kept five heavy nets from either repair.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc split_net {driver loads name} {
  lassign [halves $loads] first second

  set copy [odb::dbInst_create $::block [$driver getMaster] $name]
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$copy getFirstOutput] connect $net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst [list $driver $copy] half [list $first $second] {
    lassign [lmap value [centroid_of $half] {expr {int($value)}}] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

proc halves {loads} {
  set points [lmap iterm $loads {concat [list $iterm] [center_of [$iterm getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lmap point [lrange $sorted 0 $middle-1] {lindex $point 0}] \
    [lmap point [lrange $sorted $middle end] {lindex $point 0}]]
}

proc centroid_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center_of [$iterm getInst]] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set split 0
set moved 0
set passes 10
for {set pass 0} {$pass <= $passes} {incr pass} {
  set heavy {}
  set stray {}
  foreach inst [$::block getInsts] {
    if {![regexp {^(clkbuf_|clock_split_)} [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set stages {}
    set registers {}
    foreach iterm $loads {
      set output [[$iterm getInst] getFirstOutput]
      if {[string match "*_16" [[[$iterm getInst] getMaster] getName]]} {
        # a dummy load of the tree builder (clkload*) drives nothing, is no stage and stays on its net
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend stages $iterm
        }
      } else {
        lappend registers $iterm
      }
    }
    if {![llength $registers] || ([llength $loads] < 2)} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $registers {get_property [pin_of $iterm] slew_max}]]
    lassign [center_of $inst] driver_x driver_y
    set reach [tcl::mathfunc::max {*}[lmap iterm $registers {
      lassign [center_of [$iterm getInst]] x y
      expr {abs($x - $driver_x) + abs($y - $driver_y)}
    }]]
    set heavy_net [expr {$worst > 0.18 || $reach > 150 * [$::block getDbUnitsPerMicron]}]
    if {$heavy_net && [llength $stages]} {
      lappend stray [list $registers $stages]
    } elseif {$heavy_net} {
      lappend heavy [list $inst $registers]
    }
  }
  if {![llength $heavy] && ![llength $stray]} break
  if {$pass == $passes} {
    utl::error FLW 950 "[llength $heavy] heavy leaf nets and [llength $stray] buffer nets with registers left after $passes passes"
  }
  foreach item $heavy {
    split_net {*}$item clock_split_$split
    incr split
  }
  foreach item $stray {
    lassign $item registers stages
    set nets {}
    foreach stage $stages {
      set output [[$stage getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [list [$stage getInst] [$output getNet]]
      }
    }
    if {![llength $nets]} continue
    foreach iterm $registers {
      lassign [center_of [$iterm getInst]] x y
      set nearest {}
      foreach pair $nets {
        lassign [center_of [lindex $pair 0]] stage_x stage_y
        lappend nearest [list [expr {abs($stage_x - $x) + abs($stage_y - $y)}] [lindex $pair 1]]
      }
      $iterm disconnect
      $iterm connect [lindex [lsort -integer -index 0 $nearest] 0 1]
      incr moved
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 948 "$split heavy leaf nets split, $moved registers moved off buffer nets"

# latency balancing
# Each local tree is measured at the slow corner, from its root net, and an early tree gets clkbuf_16 stages at its
# root until the middle of its arrivals is within 0.3 ns of the latest tree of its clock. core_clk and cfg_clk are
# balanced together, so that the two meet at the cfg_bridge, and each lane alone.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc source_port {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  utl::error FLW 943 "[$net getName] does not lead back to a clock port"
}

proc tree_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {![string match "*__sdlclkp_*" [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

set trees {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^clock_(core_tap_.*|cfg_tap|rx[0-3]_root)$} $name]} {
    set root [[$inst getFirstOutput] getNet]
  } elseif {[string match "*__sdlclkp_*" $master]} {
    set root [[$inst findITerm GCLK] getNet]
  } else {
    continue
  }
  set port [source_port $root]
  set group [expr {$port in {core_clk cfg_clk} ? "core_clk" : $port}]
  set pins [tree_pins $root]
  if {[llength $pins]} {
    dict lappend trees $group [list $root $pins]
  }
}

# A pad stage takes 0.21 to 0.25 ns at the slow corner. It is counted as 0.3 ns, and a tree is brought no closer than
# 0.1 ns to the latest middle, and its latest pin no closer than 0.1 ns to the latest pin of any tree, which leaves
# room for legalization. A wide tree thus stays early rather than setting the insertion. Further passes take up the
# rest. Pads go ahead of a tap, which keeps driving its tree, and after a gate, whose tree has a root buffer of its
# own.
proc tree_times {pins} {
  set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [list [lindex $times 0] [lindex $times end]]
}

proc pad_root {root name} {
  set driver [[$root getFirstOutput] getInst]
  set pad [odb::dbInst_create $::block $::pad_master $name]
  lassign [center_of $driver] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  if {[string match "clock_*" [$driver getName]]} {
    set input [$driver findITerm A]
    set feed [$input getNet]
    $driver setDoNotTouch 0
    $input disconnect
    $input connect $net
    $driver setDoNotTouch 1
    [$pad findITerm A] connect $feed
  } else {
    foreach iterm [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
      $iterm disconnect
      $iterm connect $net
    }
    [$pad findITerm A] connect $root
  }
  [$pad findITerm X] connect $net
}

set padded 0
set ::pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  dict for {group members} $trees {
    set spans [lmap member $members {tree_times [lindex $member 1]}]
    set middle_target [tcl::mathfunc::max {*}[lmap span $spans {expr {([lindex $span 0] + [lindex $span 1]) / 2.0}}]]
    set last_target [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
    foreach member $members span $spans {
      lassign $span first last
      set deficit [expr {min($middle_target - ($first + $last) / 2.0, $last_target - $last)}]
      if {$deficit < 0.3} continue
      for {set stage 0} {$stage < max(1, int(($deficit - 0.1) / 0.3))} {incr stage} {
        pad_root [lindex $member 0] clock_pad_$padded
        incr padded
        incr added
      }
    }
    if {$pass == 0} {
      utl::info FLW 944 [format "%s trees balanced to a middle of %.3f ns and a latest pin at %.3f ns" $group \
        $middle_target $last_target]
    }
  }
  if {!$added} break
  estimate_parasitics -placement
}
utl::info FLW 945 "$padded padding stages placed at the roots of early trees"

# leaf balancing
# The tree balancing above leaves a spread of about 0.5 ns inside a wide tree, and routing added 0.26 ns to the core
# skew on top of the estimate (0.591 against 0.855 ns at ss, runs c2 and r6). Early leaves of the core tree are
# therefore delayed to within 0.35 ns of its latest pin on these estimates.
source $::env(PROJECT_DIR)/flow/leaf_balance.tcl
estimate_parasitics -placement
set leaf_pads [balance_leaves core_clk 0.35 clock_leaf_pad {estimate_parasitics -placement}]
utl::info FLW 949 "$leaf_pads leaf padding stages placed on the core tree"

# port delays against the built tree, then repair at both corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

source $::env(PROJECT_DIR)/flow/connect_supplies.tcl

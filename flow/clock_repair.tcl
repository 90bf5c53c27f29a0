set ::block [ord::get_db_block]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# sram clock pins, left open by the trunk script, onto the nearest leaf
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
      if {$driver eq "NULL"} continue
      lassign [center_of [$driver getInst]] x y
      lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net]
    }
    $iterm connect [lindex [lsort -integer -index 0 $nearest] 0 1]
    incr hung
  }
}
utl::info FLW 942 "$hung sram clock pins hung on the core register tree"

# latency balancing
# Each local tree is measured at the slow corner, from its root net, and an early tree gets clkbuf_16 stages at its
# root until the middle of its arrivals is within 0.2 ns of the latest tree of its clock. core_clk and cfg_clk are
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

proc tree_middle {pins} {
  set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  return [expr {([lindex $times 0] + [lindex $times end]) / 2.0}]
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

# a pad stage is taken as 0.3 ns, and a second and third pass correct the count
proc pad_root {root name} {
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set pad [odb::dbInst_create $::block $::pad_master $name]
  lassign [center_of [[$root getFirstOutput] getInst]] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$pad findITerm A] connect $root
  [$pad findITerm X] connect $net
}

set padded 0
set ::pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
for {set pass 0} {$pass < 3} {incr pass} {
  set added 0
  dict for {group members} $trees {
    set target [tcl::mathfunc::max {*}[lmap member $members {tree_middle [lindex $member 1]}]]
    foreach member $members {
      lassign $member root pins
      set deficit [expr {$target - [tree_middle $pins]}]
      if {$deficit < 0.2} continue
      for {set stage 0} {$stage < max(1, int($deficit / 0.3))} {incr stage} {
        pad_root $root clock_pad_$padded
        incr padded
        incr added
      }
    }
    if {$pass == 0} {
      utl::info FLW 944 [format "%s trees balanced to %.3f ns" $group $target]
    }
  }
  if {!$added} break
  estimate_parasitics -placement
}
utl::info FLW 945 "$padded padding stages placed at the roots of early trees"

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

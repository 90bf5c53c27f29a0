read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

set target_utilization 46.0
set utilization_tolerance 0.5
set placed_utilization_ceiling 60.0
set aspect 4.0
set halo 10.0
set least_gap 20.0
set least_axi 100.0
set upright {R0 MX MY R180}

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc um {value} {
  return [expr {$value / $::micron}]
}

# outline and utilization
set die_ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($die_ratio - $aspect) > 0.02 * $aspect} {
  fail [format "outline is %.3f:1, not %.0f:1" $die_ratio $aspect]
}
set record [file join $::env(REPORTS_DIR) outline.txt]
if {![file exists $record]} {
  fail "no outline record at $record"
} else {
  set channel [open $record]
  set outline [dict create {*}[read $channel]]
  close $channel
  set starting [dict get $outline starting_utilization_pct]
  if {abs($starting - $target_utilization) > $utilization_tolerance} {
    fail [format "starting utilization %.2f%%, target %.1f%%" $starting $target_utilization]
  }
  if {abs([um [$core dx]] - [dict get $outline core_width_um]) > 0.01 || abs([um [$core dy]] - [dict get $outline core_height_um]) > 0.01} {
    fail "core differs from the outline record"
  }
}
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # filler cells of a routed database are not placement
  if {[$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set placed [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.2f%% of the core, macros included" $placed]
if {$placed < $target_utilization - $utilization_tolerance || $placed > $placed_utilization_ceiling} {
  fail [format "placed utilization %.2f%% outside %.1f%% to %.1f%%" $placed $target_utilization $placed_utilization_ceiling]
}

# macros: inside the core, upright, apart
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not 8"
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $upright} {
    fail "macro [$inst getName] orientation [$inst getOrient] is rotated"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
    set gap_y [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
    if {max($gap_x, $gap_y) < $least_gap} {
      fail [format "macros %s and %s are %.2f um apart (at least %.0f)" [$first getName] [$second getName] \
        [expr {max($gap_x, $gap_y)}] $least_gap]
    }
  }
}

# macro sites west to east: windows, bin stack, log stack, then the axi column
proc east_edge {macros pattern} {
  set edge {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend edge [[$inst getBBox] xMax]
    }
  }
  return [tcl::mathfunc::max {*}$edge]
}
proc west_edge {macros pattern} {
  set edge {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend edge [[$inst getBBox] xMin]
    }
  }
  return [tcl::mathfunc::min {*}$edge]
}
if {[llength $macros] == 8} {
  if {[east_edge $macros u_win*] > [west_edge $macros u_bin_*] || [east_edge $macros u_bin_*] > [west_edge $macros u_log_*]} {
    fail "macro sites are not windows, bin stack and log stack from west to east"
  }
  set axi [um [expr {[$core xMax] - [east_edge $macros u_log_*]}]]
  if {$axi - $halo < $least_axi} {
    fail [format "axi column is %.1f um wide (at least %.0f)" [expr {$axi - $halo}] $least_axi]
  }
}

# keep-outs
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set margin [expr {round($halo * $micron)}]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie inside macro keep-outs"
}

# pins by interface and edge
set edges {
  north {beam_data* beam_valid core_clk core_rst_n}
  south {dac_data* dac_valid scan_en test_mode scan_in* scan_out*}
  west {lane*_data* rx_clk* rx_rst*}
  east {axi_* irq cfg_clk cfg_rst_n}
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set wanted ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set found [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  if {$wanted eq "" || $found ne $wanted || [dict get $distance $found] > 0.5 * $micron} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name is on the $found edge, wanted [expr {$wanted eq {} ? {none} : $wanted}]"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 4} {
        fail "pin $name has a shape on [[$shape getTechLayer] getName]"
      }
    }
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins are on the wrong edge"
}
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [expr {(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
if {abs($clock_x - 0.5) > 0.01} {
  fail [format "core_clk is at %.1f%% of the north edge, not the middle" [expr {100 * $clock_x}]]
}

# routing layers
if {$::env(MIN_ROUTING_LAYER) ne "met1" || $::env(MAX_ROUTING_LAYER) ne "met4"} {
  fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not met1 to met4"
}

# scan chains
set chain_ceiling 1100
set list_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : [file join $::env(RESULTS_DIR) scan_chains.txt]}]

proc is_flop {master} {
  return [expr {([$master findMTerm CLK] ne "NULL" || [$master findMTerm CLK_N] ne "NULL") &&
    [$master findMTerm Q] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# source of a net back through buffers and inverters: {port name or flop, inversions}
proc net_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[is_flop [$inst getMaster]]} {
      if {[[$driver getMTerm] getName] ne "Q"} break
      return [list $inst $inversions]
    }
    set input [single_input $inst]
    if {$input eq ""} break
    if {[string match *inv* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return [list "" 0]
}

# domains, flooded from every input port through buffers, inverters and clock gates
set domain {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set frontier [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inversions
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $master]} {
        if {$pin in {CLK CLK_N}} {
          set edge [expr {($inversions + ($pin eq "CLK_N")) % 2 ? "fall" : "rise"}]
          dict set domain $inst [expr {$edge eq "rise" ? [$bterm getName] : "[$bterm getName]/$edge"}]
        }
      } elseif {[$master findMTerm GCLK] ne "NULL"} {
        if {$pin eq "CLK" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend frontier [list [[$inst findITerm GCLK] getNet] $inversions]
        }
      } elseif {![$master isBlock] && [single_input $inst] ne ""} {
        set step [string match *inv* [$master getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
}

# full scan, enable and scan inputs
set scan_flops {}
set successor {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    fail "flop [$inst getName] ([$master getName]) has no scan input"
    continue
  }
  dict set scan_flops $inst 1
  if {![dict exists $domain $inst]} {
    fail "scan flop [$inst getName] has no clock from a port"
    dict set domain $inst none
  }
  lassign [net_source [[$inst findITerm SCE] getNet]] source inversions
  if {$source ne "scan_en" || $inversions % 2} {
    fail "SCE of [$inst getName] is not driven by scan_en"
  }
  lassign [net_source [[$inst findITerm SCD] getNet]] source inversions
  if {$source eq "" || $inversions % 2} {
    fail "SCD of [$inst getName] is not driven by a scan input or a flop output"
  } elseif {[dict exists $successor $source]} {
    fail "[expr {[string match scan_in* $source] ? $source : [$source getName]}] drives more than one scan input"
  } else {
    dict set successor $source $inst
  }
}

# a synchronizer's first stage is followed on its chain by the flop that it feeds
proc fed_flops {flop} {
  set found {}
  set nets [list [[$flop findITerm Q] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop [$inst getMaster]]} {
        if {[[$iterm getMTerm] getName] ni {SCD SCE}} {
          lappend found $inst
        }
      } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# each scan_in walked to its scan_out
set listed {}
if {![file exists $list_file]} {
  fail "no chain list at $list_file"
} else {
  set channel [open $list_file]
  foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
    set fields [split $line " "]
    dict set listed [lindex $fields 0] [join [lrange $fields 1 end] " "]
  }
  close $channel
}
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {[llength $scan_inputs] == 0} {
  fail "the block has no scan inputs"
}
set on_chain {}
set lengths {}
foreach port $scan_inputs {
  set index [string range $port 8 end-1]
  set chain {}
  set flop [expr {[dict exists $successor $port] ? [dict get $successor $port] : ""}]
  while {$flop ne "" && ![dict exists $on_chain $flop]} {
    dict set on_chain $flop $index
    lappend chain $flop
    set flop [expr {[dict exists $successor $flop] ? [dict get $successor $flop] : ""}]
  }
  if {$flop ne ""} {
    fail "chain $index runs into [$flop getName] a second time"
  }
  if {[llength $chain] == 0} {
    fail "$port drives no scan flop"
    continue
  }
  set last [lindex $chain end]
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL" || [lindex [net_source [$out getNet]] 0] ne $last} {
    fail "chain $index from $port does not end at scan_out\[$index\]"
  }
  set domains [lsort -unique [lmap inst $chain {dict get $domain $inst}]]
  if {[llength $domains] != 1} {
    fail "chain $index crosses clock domains [join $domains {, }]"
  }
  if {[llength $chain] > $chain_ceiling} {
    fail "chain $index has [llength $chain] flops (at most $chain_ceiling)"
  }
  set wire 0
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set inst [lindex $chain $position]
    if {[string match {*sync.stage1*} [$inst getName]]} {
      set next [lindex $chain [expr {$position + 1}]]
      if {$next eq "" || [fed_flops $inst] ne [list $next]} {
        fail "chain $index does not run from synchronizer stage [$inst getName] into the stage it feeds"
      }
    }
    if {$position} {
      set a [[lindex $chain [expr {$position - 1}]] getBBox]
      set b [$inst getBBox]
      set wire [expr {$wire + abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]
    }
  }
  set expected [format "%s %d %s %s" [lindex $domains 0] [llength $chain] [[lindex $chain 0] getName] [$last getName]]
  if {![dict exists $listed $index] || [dict get $listed $index] ne $expected} {
    fail "chain $index is not as the chain list gives it"
  }
  puts [format "chain %2d: %-8s %5d flops, %7.0f um between flops" $index [lindex $domains 0] [llength $chain] [um $wire]]
}
set unchained [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]] && [$bterm getName] ni [lmap port $scan_inputs {string map {scan_in scan_out} $port}]} {
    fail "[$bterm getName] has no matching scan input"
  }
}
if {[dict size $listed] != [llength $scan_inputs]} {
  fail "the chain list has [dict size $listed] chains for [llength $scan_inputs] scan inputs"
}

if {$::failures} {
  puts "FLOORPLAN CHECK FAILED: $::failures findings in $::env(FLOORPLAN_DB)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $::env(FLOORPLAN_DB)"

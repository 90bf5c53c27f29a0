set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# clock port of a flop, back through buffers and clock gates
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $inst]] == 1 && ![string match *inv* [$master getName]]} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [$flop getName]"
}

# flops that a flop's output reaches through logic alone
proc next_flops {flop scan_flops} {
  set found {}
  set visited {}
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $scan_flops $inst]} {
        if {[[$iterm getMTerm] getName] ni {SCD SCE}} {
          lappend found $inst
        }
        continue
      }
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "[$flop getName]_q"]
    $q connect $net
  }
  return $net
}

# scan flops and their domains
set scan_flops {}
set domains {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} continue
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    error "scan flop [$inst getName] ([$master getName]) has no CLK or Q pin"
  }
  dict set scan_flops $inst 1
  dict lappend domains [clock_port $inst] $inst
}

# scan enable
set enable_net [port_net $block scan_en]
set enabled 0
dict for {inst unused} $scan_flops {
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq "NULL"} {
    $sce connect $enable_net
    incr enabled
  } elseif {$net ne $enable_net} {
    error "SCE of [$inst getName] is on [$net getName], not scan_en"
  }
}
puts "scan enable connected on $enabled flops"

# A synchronizer's first stage must feed only its second stage, so the pair is kept together and
# the chain runs from the first stage straight into the second.
set paired {}
dict for {inst unused} $scan_flops {
  if {![string match {*sync.stage1*} [$inst getName]]} continue
  set second [next_flops $inst $scan_flops]
  if {[llength $second] != 1} {
    error "synchronizer stage [$inst getName] reaches [llength $second] flops, not one"
  }
  dict set paired $inst $second
  dict set paired $second $inst
}
puts "[expr {[dict size $paired] / 2}] synchronizer pairs"

# chains per domain, added where the longest chain is
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set chain_count [llength $ports]
set names [lsort [dict keys $domains]]
if {$chain_count < [llength $names]} {
  error "$chain_count scan inputs for [llength $names] clock domains"
}
set shares {}
foreach name $names {
  dict set shares $name 1
}
for {set spare [expr {$chain_count - [llength $names]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  foreach name $names {
    set length [expr {int(ceil([llength [dict get $domains $name]] / double([dict get $shares $name])))}]
    if {$length > $longest_length} {
      set longest $name
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# order each domain as a serpentine over upright stripes, west to east, and cut it into chains
set chains {}
foreach name $names {
  set flops [dict get $domains $name]
  set x_min 1e18
  set x_max -1e18
  set y_min 1e18
  set y_max -1e18
  foreach inst $flops {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }

  # stripe width sqrt(3 A / n) balances the walk along a stripe against the step across it
  set stripe [expr {max(1.0, sqrt(3.0 * ($x_max - $x_min) * ($y_max - $y_min) / [llength $flops]))}]
  set keyed {}
  foreach inst $flops {
    if {[dict exists $paired $inst] && ![string match {*sync.stage1*} [$inst getName]]} continue
    set box [$inst getBBox]
    set column [expr {int((([$box xMin] + [$box xMax]) / 2.0 - $x_min) / $stripe)}]
    set height [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set unit [expr {[dict exists $paired $inst] ? [list $inst [dict get $paired $inst]] : [list $inst]}]
    lappend keyed [list $column [expr {$column % 2 ? -$height : $height}] $unit]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

  set share [dict get $shares $name]
  set total [llength $flops]
  set chain {}
  set taken 0
  set part 1
  foreach unit $ordered {
    lappend chain {*}$unit
    incr taken [llength $unit]
    if {$part < $share && $taken >= round($part * $total / double($share))} {
      lappend chains [list $name $chain]
      set chain {}
      incr part
    }
  }
  lappend chains [list $name $chain]
}

# stitch: scan_in[k], flops in order, scan_out[k]
set list_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set channel [open $list_file w]
puts $channel "chain domain length first last"
set index 0
foreach entry $chains {
  lassign $entry name chain
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [output_net $inst]
  }

  # the output was tied low in the RTL, and the tie and its port buffer go with the old net
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} break
    set driver [driver_of $old]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set inputs [signal_inputs $inst]
      if {[llength $inputs] > 1} break
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }

  puts $channel [format "%d %s %d %s %s" $index $name [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts [format "scan chain %2d: %-8s %5d flops" $index $name [llength $chain]]
  incr index
}
close $channel

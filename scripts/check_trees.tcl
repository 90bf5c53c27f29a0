set limits [dict create \
  core_clk [list [expr {[info exists ::env(TREES_CORE_INSERTION)] ? $::env(TREES_CORE_INSERTION) : 3.5}] \
    [expr {[info exists ::env(TREES_CORE_SKEW)] ? $::env(TREES_CORE_SKEW) : 0.7}]] \
  rx_clk [list [expr {[info exists ::env(TREES_LANE_INSERTION)] ? $::env(TREES_LANE_INSERTION) : 3.0}] \
    [expr {[info exists ::env(TREES_LANE_SKEW)] ? $::env(TREES_LANE_SKEW) : 0.5}]]]
set bridge_limit [expr {[info exists ::env(TREES_BRIDGE_MATCH)] ? $::env(TREES_BRIDGE_MATCH) : 0.7}]
set trees {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set corners {slow typical fast}

# table of every corner's file, with the verdict
if {[info exists ::env(TREES_SUMMARY)]} {
  set failures 0
  puts [format "%-9s %-8s %6s %10s %8s %8s %8s" tree corner sinks "insertion" limit skew limit]
  foreach tree $trees {
    set limit [expr {[string match rx_clk* $tree] ? [dict get $limits rx_clk] : ([dict exists $limits $tree] ? [dict get $limits $tree] : {- -})}]
    lassign $limit insertion_limit skew_limit
    foreach corner $corners {
      set file [file join $::env(TREES_SUMMARY) $corner.txt]
      set row {}
      if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
          if {[lindex $line 0] eq "tree" && [lindex $line 1] eq $tree} {
            set row $line
          }
        }
        close $channel
      }
      if {![llength $row]} {
        puts "FAIL $tree has no result at the $corner corner"
        incr failures
        continue
      }
      lassign $row - - sinks insertion skew
      puts [format "%-9s %-8s %6d %10.3f %8s %8.3f %8s" $tree $corner $sinks $insertion $insertion_limit $skew $skew_limit]
      if {$sinks == 0} {
        puts "FAIL $tree reaches no sink at the $corner corner"
        incr failures
      }
      if {$insertion_limit ne "-" && $insertion > $insertion_limit} {
        puts "FAIL $tree insertion $insertion ns at the $corner corner is over $insertion_limit ns"
        incr failures
      }
      if {$skew_limit ne "-" && $skew > $skew_limit} {
        puts "FAIL $tree skew $skew ns at the $corner corner is over $skew_limit ns"
        incr failures
      }
    }
  }
  puts ""
  puts [format "%-8s %10s %10s %10s %8s" corner "core" "cfg" "cfg-core" limit]
  foreach corner $corners {
    set file [file join $::env(TREES_SUMMARY) $corner.txt]
    set row {}
    if {[file exists $file]} {
      set channel [open $file]
      foreach line [split [read $channel] "\n"] {
        if {[lindex $line 0] eq "bridge"} {
          set row $line
        }
      }
      close $channel
    }
    if {![llength $row]} {
      puts "FAIL the cfg_bridge has no result at the $corner corner"
      incr failures
      continue
    }
    lassign $row - core cfg
    set difference [expr {$cfg - $core}]
    puts [format "%-8s %10.3f %10.3f %10.3f %8.3f" $corner $core $cfg $difference $bridge_limit]
    if {abs($difference) > $bridge_limit} {
      puts "FAIL cfg_clk reaches the cfg_bridge [format %.3f $difference] ns from core_clk at the $corner corner"
      incr failures
    }
  }
  if {$failures} {
    puts "check_trees: $failures failures"
    exit 1
  }
  puts "check_trees: every tree within its limits at every corner"
  exit 0
}

# one corner per session, because several loaded mix their delays on the clock paths
set corner $::env(TREES_CORNER)
set cell_libs [dict create \
  slow sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $cell_libs $corner]} {
  error "unknown corner $corner"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner]
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(TREES_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# the tree is judged by the corner's own delays, without the 5% derates that the constraints put on timing checks
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# parasitics
switch -glob -- $::env(TREES_PARASITICS) {
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  extract {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  *.spef {
    read_spef $::env(TREES_PARASITICS)
  }
  default {
    error "TREES_PARASITICS is $::env(TREES_PARASITICS), not placement, extract or a SPEF file"
  }
}

# sinks of each clock: register clock pins and macro clock pins
proc sinks_of {clock} {
  set found [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set found [get_full_name $pin] $pin
  }
  foreach inst [get_cells -filter "is_memory" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} continue
      foreach reaching [get_property $pin clocks] {
        if {[get_name $reaching] eq $clock} {
          dict set found [get_full_name $pin] $pin
        }
      }
    }
  }
  return $found
}

# rising-edge latency from the clock pin, counted from the first cells on the pin's net, so that the delay of the
# driver outside the block is left out
proc arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

proc source_arrival {clock} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  set loads {}
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $loads]} {
    error "the $clock pin drives nothing"
  }
  return [tcl::mathfunc::min {*}[lmap pin $loads {arrival $pin}]]
}

proc latency {pin} {
  return [expr {[arrival $pin] - $::source_arrival}]
}

set record [open $::env(TREES_OUT) w]
foreach tree $trees {
  set ::source_arrival [source_arrival $tree]
  set sinks [sinks_of $tree]
  set times {}
  dict for {name pin} $sinks {
    lappend times [latency $pin]
  }
  if {![llength $times]} {
    puts $record "tree $tree 0 0 0"
    continue
  }
  set times [lsort -real $times]
  set insertion [lindex $times end]
  set skew [expr {$insertion - [lindex $times 0]}]
  puts $record [format "tree %s %d %.4f %.4f" $tree [llength $times] $insertion $skew]
  puts [format "%-9s %-8s sinks %5d  insertion %6.3f ns  skew %6.3f ns" $tree $corner [llength $times] $insertion $skew]
}

# mean latency of each side of the cfg_bridge
set sides [dict create core_clk {} cfg_clk {}]
foreach side {core_clk cfg_clk} {
  set ::source_arrival [source_arrival $side]
  dict for {name pin} [sinks_of $side] {
    if {[string match "u_cfg_bridge.*" $name]} {
      dict lappend sides $side [latency $pin]
    }
  }
}
if {[llength [dict get $sides core_clk]] && [llength [dict get $sides cfg_clk]]} {
  set core [expr {[tcl::mathop::+ {*}[dict get $sides core_clk]] / [llength [dict get $sides core_clk]]}]
  set cfg [expr {[tcl::mathop::+ {*}[dict get $sides cfg_clk]] / [llength [dict get $sides cfg_clk]]}]
  puts $record [format "bridge %.4f %.4f" $core $cfg]
  puts [format "cfg_bridge %-8s core %6.3f ns  cfg %6.3f ns" $corner $core $cfg]
}
close $record

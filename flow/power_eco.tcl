source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/power_lib.tcl
power_begin edit 1101

power_read_timing $::env(POWER_SPEF) $::env(POWER_SDC)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# release 1.1's cells and places, which the later rounds hold
set before [dict create]
foreach inst [$::block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set floor $::env(POWER_SETUP_FLOOR)
set hold_floor $::env(HOLD_SLACK_MARGIN)
set channel [open $::env(POWER_SDC)]
regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $channel] -> slew_limit
close $channel
set slew_guard [expr {$slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set levers $::env(POWER_LEVERS)
note "edit: levers $levers, setup floor $floor ns at ss, hold floor $hold_floor ns at ff, slew guard [format %.3f $slew_guard] ns"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# tt power of each instance in release 1.1's sign-off run, largest first
set channel [open $::env(POWER_TABLE)]
gets $channel
set ranked {}
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  lappend ranked [list $name $internal]
}
close $channel
set ranked [lsort -real -decreasing -index 1 $ranked]

# cells whose nets the global router took far round in an earlier pass of this edit
set ::excluded [dict create]
if {[file exists $::env(POWER_EXCLUDE)]} {
  set channel [open $::env(POWER_EXCLUDE)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set ::excluded $name 1
  }
  close $channel
}

# cells that stay as they are
proc held {inst} {
  if {[dict exists $::excluded [$inst getName]]} {
    return 1
  }
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    return 1
  }
  if {[regexp {^(clk|clock|sram_|input|output)} [$inst getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      set load_master [[$load getInst] getMaster]
      if {[$load_master isBlock] || [[$load getMTerm] getName] in {CLK GATE GATE_N}} {
        return 1
      }
    }
  }
  return 0
}

# database names keep bus brackets escaped, which a pin pattern needs once
proc pin_pattern {inst iterm} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  return [string map {[ \\[ ] \\]} "$name/[[$iterm getMTerm] getName]"]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_pins [pin_pattern $inst $iterm]]
    }
  }
  return ""
}

proc worst_load_slew {pin} {
  set worst [get_property $pin slew_max]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    set slew [get_property $load slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# smaller sizes of a cell, smallest first, that the flow may use and that fit in its place (mux4_1 is wider than
# mux4_2)
proc smaller_sizes {master} {
  regexp {_([0-9]+)$} $master -> size
  set found {}
  foreach entry [power_sizes $master] {
    lassign $entry other name
    if {$other < $size && [[$::db findMaster $name] getWidth] <= [[$::db findMaster $master] getWidth]} {
      lappend found $name
    }
  }
  return $found
}

# A repair buffer goes where the driver of its input keeps every path at the floor at ss, hold at ff and its net's
# slews within the margin without it; the merged net is judged on placement estimates.
proc pin_of {iterm} {
  return [get_pins -quiet [pin_pattern [$iterm getInst] $iterm]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set removed {}
if {"buffers" in $levers && ![info exists ::env(POWER_TRIAL)]} {
  utl::error FLW 1103 "buffer removal is judged in trials only, since the edit reroutes only the nets of resized cells"
}
if {"buffers" in $levers} {
  est::set_parasitics_src placement
  set tried 0
  foreach entry $ranked {
    if {$tried >= [expr {[info exists ::env(POWER_BUFFER_CANDIDATES)] ? $::env(POWER_BUFFER_CANDIDATES) : 300}]} break
    set inst [$::block findInst [string map {[ \\[ ] \\]} [lindex $entry 0]]]
    if {$inst eq "NULL" || [held $inst] || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] > 0 || [$input isDoNotTouch] \
      || [$output isDoNotTouch]} continue
    set driver [driver_of $input]
    if {$driver eq "NULL" || [get_property [pin_of $driver] slack_max] < $floor} continue
    incr tried
    set name [$inst getName]
    set master [$inst getMaster]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    set output_name [$output getName]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    remove_buffers $name
    set pin [pin_of $driver]
    if {[get_property $pin slack_max] >= $floor && [worst_load_slew $pin] <= $slew_guard \
      && [get_property $pin slack_min] >= $hold_floor} {
      lappend removed [list $name [$master getName]]
      continue
    }
    set merged [$driver getNet]
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation [lindex $place 0] [lindex $place 1]
    $buffer setOrient [lindex $place 2]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block $output_name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $merged
    [$buffer findITerm X] connect $net
  }
  note "edit: $tried repair buffers tried, [llength $removed] removed"
}

# The smallest size that keeps every path through the cell at the floor at ss and the net's slews within the flow's
# margin is kept. Hold at ff is judged on the cell's own pins, since a slower cell makes its own paths later.
set resized {}
if {"size" in $levers} {
  set candidates {}
  foreach entry $ranked {
    set inst [$::block findInst [string map {[ \\[ ] \\]} [lindex $entry 0]]]
    if {$inst eq "NULL" || [held $inst]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {__(dlygate|dlymetal|clkdlybuf)} $master] || [llength [smaller_sizes $master]] == 0} continue
    lappend candidates $inst
    if {[llength $candidates] >= $::env(POWER_SIZE_CANDIDATES)} break
  }
  set tried 0
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    if {[get_property [output_pin $inst] slack_max] < $floor} continue

    # The nets into a resized cell are routed again too. In the second run of this edit, rerouted input nets on
    # release 1.1's worst path (the window select into an engine) took it from +0.079 to +0.035 ns, so a cell is
    # left as it is where a driver of its inputs stands below the floor.
    set critical_input 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL"} continue
      # an SRAM output pin is a bus bit, which the pin pattern does not find, and counts as critical
      set driver_pin [pin_of $driver]
      if {$driver_pin eq "" || [get_property $driver_pin slack_max] < $floor + $::env(POWER_ROUTE_MARGIN)} {
        set critical_input 1
        break
      }
    }
    if {$critical_input} continue
    incr tried
    set name [$inst getName]
    foreach size [smaller_sizes $master] {
      replace_cell $name $size
      set pin [output_pin $inst]
      if {[get_property $pin slack_max] >= $floor + $::env(POWER_ROUTE_MARGIN) && [worst_load_slew $pin] <= $slew_guard \
        && [get_property $pin slack_min] >= $hold_floor} {
        lappend resized [list $name $master $size]
        break
      }
      replace_cell $name $master
    }
  }
  note "edit: $tried logic cells and buffers tried, [llength $resized] sized down"

  # A later resize on the same path takes slack from an earlier one: in run r17, 75 of the cells sized down stood
  # at 0.14 to 0.48 ns on the sign-off parasitics, most of them buf_6 wire repeaters in chains taken to buf_1. Every
  # resized cell is judged again after the loop, with a margin for the new routes, and goes back to its size until
  # all keep the floor.
  set margin $::env(POWER_ROUTE_MARGIN)
  for {set pass 1} {$pass <= 10} {incr pass} {
    set kept {}
    set restored 0
    foreach change $resized {
      lassign $change name old new
      if {[get_property [output_pin [$::block findInst $name]] slack_max] < $floor + $margin} {
        replace_cell $name $old
        incr restored
      } else {
        lappend kept $change
      }
    }
    set resized $kept
    note "edit: check $pass, $restored cells back to their size below [format %.2f [expr {$floor + $margin}]] ns"
    if {$restored == 0} break
  }
  if {$restored > 0} {
    utl::error FLW 1105 "resized cells still below the floor after ten checks"
  }
}

# hold delay cells: the shortest delay cell that keeps hold at the floor at ff and setup at the floor at ss
set delay_cells {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 \
  sky130_fd_sc_hd__dlymetal6s2s_1 sky130_fd_sc_hd__dlymetal6s4s_1 sky130_fd_sc_hd__dlymetal6s6s_1}
if {"hold" in $levers} {
  set shortened 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $delay_cells $master]
    if {$index <= 0 || [$inst isDoNotTouch]} continue
    if {[output_pin $inst] eq ""} continue
    set name [$inst getName]
    foreach size [lrange $delay_cells 0 [expr {$index - 1}]] {
      replace_cell $name $size
      set pin [output_pin $inst]
      if {[get_property $pin slack_min] >= $hold_floor && [get_property $pin slack_max] >= $floor} {
        lappend resized [list $name $master $size]
        incr shortened
        break
      }
      replace_cell $name $master
    }
  }
  note "edit: $shortened hold delay cells shortened"
}

set channel [open $::env(POWER_CHANGES) w]
foreach change $resized {
  puts $channel [join $change " "]
}
close $channel
note [format "edit: worst setup %.3f ns, worst hold %.3f ns after the edit, on release 1.1's parasitics" \
  [worst_slack -max] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators -digits 3 > [file rootname $::env(POWER_REPORT)]_electrical.txt

if {[info exists ::env(POWER_TRIAL)]} {
  write_db $::env(POWER_OUT)
  close $::report
  exit
}

# The later rounds hold every cell of release 1.1, resized or not, so that none of them moves; the picture marks
# the resized ones.
set changed [dict create]
foreach change $resized {
  dict set changed [lindex $change 0] 1
}
set start [open $::env(POWER_START) w]
set unchanged [open $::env(POWER_UNCHANGED) w]
foreach inst [$::block getInsts] {
  puts $start [$inst getName]
  if {![dict exists $changed [$inst getName]]} {
    puts $unchanged [$inst getName]
  }
}
close $start
close $unchanged

# A cell sized down is no wider than before and keeps its place, so nothing is legalized. The legalizer's padding
# rules moved 236 of them in the first trial of this edit.
foreach change $resized {
  lassign $change name old new
  set inst [$::block findInst $name]
  if {[[$::db findMaster $new] getWidth] > [[$::db findMaster $old] getWidth]} {
    utl::error FLW 1102 "$name is wider as $new than as $old"
  }
}
check_placement -verbose
source $::env(PROJECT_DIR)/flow/connect_supplies.tcl

set moved 0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[lrange [dict get $before $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set touched {}
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      lappend touched $net
      break
    }
  }
}
set lengths [file rootname $::env(POWER_REPORT)]_lengths
report_wire_length -net [lmap net $touched {string map {\\[ [ \\] ]} [$net getName]}] -detailed_route -file ${lengths}_routed.csv
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "edit: [dict size $changed] cells resized, $moved moved, [llength $touched] nets routed again"
write_db [file rootname $::env(POWER_OUT)]_placed.odb

# A pass that plans only routes the nets globally, with release 1.1's route settings, and excludes the cells of
# every net that the global route takes more than twice as far as its wires in release 1.1 and 50 um longer. In the
# first trial of this edit, which routed all 3,623 nets of the resized cells, six two-pin nets in the crowded
# north-east of the datapath grew from about 20 fF to 0.5 to 0.9 pF (one of them 5 mm long for pins 78 um apart).
if {$::env(POWER_PASS) eq "plan"} {
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment met1 0.4
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  # release 1.1's wide-rule nets are routed globally without their rule, as in its own rounds (GRT-0183)
  foreach net [$::block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "rotate_wide"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
  report_wire_length -net [lmap net $touched {string map {\\[ [ \\] ]} [$net getName]}] -global_route -file ${lengths}_global.csv
  proc read_lengths {file} {
    set found [dict create]
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
      dict set found [lindex $line 1] [lindex $line 2]
    }
    close $channel
    return $found
  }
  set routed [read_lengths ${lengths}_routed.csv]
  set global [read_lengths ${lengths}_global.csv]
  set channel [open $::env(POWER_EXCLUDE) a]
  set detours 0
  foreach net $touched {
    set name [string map {\\[ [ \\] ]} [$net getName]]
    if {![dict exists $routed $name] || ![dict exists $global $name]} {
      utl::error FLW 1104 "no wire length of $name"
    }
    set before [dict get $routed $name]
    set after [dict get $global $name]
    if {$after <= 2.0 * $before || $after <= $before + 50.0} continue
    incr detours
    note [format "plan: %s goes %.1f um round for %.1f um of wire in release 1.1" $name $after $before]
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {[dict exists $changed $inst]} {
        puts $channel $inst
      }
    }
  }
  close $channel
  note "plan: $detours nets go far round"
  close $::report
  exit
}

set ::env(ROTATE_REPORT) $::env(POWER_REPORT)
set ::env(ROTATE_OUT) $::env(POWER_OUT)
source $::env(PROJECT_DIR)/flow/rotate_route.tcl
report_wire_length -net [lmap net $touched {string map {\\[ [ \\] ]} [$net getName]}] -detailed_route -file ${lengths}_final.csv

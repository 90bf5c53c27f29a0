set corner $::env(LANE_CORNER)
set lanes {0 1 2 3}
set bits {}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend bits $bit
}
set unused_bit 30

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $::corner $message"
}

source [file join [file dirname [info script]] corner_session.tcl]
require_files [list $::env(LANE_DB) $::env(LANE_SPEF) $::env(LANE_SDC)]
read_corner $corner
read_db $::env(LANE_DB)
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LANE_SPEF)

# drivers without parasitics, which no measured path may pass
set unannotated [unannotated_drivers]

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc check_pins {lane bit pins} {
  set memory 0
  foreach pin $pins {
    if {[$pin is_driver] && [dict exists $::unannotated [get_full_name $pin]]} {
      fail "lane $lane bit $bit: no parasitics on the net of [get_full_name $pin]"
    }
    if {![$pin is_top_level_port] && [get_property [get_cells -of_objects $pin] is_memory]} {
      set memory 1
    }
  }
  return $memory
}

# one end of a lane input path, with the data and the clock both counted from the pins, after the driver
# a pin arrival query frees the path ends, so every end is read before any arrival is asked for
proc measure {lane bit side} {
  set ends [find_timing_paths -from [get_ports "lane${lane}_data\[$bit\]"] -path_delay $side \
    -group_path_count 64 -endpoint_path_count 64]
  set found {}
  foreach end $ends {
    if {![$end is_check] || [$end is_path_delay]} {
      fail "lane $lane bit $bit: the $side path to [get_full_name [$end pin]] is not a register check"
      continue
    }
    set points [get_property $end points]
    set data_pins [lmap point $points {get_property $point pin}]
    set clock_pins [[$end target_clk_path] pins]
    if {[llength $points] < 2 || [llength $clock_pins] < 2} {
      fail "lane $lane bit $bit: the $side path is too short to measure"
      continue
    }
    lappend found [dict create \
      data_load [get_property [lindex $points 1] arrival] \
      arrival [ns [$end data_arrival_time]] \
      required [ns [$end data_required_time]] \
      clock_delay [ns [$end target_clk_delay]] \
      library [ns [$end margin]] \
      period [expr {$side eq "max" ? [get_property [$end target_clk] period] : 0.0}] \
      register [get_full_name [get_cells -of_objects [$end pin]]] \
      data_pins $data_pins clock_pins $clock_pins]
  }

  # the capture clock's pins run from the register back to the port, so the port's load is the one before last
  set worst {}
  foreach path $found {
    dict with path {}
    set memory [expr {[check_pins $lane $bit $data_pins] | [check_pins $lane $bit $clock_pins]}]
    set clock_load [lindex $clock_pins end-1]
    set clock_pin_arrival [get_property $clock_load [expr {$side eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]]
    if {![string is double -strict $clock_pin_arrival]} {
      fail "lane $lane bit $bit: no clock arrival at [get_full_name $clock_load]"
      continue
    }
    set data_delay [expr {$arrival - $data_load}]
    set insertion [expr {$clock_delay - $clock_pin_arrival}]
    set limit [expr {$required - $period - $clock_pin_arrival - $data_delay}]
    if {$side eq "max"} {
      # setup: the latest change at the pin relative to the capture edge there, uncertainty included
      set own [expr {$data_delay + $library - $insertion}]
      set key [expr {-$limit}]
    } else {
      # hold: the earliest change at the pin after the same edge, uncertainty included
      set own [expr {$insertion + $library - $data_delay}]
      set key $limit
    }
    if {![llength $worst] || $key > [dict get $worst key]} {
      set worst [dict create key $key own $own limit $limit delay $data_delay insertion $insertion library $library \
        memory $memory register $register]
    }
  }
  return $worst
}

set rows {}
foreach lane $lanes {
  foreach bit $bits {
    set setup [measure $lane $bit max]
    set hold [measure $lane $bit min]
    if {$bit == $unused_bit} {
      if {[llength $setup] || [llength $hold]} {
        fail "lane $lane bit $bit: the reserved bit reaches a register"
      }
      continue
    }
    if {![llength $setup] || ![llength $hold]} {
      fail "lane $lane bit $bit: no setup or hold check at a register"
      continue
    }
    lappend rows [format "bit %d %d %.4f %.4f %.4f %.4f %.4f %.4f %.4f %.4f %d %s" $lane $bit \
      [dict get $setup own] [dict get $setup limit] [dict get $setup delay] [dict get $setup insertion] \
      [dict get $hold own] [dict get $hold limit] [dict get $hold delay] [dict get $hold insertion] \
      [expr {[dict get $setup memory] | [dict get $hold memory]}] [dict get $setup register]]
  }
}

# lane trees at the corner's own delays, as the tree script measures them
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc source_arrival {clock} {
  set bterm [[ord::get_db_block] findBTerm $clock]
  set arrivals {}
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "the $clock pin drives nothing"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}
foreach lane $lanes {
  set origin [source_arrival rx_clk$lane]
  set all {}
  set capture {}
  foreach pin [all_registers -clock [get_clocks rx_clk$lane] -clock_pins] {
    set latency [expr {[get_property $pin arrival_max_rise] - $origin}]
    lappend all $latency
    if {[string match "u_lane_capture$lane.wr_word*" [get_full_name $pin]]} {
      lappend capture $latency
    }
  }
  if {![llength $all] || [llength $capture] != [llength $bits] - 1} {
    fail "lane $lane: [llength $all] lane registers, [llength $capture] capture registers"
    continue
  }
  lappend rows [format "tree %d %d %.4f %.4f %.4f %.4f" $lane [llength $all] [tcl::mathfunc::min {*}$all] \
    [tcl::mathfunc::max {*}$all] [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture]]
}

# block pins, in microns from the die's lower left corner
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      set edges [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
      if {[$box xMax] - [$box xMin] > ([$die xMax] - [$die xMin]) / 2} {
        set edge across
      }
      lappend rows [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] \
        [[$box getTechLayer] getName] $x $y [expr {([$box xMax] - [$box xMin]) / double($micron)}] \
        [expr {([$box yMax] - [$box yMin]) / double($micron)}]]
      lappend rows "edge [$bterm getName] $edge"
    }
  }
}

set record [open $::env(LANE_OUT) w]
puts $record "corner $corner [dict get $::cell_libs $corner]"
puts $record "database [file normalize $::env(LANE_DB)]"
puts $record "parasitics [file normalize $::env(LANE_SPEF)]"
puts $record "constraints [file normalize $::env(LANE_SDC)]"
puts $record "die [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]"
foreach row $rows {
  puts $record $row
}
puts $record "failures $::failures"
close $record
if {$::failures} {
  puts "lane_timing: $::failures failures at $corner"
  exit 1
}
puts "lane_timing: $corner written to $::env(LANE_OUT)"

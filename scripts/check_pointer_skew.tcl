set corner $::env(SKEW_CORNER)
set parasitics $::env(SKEW_PARASITICS)
set clocks $::env(SKEW_CLOCKS)
set bit_limit $::env(SKEW_BIT_LIMIT)
set skew_limit $::env(SKEW_BUS_LIMIT)
set lanes {0 1 2 3}
set bit_indices {0 1 2 3 4}

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $::corner $message"
}

# corner views and extraction rules
set corners {
  ss {cells sky130_fd_sc_hd__ss_100C_1v60 rules max label "ss 100C 1.60V"}
  tt {cells sky130_fd_sc_hd__tt_025C_1v80 rules nom label "tt 25C 1.80V"}
  ff {cells sky130_fd_sc_hd__ff_n40C_1v95 rules min label "ff -40C 1.95V"}
}
if {![dict exists $corners $corner]} {
  puts "FAIL unknown corner $corner"
  exit 1
}
set view [dict get $corners $corner]
set kit $::env(PDK_ROOT)/sky130A
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/[dict get $view cells].lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $kit/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_db $::env(SKEW_DB)
read_sdc $::env(SKEW_SDC)

# parasitics
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    if {![grt::have_routes]} {
      puts "FAIL $corner: the database holds no global routes"
      exit 1
    }
    estimate_parasitics -global_routing
  }
  extract {
    set rules $kit/libs.tech/openlane/rules.openrcx.sky130A.[dict get $view rules].calibre
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
  }
  spef {
    read_spef $::env(SKEW_SPEF)
  }
  default {
    puts "FAIL unknown parasitics source $parasitics"
    exit 1
  }
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
  puts "FAIL clocks must be ideal or propagated, not $clocks"
  exit 1
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc rounded {value} {
  return [expr {abs($value) < 5e-4 ? 0.0 : $value}]
}

# the bound counts from the launching clock pin, and the arrival at the data pin adds the clock's own arrival
proc delays {end} {
  set delay [ns [$end data_arrival_time]]
  set arrival [get_property [lindex [get_property $end points] end] arrival]
  return [list [rounded [expr {$arrival - $delay}]] $delay]
}

# pointer buses: write pointers into the core, read pointers into each lane
set buses {}
foreach lane $lanes {
  lappend buses [list $lane write rx_clk$lane core_clk u_lane_fifo$lane.u_wr_ptr_sync.stage1*]
  lappend buses [list $lane read core_clk rx_clk$lane u_lane_fifo$lane.u_rd_ptr_sync.stage1*]
}

# drivers without parasitics, which no measured path may pass
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated {}
foreach text [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $text -> name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  }
}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> count] || $count != [dict size $unannotated]} {
  fail "cannot read the parasitic annotation report"
}

# late delays, which the max delay bound also sees
set bits {}
foreach bus $buses {
  lassign $bus lane pointer launch capture pattern
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {![regexp {stage1\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> index]} {
      fail "lane $lane $pointer pointer: cannot read the bit of [get_full_name $cell]"
      continue
    }
    dict set found $index $cell
  }
  if {[lsort -integer [dict keys $found]] ne $bit_indices} {
    fail "lane $lane $pointer pointer: first-stage bits [lsort -integer [dict keys $found]], expected $bit_indices"
    continue
  }
  foreach index [lsort -integer [dict keys $found]] {
    set cell [dict get $found $index]
    set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    set ends [find_timing_paths -path_delay max -from [get_clocks $launch] -to $data_pin \
      -group_path_count 8 -endpoint_path_count 8]
    if {[llength $ends] == 0} {
      fail "lane $lane $pointer pointer bit $index: no path from $launch"
      continue
    }
    set sources {}
    set delay_late -1e30
    set clock_late -1e30
    foreach end $ends {
      if {![$end is_path_delay]} {
        fail "lane $lane $pointer pointer bit $index: not bounded by set_max_delay"
      }
      set points [get_property $end points]
      foreach point $points {
        set pin [get_property $point pin]
        if {[$pin is_driver] && [dict exists $unannotated [get_full_name $pin]]} {
          fail "lane $lane $pointer pointer bit $index: no parasitics on the net of [get_full_name $pin]"
        }
      }
      set source [get_cells -of_objects [get_property [lindex $points 0] pin]]
      dict set sources [get_full_name $source] $source
      lassign [delays $end] clock delay
      set clock_late [expr {max($clock_late, $clock)}]
      set delay_late [expr {max($delay_late, $delay)}]
    }
    if {[dict size $sources] != 1} {
      fail "lane $lane $pointer pointer bit $index: launched by [dict size $sources] registers ([dict keys $sources])"
      continue
    }
    if {$clocks eq "propagated"} {
      set clock_pin [get_pins -of_objects $source -filter "is_register_clock == 1"]
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        if {[dict exists $unannotated [get_full_name $driver]]} {
          fail "lane $lane $pointer pointer bit $index: no parasitics on the clock net of [get_full_name $driver]"
        }
      }
    }
    lappend bits [dict create lane $lane pointer $pointer launch $launch capture $capture index $index \
      source $source data_pin $data_pin clock_late $clock_late delay_late $delay_late]
  }
}

# early delays, timed as min delays from the clock pin once the hold exception is lifted from these ends
foreach bus $buses {
  lassign $bus lane pointer launch capture pattern
  set cells [get_cells -quiet $pattern]
  if {[llength $cells]} {
    unset_path_exceptions -hold -from [get_clocks $launch] -to $cells
  }
}
foreach bit $bits {
  set_min_delay -ignore_clock_latency 0.0 -from [dict get $bit source] -to [dict get $bit data_pin]
}
set measured {}
foreach bit $bits {
  dict with bit {
    set ends [find_timing_paths -path_delay min -from [get_clocks $launch] -to $data_pin \
      -group_path_count 8 -endpoint_path_count 8]
    set delay_early 1e30
    set clock_early 1e30
    foreach end $ends {
      if {[$end is_path_delay]} {
        lassign [delays $end] clock delay
        set clock_early [expr {min($clock_early, $clock)}]
        set delay_early [expr {min($delay_early, $delay)}]
      }
    }
  }
  if {$delay_early == 1e30} {
    fail "lane [dict get $bit lane] [dict get $bit pointer] pointer bit [dict get $bit index]: no early path"
    continue
  }
  dict set bit delay_early $delay_early
  dict set bit clock_early $clock_early
  lappend measured $bit
}

# report
set report [open $::env(SKEW_REPORT) w]
proc line {channel text} {
  puts $channel $text
  puts $text
}
line $report "Gray pointer skew at $corner ([dict get $view label])"
line $report "database $::env(SKEW_DB)"
line $report "parasitics $parasitics, clocks $clocks, constraints $::env(SKEW_SDC)"
line $report [format "limits: each bit %.3f ns from the launching clock pin, bit-to-bit skew %.3f ns, all times in ns" $bit_limit $skew_limit]
line $report "skew: latest late (clock arrival + delay) less earliest early (clock arrival + delay) over the bits of a bus"
line $report ""
line $report [format "%-4s %-7s %-3s %-9s %11s %11s %11s %11s  %s" lane pointer bit from clock_late clock_early delay_late delay_early "launching register"]
foreach bit $measured {
  dict with bit {
    line $report [format "%-4s %-7s %-3s %-9s %11.3f %11.3f %11.3f %11.3f  %s" $lane $pointer $index $launch \
      $clock_late $clock_early $delay_late $delay_early [get_full_name $source]]
  }
}
line $report ""
line $report [format "%-4s %-7s %-9s %-9s %-4s %11s %11s  %s" lane pointer from to bits worst_bit skew result]
set worst_bit 0.0
set worst_skew 0.0
set bus_count 0
foreach bus $buses {
  lassign $bus lane pointer launch capture
  set latest -1e30
  set earliest 1e30
  set worst -1e30
  set count 0
  foreach bit $measured {
    if {[dict get $bit lane] != $lane || [dict get $bit pointer] ne $pointer} continue
    incr count
    set latest [expr {max($latest, [dict get $bit clock_late] + [dict get $bit delay_late])}]
    set earliest [expr {min($earliest, [dict get $bit clock_early] + [dict get $bit delay_early])}]
    set worst [expr {max($worst, [dict get $bit delay_late])}]
  }
  if {$count != [llength $bit_indices]} {
    line $report [format "%-4s %-7s %-9s %-9s %-4d %11s %11s  %s" $lane $pointer $launch $capture $count - - missing]
    fail "lane $lane $pointer pointer: $count of [llength $bit_indices] bits measured"
    continue
  }
  incr bus_count
  set skew [expr {$latest - $earliest}]
  set result pass
  if {$worst > $bit_limit} {
    set result fail
    fail [format "lane %s %s pointer: a bit takes %.3f ns, limit %.3f ns" $lane $pointer $worst $bit_limit]
  }
  if {$skew > $skew_limit} {
    set result fail
    fail [format "lane %s %s pointer: skew %.3f ns, limit %.3f ns" $lane $pointer $skew $skew_limit]
  }
  set worst_bit [expr {max($worst_bit, $worst)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  line $report [format "%-4s %-7s %-9s %-9s %-4d %11.3f %11.3f  %s" $lane $pointer $launch $capture $count $worst $skew $result]
}
line $report ""
set verdict [expr {$::failures == 0 && $bus_count == [llength $buses] ? "PASS" : "FAIL"}]
line $report [format "%s %s: %d of %d buses, worst bit %.3f ns, worst skew %.3f ns, %d failures" \
  $verdict $corner $bus_count [llength $buses] $worst_bit $worst_skew $::failures]
close $report
if {$verdict ne "PASS"} {
  exit 1
}

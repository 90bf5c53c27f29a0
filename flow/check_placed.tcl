source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc path_delay_ends {args} {
  set found {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    if {[$end is_path_delay]} {
      lappend found [get_full_name [$end pin]]
    }
  }
  return $found
}

# constraints as written, where any warning (such as a name that matches nothing) fails
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    fail "$::env(CHECK_SDC): $line"
  }
}
estimate_parasitics -placement

# the flow times with the constraints that each stage writes back, where every exception must keep its end points
if {$::env(CHECK_MAIN)} {
  set channel [open $::env(RESULTS_DIR)/2_floorplan.sdc]
  set written [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach command [regexp -all -inline -line {^set_(?:max_delay|false_path).*$} $written] {
    # a bound that starts at ports needs no end list
    if {![string match "* -to *" $command] && ![regexp {\-from \[list \[get_ports|\-from \[get_ports} $command]} {
      fail "2_floorplan.sdc has lost the -to list of: [string range $command 0 120]"
    }
  }
}

# ports with no delay, unless constant, unconnected or bounded by set_max_delay
foreach finding [sta::check_timing_cmd 1 1 0 0 0 0 0] {
  foreach name [lrange $finding 1 end] {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set driver [lindex [$net getITerms] 0]
    if {[[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    if {[llength [path_delay_ends -from $port]] || [llength [path_delay_ends -to $port]]} continue
    fail "port $name has no input or output delay"
  }
}

# clocks and endpoints
foreach finding [sta::check_timing_cmd 0 0 1 1 0 1 1] {
  fail "[lindex $finding 0] [lrange $finding 1 5]"
}
# every endpoint is timed in the functional mode, and the shift mode drops those that only functional ports reach
set untimed 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[llength [path_delay_ends -to $pin]]} continue
    # scan inputs of replaced flops stay open until the chains are stitched
    if {[regexp {/(SCD|SCE)$} $name] && [$pin net] eq "NULL"} continue
    if {$::env(CHECK_MAIN)} {
      fail "unconstrained endpoint $name"
    } else {
      incr untimed
    }
  }
}
if {$untimed} {
  puts "$untimed endpoints are not timed in this mode"
}

# crossings between unrelated clocks keep a max delay bound
set related {core_clk core cfg_clk core}
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach launch $clocks {
  foreach capture $clocks {
    set launch_domain [expr {[dict exists $related $launch] ? [dict get $related $launch] : $launch}]
    set capture_domain [expr {[dict exists $related $capture] ? [dict get $related $capture] : $capture}]
    if {$launch_domain eq $capture_domain} continue
    set ends [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      if {![$end is_path_delay]} {
        fail "crossing $launch to $capture at [get_full_name [$end pin]] has no max delay bound"
      }
    }
    if {[llength $ends]} {
      puts "crossing $launch to $capture: [llength $ends] bounded endpoints"
    }
  }
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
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
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies, by the connection rules that the power grid step stored, since cells added later are joined only at the end
global_connect
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0} {
    fail "supply net $net_name is missing or has no grid"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are not on VDD or VSS"
}

# legality and grid connectivity, once the cells sit in rows
if {$::env(CHECK_LEGAL)} {
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      fail "power grid $net_name: $message"
    }
  }
  if {[catch {check_placement -verbose} message] || ($message ne "" && $message != 0)} {
    fail "check_placement: $message"
  }
}

if {$::failures} {
  puts "CHECK FAILED: $::failures findings on $::env(CHECK_DB) with $::env(CHECK_SDC)"
  exit 1
}
puts "CHECK PASSED: $::env(CHECK_DB) with $::env(CHECK_SDC)"

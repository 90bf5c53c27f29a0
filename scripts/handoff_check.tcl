set check $::env(CHECK_VIEW)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set ::failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $::check: $message"
}
proc finish {} {
  if {$::failures} {
    puts "handoff_check: $::check fails, $::failures faults"
    exit 1
  }
  puts "handoff_check: $::check [file tail $::env(CHECK_FILE)] passes"
  exit 0
}

source [file join [file dirname [info script]] corner_session.tcl]

# the block's ports as the final database has them
set ports {}
set channel [open $::env(CHECK_PORTS)]
foreach line [split [read $channel] "\n"] {
  switch [lindex $line 0] {
    die { set die [lrange $line 1 2] }
    port { dict set ports [lindex $line 1] [lrange $line 2 3] }
  }
}
close $channel
if {![info exists die] || [dict size $ports] == 0} {
  fail "cannot read the port list $::env(CHECK_PORTS)"
  finish
}
set signals [dict filter $ports script {name kind} {expr {[lindex $kind 1] eq "signal"}}]

proc same_ports {found expected what} {
  foreach name [dict keys $expected] {
    if {![dict exists $found $name]} {
      fail "$what has no port $name"
    } elseif {[dict get $found $name] ne [lindex [dict get $expected $name] 0]} {
      fail "$what gives $name the direction [dict get $found $name], the database [lindex [dict get $expected $name] 0]"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      fail "$what has a port $name that the database lacks"
    }
  }
}

proc netlist_ports {} {
  set found {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    dict set found [get_full_name $port] [expr {$direction eq "bidirect" ? "inout" : $direction}]
  }
  return $found
}

switch $check {
  lef {
    read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
    read_lef $::env(CHECK_FILE)
    set master {}
    foreach lib [[ord::get_db] getLibs] {
      set candidate [$lib findMaster rutile_mpa]
      if {$candidate ne "NULL"} {
        set master $candidate
      }
    }
    if {$master eq ""} {
      fail "no macro rutile_mpa"
      finish
    }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
    foreach measured $size expected $die {
      if {abs($measured - $expected) > 0.001} {
        fail "macro size $size um, die $die um"
        break
      }
    }
    if {[$master getType] ne "BLOCK"} {
      fail "macro class [$master getType], not BLOCK"
    }
    set found {}
    foreach mterm [$master getMTerms] {
      dict set found [$mterm getName] [string tolower [$mterm getIoType]]
      if {![llength [$mterm getMPins]]} {
        fail "pin [$mterm getName] has no shape"
      }
    }
    same_ports $found $ports "the abstract"
  }
  netlist {
    read_corner ss
    read_verilog $::env(CHECK_FILE)
    link_design rutile_mpa
    set expected [expr {[info exists ::env(CHECK_SUPPLIES)] && $::env(CHECK_SUPPLIES) ? $ports : $signals}]
    same_ports [netlist_ports] $expected "the netlist"
    set instances [llength [get_cells *]]
    set macros [llength [get_cells -filter "is_memory" *]]
    puts "netlist: $instances instances, $macros SRAMs"
    if {$macros != 8} {
      fail "$macros SRAM instances, expected 8"
    }
  }
  liberty {
    read_liberty $::env(CHECK_FILE)
    set cells [get_lib_cells -quiet */rutile_mpa]
    if {[llength $cells] != 1} {
      fail "[llength $cells] cells named rutile_mpa"
      finish
    }
    set found {}
    foreach pin [get_lib_pins -of_objects $cells] {
      if {[$pin is_bus] || [$pin is_bundle]} continue
      dict set found [get_name $pin] [get_property $pin direction]
    }
    # write_timing_model gives the supplies plain pins without timing, so only their presence is checked
    set supplies [dict filter $ports script {name kind} {expr {[lindex $kind 1] ne "signal"}}]
    foreach name [dict keys $supplies] {
      if {![dict exists $found $name]} {
        fail "the Liberty model has no pin $name"
      }
      dict unset found $name
    }
    same_ports $found $signals "the Liberty model"
  }
  spef {
    read_corner $corner
    read_verilog $::env(CHECK_NETLIST)
    link_design rutile_mpa
    read_spef $::env(CHECK_FILE)
    set unannotated [unannotated_drivers]

    # an output that drives nothing has no wire to extract, so only drivers with a load must be annotated
    set floating 0
    set listed 0
    foreach name [dict keys $unannotated] {
      incr listed
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [sta::find_pin $name]
      }
      if {$pin eq "NULL" || ![llength $pin]} {
        fail "cannot find the driver $name"
        continue
      }
      set net [$pin net]
      set loads {}
      if {$net ne "NULL"} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
          [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {[llength $loads]} {
        fail "no parasitics on the net of [get_full_name $pin], which has [llength $loads] loads"
      } else {
        incr floating
      }
    }
    puts "spef: $listed unannotated drivers, $floating of them drive nothing"
  }
  sdc {
    set channel [open $::env(CHECK_FILE)]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*source\s} $text]} {
      fail "the constraints source another file"
    }
    read_corner ss
    read_verilog $::env(CHECK_NETLIST)
    link_design rutile_mpa
    read_spef $::env(CHECK_SPEF)
    read_sdc $::env(CHECK_FILE)
    report_worst_slack -max
    report_worst_slack -min
    if {![llength [all_clocks]]} {
      fail "no clocks"
    }
  }
  default {
    fail "unknown view $check"
  }
}
finish
